# Duvetyn-ES

Duvetyn-ES is the elastic store that carries eight ODU4 ports of an OTN switch
chip through hitless ODUflex resizing, in ASAP7 at 1.0 GHz. Each port is one
hardened partition, `es_port`, placed eight times in the top level
`duvetyn_es`, which also holds the APB registers, the free-segment lists, the
frame-aligned map switchover, the edge retiming registers and the clock PLL.
Each partition stores 128-bit words in rings of 64-byte segments held in eight
1R1W memories, answers fabric grants at a fixed latency of six cycles, and
grows or shrinks a channel by one slot at a time following the G.7044 LCR and
BWR sequences. A 1.125 GHz grade runs release 1.2's function, cycle for
cycle, at a core period of 0.888 ns on the same outline and pins.

![Partition of release 1.2, the spares that its metal-only fix uses in cyan, the other spares in magenta](runs/es_port_eco12.png)

The picture is drawn by `make image-eco12` from the routed partition of
release 1.2: the memory columns along both long edges, and the 40 spare
groups of 14 cells placed in release 1.1, with the 11 spare cells in three
groups that the fix of release 1.2 wires in metal in cyan.
`runs/duvetyn_es_eco12.png` shows the top with the two spare ties that
`REVISION` now reads, `runs/es_port_eco.png` and `runs/duvetyn_es_eco.png`
show release 1.1, and `runs/duvetyn_es_layout.png` and
`runs/es_port_layout.png` release 1.0. `runs/es_port_1125.png` and
`runs/duvetyn_es_1125.png` show the 1.125 GHz grade's layouts.

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the review findings with their tests are in
`doc/design_review.rst`, the verification plan is `doc/verification.rst`,
the models are in `doc/models.rst`, and chip integration's datasheet is
`doc/integration.rst`.

## Releases

Release 1.1 added multiframe slip detection and the `REVISION` register as an
ECO on the routed databases of release 1.0, with spare cell groups at both
levels for later metal-only changes (specification, section 11). Release 1.2
fixes a fault of the resize unit that has been in the RTL since release 1.0,
as a metal-only ECO on release 1.1's routed databases that wires spare cells
and moves no cell (specification, section 12). The 1.125 GHz grade runs
release 1.2's function at a core period of 0.888 ns, with its layouts of both
levels built anew, the top's outline, pins and pin order kept, and the
free-segment lists' search split across two cycles (specification, section
13). Each release's RTL, bench and model changes are patches in `eco/`,
applied in order to copies of the sources, so make rebuilds releases 1.0 to
1.2 exactly as before. Tags do not
reach the landed repository, so each release is named by its commit in the
following table.

| Release | Commit | Layouts | Sign-off | Open faults |
|---|---|---|---|---|
| 1.0 | 7e2a2b9 | built by the layout flow | SIGNOFF PASS in its release run (`runs/release_1_0.rst`); **open** on today's bench | the two-to-one shrink at full load hangs or drops a word (specification 12.1) |
| 1.1 | c3bccd0 | the 1.0 databases changed by `flow/es_port/eco.tcl` and `flow/duvetyn_es/eco.tcl` | **open** at both levels (`runs/eco_1_1.rst`) | the same shrink fault; throughput through steps 991.46 per 1,000 cycles measured over steps |
| 1.2 | 006022a | the 1.1 databases changed in metal by `flow/es_port/eco12.tcl` and `flow/duvetyn_es/eco12.tcl` | **SIGNOFF PASS** at both levels in the record and release runs of 006022a (`runs/eco_1_2.rst`); the top is **open** in `shift` since every path between `core_clk` and `apb_clk` is timed there (`runs/shift_crossing.rst`) | hold and removal in `shift` on 53 and 2 endpoints from `apb_clk` into `core_clk`, which metal alone can't mend; the shrink's ramp must end at the new rate and hold each value for a multiframe (specification 12.1) |
| 1.125 GHz grade | cd596e5 | built anew at 0.888 ns by the layout flow with `flow/LEVEL/config_1125.mk`, the top at cd596e5 with its `apb_clk` tree delayed to the core tree | **SIGNOFF PASS** at both levels in the record runs of cd596e5, with every path between the clocks timed in `shift`; the earlier top passed its record and release runs at 6601333 (`runs/grade_1125.rst`, `runs/shift_crossing.rst`) | none known in the design; those of 1.2 |

Releases 1.0 and 1.1 stay open with the shrink fault, in rows of
`signoff/pending` that name their configurations alone (`es_port`,
`es_port_eco`, `duvetyn_es`, `duvetyn_es_eco`). `make eco12-resize-older`
shows release 1.2's resize run failing on their RTL on the shrink.

## Status

The 1.125 GHz grade is **signed off** in its record runs. Every path
between `core_clk` and `apb_clk` is now timed in `shift`, where the tester
drives both clocks together, and the grade's top was built anew with its
`apb_clk` tree delayed to the core tree by a chain of 29 buffers at its root
(specification, section 13.1; `runs/shift_crossing.rst`). On a clean clone
of commit cd596e5, `make -j2 signoff-1125 RECORD=1` built every layout from
an empty `build/` (00:13 to 03:03 on 23 December) and gave SIGNOFF PASS for
the partition with 28 checks passed and for the top with 31, and the
project's own checks all passed on the grade's layouts (check_targets 90
passed, the top chain's step among them). No release run followed the new
record. The grade's partition is unchanged. Its earlier record runs at
commit 6601333 and release runs at 6601333 and 93cf905
(`runs/grade_1125.rst`, sections 8.1 to 8.4) judged the top layout that the
new one replaces.
The grade's bench is release 1.2's with a patch of its own,
`eco/bench_1125.patch`, which changes it only where it assumed a 1.0 ns core
period: it places configuration writes at any ratio of the APB and core
periods, expects the core clock's period from the reference and the
`PLL_CFG` setting in force, and with `+pll_cfg=5124` brings the grade up as
its software does, so that every run, gate-level run and power workload of
both levels runs the core at 0.888 ns. An engineer who wrote none of the
patch compared it with release 1.2's bench check by check and found none
weakened (design review, section 7). The patched bench passes every run on
release 1.2's RTL at 1.0 GHz and at 0.888 ns and on the grade's RTL at
0.888 ns (`make g1125-bench-matrix`), and release 1.2's unpatched bench still
fails two runs at 0.888 ns, as the run record gives. Flat timing's boundary
report now reads the partition's budgets from the partition's own SDC.
The commits after cd596e5 change documents, run records, the pending rows
of releases 1.0 to 1.2, the targets check's reading of those rows with its
bad inputs, and the tools' list; none changes a source of the layouts, the
bench or the grade's sign-off configurations, and the grade has no row for
the targets check.

The PLL's behavioural model, which goes to chip integration, now reads
`cfg` itself in its output loop, so its clock runs again after a change of
`cfg` whatever order an event-driven simulator wakes its processes in;
`make check-pll-model` counts its edges in Icarus Verilog and fails on the
earlier model (`runs/pll_model.rst`). The grade's record runs above ran the
bench and gate-level runs with the changed model.

Release 1.2 is **open** in `shift`. With every path between `core_clk` and
`apb_clk` timed there, its top misses hold on 53 endpoints of paths from
`apb_clk` into `core_clk`, by up to 348.2 ps at SS and 259.3 ps at FF, and
removal on the core reset synchronizer's two clears, by up to 321.5 ps,
because its `apb_clk` tree is 290 to 440 ps shorter than the core tree. A
metal-only change can't add that delay within release 1.2's locked goals,
so the misses stand in `signoff/pending` with their figures, for releases
1.0 and 1.1 as well. On the clean clone of commit cd596e5 the top's timing
and constraint checks (`signoff run signoff/duvetyn_es_eco12.toml --only
slack,electrical,corners,clocks,sdc,constrained,exceptions,crossings,parasitics`)
passed 8 of 9 checks, with `slack` open on those rows. Flat timing's
targets check missed 3 of 90 targets: hold in `shift` at SS and FF
(-342.2 ps and -253.0 ps), and the partitions' control-output boundary in
`shift` (981.7 ps of 625 at `u_port7/irq`, whose path now ends at its
short-tree `apb_clk` synchronizer). Those misses stand in
`signoff/pending` under keys without a colon
(`duvetyn_es_eco12-targets-ITEM`), which the targets check reads: it
reports a listed miss as open and fails on any other miss and on a row
that covers none. Releases 1.1 and 1.0 have the same three rows, whose
misses are taken from release 1.2's figures by reasoning, since their flat
timing has not run since every path was timed in `shift`. The top chain's
step itself holds with +448.8 ps (SS) and +272.9 ps (FF). The rest of release 1.2's sign-off was not run again, since
its layouts, bench and partition constraints are unchanged. Before this
change release 1.2 was signed off as follows. On the clean clone of commit 9868663 that
made the grade's earlier record runs, make rebuilt release 1.2's netlists and
layouts from nothing, equal to those signed off, and `make signoff` gave
SIGNOFF PASS for both 1.2 configurations again (partition 30 checks passed,
top 32), with the project's own checks all passed; on the same build at
commit 9e30bbf, whose flat timing reads the budgets from the SDC and judges
the boundary, it gave the same verdicts and own checks
(`runs/grade_1125.rst`, section 8.3). Release 1.2 was signed
off at both levels as follows: in the record runs on a clean
clone of commit 006022a both configurations gave SIGNOFF PASS (partition 29
checks passed, top 31), the partition's release run gave SIGNOFF PASS with
its figures compared with the record, the top's release run gave SIGNOFF PASS too (32 checks passed, its figures compared with the record), and the project's own
checks passed on the 1.2 layouts of the same build, which make had built
from nothing for all three releases. The fix is a metal-only ECO: both
levels keep every cell of release 1.1 in its place, base layers and fill
included, and the change wires 11 spare cells of each partition and two
spare ties of the top (`runs/eco_1_2.rst`). The commits after 006022a
change the Makefile's check of its flags, add release 1.2's resize run on
the older RTL to CI, and change documents and run records; none changes a
source of the layouts, the bench or the sign-off configurations.

The following table gives each target against its measured figure for
release 1.2 and for the 1.125 GHz grade. Unless a row says otherwise,
release 1.2's figures come from the record runs on a clean clone of commit
006022a (section 5 of `runs/eco_1_2.rst`), and its top's timing in `shift`
from the runs at commit cd596e5 (`runs/shift_crossing.rst`). The grade's
partition figures come from the record runs on a clean clone of commit
6601333 (section 8 of `runs/grade_1125.rst`), which the record runs at
commit cd596e5 gave again, and the grade's top and flat figures from the
record runs at cd596e5 and `make check-own-1125` in the same build
(`runs/shift_crossing.rst`), all recorded in `runs/signoff.csv`. Both levels of the grade run their bench, gate-level
runs and power workload at 0.888 ns. Figures that rest on the memories'
typical-only timing view are estimates.

| Target | Limit | Measured (1.2) | Measured (1.125 GHz grade) | Run |
|---|---|---|---|---|
| Throughput at full rate | at least 999 words per 1,000 cycles on every port | 1000.000 (least port) | 1000.000 (least port) in both levels' runs | bench `workload`, sign-off goal `bench_words_per_kcycle` |
| Throughput through a grow and a shrink sequence | at least 999 words per 1,000 words taken in | 999.585 (least port), no word lost or repeated | 999.656 at both levels | bench `workload`, sign-off goal `bench_step_words_per_kword` |
| Resize at full load | every resize finishes, no word lost | 11 named cases on every port pass, release 1.1's failing case (`two_to_one_full_rate`) among them | 11 named cases on every port pass at both levels | bench `resize` |
| Grant to data | at most 8 cycles | 6 cycles, every answer | 6 cycles, every answer | bench `latency` |
| Slot-map switch | at most 5 cycles after `mf_start` | 2 cycles, all armed ports in one cycle | 2 cycles, all armed ports in one cycle | bench `switch` |
| Gate-level runs | every run from three random starts and all ones | 16 of 16 partition, 18 of 18 top | 16 of 16 partition, 18 of 18 top, at 0.888 ns | sign-off `gatesim` |
| Lines and branches covered | at least 90% | partition 99.55% and 99.57%; top 99.72% and 99.71% | partition 99.55% and 99.57%; top 99.05% and 99.16% | sign-off `coverage` |
| Mutants caught | 26 of 30 (85%), 14 of 20 in control (70%) | partition 29 of 30, 20 of 20; top 26 of 30, 18 of 20, one more of each proved equivalent | partition 29 of 30, 20 of 20; top 26 of 30, 18 of 20, one more of each proved equivalent | sign-off `mutants` |
| ECO cells moved, added, removed | 0 moved; added and removed as the goals state | partition 0, 1, 0; top 0, 1, 2; base layers kept at both | not an ECO: built anew, the top's ports, pins, pin order and outline those of 1.2 | sign-off `frozen`, `goals` |
| ECO nets rerouted | 40 partition, 12 top | 29 partition, 4 top | not an ECO | sign-off `frozen` |
| Equivalence to the patched RTL | proved | proved at both levels | proved at both levels; the free list also proved equal to 1.2's by induction | sign-off `equiv` |
| Partition setup, SS | at least 0 | +13.9 ps (1.1: +17.7) | +28.6 ps at 0.888 ns | partition sign-off `slack` |
| Partition hold, SS / FF | at least 0 | +18.7 ps / +10.5 ps | +18.1 ps / +10.2 ps | partition sign-off `slack` |
| Top setup, SS | at least 0 | +25.4 ps | +54.6 ps at 0.888 ns | top sign-off `slack` |
| Top hold, SS / FF | at least 0 | func +47.2 ps / +17.3 ps; **shift -348.2 ps / -259.3 ps** on 53 endpoints from `apb_clk` into `core_clk`, and removal -321.5 ps / -248.2 ps, open | +37.9 ps / +16.7 ps in both modes; removal in shift +181.1 ps / +51.1 ps | top sign-off `slack` |
| Flat setup, func SS | at least 0 | +4.8 ps (1.1: +7.1) | +31.2 ps at 0.888 ns | `make check-own-eco12` on the clean clone (flat timing) |
| Flat hold, SS / FF (func and shift) | at least 0 | func +18.4 ps / +10.8 ps; **shift -342.2 ps / -253.0 ps**, open | +18.2 ps / +10.4 ps | same run; 1.2's shift from cd596e5 |
| Top chain's step from `core_clk` to `apb_clk`, hold in shift, SS / FF | timed, at least 0 | +448.8 ps / +272.9 ps | +142.2 ps / +62.7 ps | flat timing, `chain_step` |
| Insertion delay from `u_pll/clk_out` | at most 600 ps | 493.1 ps (SS) | 494.9 ps (SS) | same run |
| Skew across both levels | at most 100 ps | 22.0 ps (SS), 30.9 ps (FF) | 30.9 ps (SS), 28.9 ps (FF) | same run |
| Partition views against its layout | within 5 ps | -0.8 / -0.4 / +0.3 ps (SS / TT / FF) | -0.7 / -0.4 / -0.3 ps | same run |
| SLVT share | at most 32% of cells | 7.1% of 304,916 | 16.1% of 315,573 | same run |
| Scan | every chain shifts | 17 of 17 chains, 3,614 and 3,613 flops in each partition's two chains | 17 of 17 chains, 62,302 scan flops; 20 of 20 scan exit checks | same run (scan shift); 20 of 20 scan exit checks |
| DRC, LVS, routing, both levels | no marker | 0 | 0 | sign-off `drc`, `lvs`, `routing` |
| Static IR drop | 0.5% partition, 2.0% top and VDDA | partition 0.415% at 60.76 mW; top 1.62% on its worst net at 498.2 mW (TT) | partition 0.434% at 68.36 mW; top 1.77% on VSS at 560.2 mW (TT), both from workloads at 0.888 ns | sign-off `ir` |
| Outline (goal) | 16,500 and 174,000 um2 | 16,325 and 172,455 um2, as 1.0 | 16,325 and 172,455 um2, as 1.2 | sign-off `goals` |

Known limits, each with its cause in the run records:

- Releases 1.0 to 1.2 miss hold and removal in `shift` on paths from
  `apb_clk` into `core_clk` (status above). The registers that capture there
  are scan flops that take their scan input in `shift` and synchronizer
  stages outside the chains, so by reasoning, not by a timing run, the
  chains still shift; no timer says so, and the rows stay open.
- The grade's top chain's step holds by +62.7 ps at FF in `shift`, where
  three of the flow's hold buffers give it its margin, and its removal of the
  core reset synchronizer's clears in `shift` by +51.1 ps.

- The grade's margins are thin in two places: the partition's static drop is
  0.434% against 0.5%, and its hold at FF +10.2 ps. The top's drop on VSS is
  1.77% against 2.0%.
- Each grade run spends its first 0.5 to 1 us at the PLL's reset setting,
  1.0 GHz, before the grade's setting locks, as the chip does; `core_reset`
  also runs at 1.0 ns in its 0x5240 window (design review G9).

- A shrink's ramp must end at the new rate and hold each value for at least
  a multiframe, as G.7044's ramp does; otherwise a two-to-one shrink can stay
  in phase 9 until a core reset (specification 12.1, design review F3, the
  pipeline model's variant `pipeline_shrink_keeps_slot_0`). Phase 9 also
  needs the channel's grants, and a source below its grants in phase 9 is
  read down to an empty ring (R1, R2).
- The mutants that survive cannot change an output under the inputs that the
  interface allows, so no test was found for them (`doc/verification.rst`):
  the partition's reset of `active` over an open at the reset's first edge,
  and at the top `release_count`, three of `PRIMED`, the free list's
  `ahead_map` and `data_read_enable` held at 1.
- The bench's nine runs took 47 s together in a sign-off run on a loaded
  machine, against the 40 s that sign-off gives them, and paired runs put
  them at about 38 s on a quiet one, which was not measured
  (`runs/eco_1_2.rst`, section 5).
- The cell count is 31% over the plan, for the reasons in specification
  section 9.
- Paths through the memories, and the power and drop that rest on them, are
  estimates: the memories have a typical view only.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the RTL
lint, the patched copies of releases 1.1 and 1.2 and of the 1.125 GHz grade
with their lint, the lock, design, bench, coverage and mutant checks of the
sign-off command on the grade's configurations of both levels, whose RTL is
the one that now changes, the four-state reset of the grade's RTL, release
1.2's resize run on the RTL of releases 1.1 and 1.0 (which must fail there on
the shrink), the proof of the grade's free list against release 1.2's with
its self-test, the grade's partition through global placement with its
checks and its equivalence proof, the floorplan checker's and the pin-table
script's self-tests, the PLL model's check in Icarus Verilog with its
self-test, and the early sign-off runs of both levels of the grade. It ends with a line `checks: N passed, N failed`. The top's function
checks run beside the others at 10 threads, and the rest at 4. To make room
for the grade, release 1.2's function checks and release 1.0's partition
flow, equivalence and early runs left CI; `make signoff` still judges
release 1.2 in full. The grade's function checks run its own bench, so the
partition's coverage and mutants are judged in CI too. A rehearsal on a
clean clone of commit ae60938 (empty `HOME`, `CI=true`) passed its 19
checks in 1,801 s on an otherwise idle machine.

Make reruns a stage when the content of one of its inputs, settings or tools
changes, and only then, so a fresh checkout beside a restored `build/`
rebuilds nothing (`runs/rebuild_by_content.rst`).

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | builds the top-level testbench and runs its nine runs |
| `make synth-es_port`, `make synth-duvetyn_es` | synthesis of each level |
| `make gpl-es_port`, `make place-es_port` | partition flow through global and detailed placement |
| `make final-es_port`, `make final-duvetyn_es` | each level to a routed database and GDS |
| `make views-es_port` | the partition's LEF and Liberty at SS, TT and FF |
| `make eco-src`, `make eco-lint`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, its lint, and its bench |
| `make eco` | the 1.1 ECO of both levels on their 1.0 routed databases, with the partition's 1.1 views; `make image-eco` draws them |
| `make eco12-src`, `make eco12-lint`, `make eco12-bench` | the copy of release 1.2 in `build/eco12/src`, its lint, and its bench |
| `make eco12` | the metal-only ECO of release 1.2 on both levels' 1.1 routed databases, with the partition's 1.2 views; `make image-eco12` draws them |
| `make eco12-resize-older`, `make check-find-nets-selftest` | release 1.2's resize run on the RTL of 1.1 and 1.0, which must fail there; the ECO's net search on a netlist without the carry, which must fail |
| `make signoff` | all three releases' layouts from a clean checkout, then the sign-off command on both 1.2 configurations and the project's own checks on the 1.2 layouts; `RECORD=1` renews `runs/signoff.csv`, and `RELEASE=1`, in a run of its own after the record, holds both levels to the release bars |
| `make signoff-1.1`, `make signoff-base` | the same for release 1.1 or 1.0 |
| `make check-own`, `make check-own-eco`, `make check-own-eco12` | the project's own checks on the routed levels of 1.0, 1.1 or 1.2: scan shift, scan exit, four-state reset, flat timing, the targets (with the release's open items in `signoff/pending`) and the partition's views against its layout |
| `make model`, `make model-variants` | the two models, and their fault variants, among them the rule of releases 1.0 and 1.1 and release 1.2's rule without its flag (needs Debian's `rumur`; outside CI) |
| `make handoff` | writes the hand-off of both levels of release 1.2 (`HANDOFF_RELEASE=1.1` or `1.0` for the earlier ones, `make g1125-handoff` for the grade: databases, GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC of each mode, and the PLL's views and model) into `build/handoff`, checks the partition's views against its layout, and writes `MANIFEST.txt`; needs no sign-off run |
| `make check-abstract`, `make check-handoff-selftest`, `make check-abstract-selftest` | the partition's views against its layout at each corner, and both checks on their own bad inputs |
| `make check-pin-table-selftest` | the script that prints the integration notes' pin tables, on small good and faulty layouts |
| `make check-pll-model`, `make check-pll-model-selftest` | the PLL's behavioural model alone in Icarus Verilog, an event-driven simulator: `clk_out`'s edges after `cfg` goes from unknown to 0x5120, from 0x0000 to 0x5120 and from 0x5120 to 0x5124; and the same on a model that reads continuous assignments of `cfg` after waiting on it, which must fail |
| `make g1125-src`, `make g1125-lint`, `make g1125-bench` | the 1.125 GHz grade's copy of the sources in `build/g1125/src`, its lint, and the grade's bench on it |
| `make g1125-bench-matrix`, `make g1125-bench-selftest` | the grade's bench on release 1.2's RTL at 1.0 ns and 0.888 ns and on the grade's RTL, as both configurations run it; the grade's bench on the bad inputs of `tests/cases/bench_1125`, each of which must fail |
| `make g1125-flat-budget-selftest`, `make g1125-check-own-selftest` | flat timing of the grade against a partition SDC whose budget disagrees with the layout, which must fail the targets; the own checks on their bad inputs |
| `make g1125-TARGET` | any layout, check or hand-off target of the grade under `build/g1125`, for example `make g1125-final-es_port`, `make g1125-final-duvetyn_es`, `make g1125-groups-es_port GROUPS_STAGE=5_1_grt` (worst path of each group) or `make g1125-handoff` (the grade's hand-off at 0.888 ns, with its manifest) |
| `make check-free-list-equiv`, `make check-free-list-equiv-selftest` | the proof of the grade's free list against release 1.2's, and the proof on a broken copy, which must fail |
| `make signoff-1125` | both levels of the grade from a clean checkout (and release 1.2's layouts, for the top's frozen comparison), the sign-off command on `es_port_1125` and `duvetyn_es_1125`, then `make check-own-1125`, the own checks on the grade's layouts; `RECORD=1` and `RELEASE=1` as for `make signoff` |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps each one runs. Build results go to
`build/`, which is never committed.
