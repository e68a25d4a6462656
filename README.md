# Duvetyn-ES

Duvetyn-ES is the elastic store that carries eight ODU4 ports of an OTN switch
chip through hitless ODUflex resizing, in ASAP7 at 1.0 GHz. Each port is one
hardened partition, `es_port`, placed eight times in the top level
`duvetyn_es`, which also holds the APB registers, the free-segment lists, the
frame-aligned map switchover, the edge retiming registers and the clock PLL.
Each partition stores 128-bit words in rings of 64-byte segments held in eight
1R1W memories, answers fabric grants at a fixed latency of six cycles, and
grows or shrinks a channel by one slot at a time following the G.7044 LCR and
BWR sequences.

![Top level of release 1.1, routed, spare groups in magenta and the change in cyan](runs/duvetyn_es_eco.png)

The picture is drawn by `make image-eco` from the routed top of release 1.1:
the eight partitions in one row, the PLL on the north edge of the centre
column, and the band of edge registers and pins along the south edge, with
the 72 spare groups of the top in magenta and the cells of the 1.1 change in
cyan. `runs/es_port_eco.png` shows one ECO'd partition in the same way, and
`runs/duvetyn_es_layout.png` and `runs/es_port_layout.png` show release 1.0.

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the review findings with their tests are in
`doc/design_review.rst`, and chip integration's datasheet is
`doc/integration.rst`.

## Releases

Release 1.1 adds multiframe slip detection (`MF_SLIP`, `MF_SLIP_COUNT`) to
each port and the `REVISION` register to the top, as an ECO on the routed
databases of release 1.0, with spare cell groups at both levels for later
metal-only changes (specification, section 11). The 1.0 RTL and scripts are
unchanged, so make rebuilds release 1.0 exactly, and the 1.1 RTL, bench and
model changes are the patches in `eco/`. Tags do not reach the landed
repository, so each release is named by its commit in the following table.

| Release | Commit | Layouts | Sign-off |
|---|---|---|---|
| 1.0 | 7e2a2b9 | built by the layout flow | SIGNOFF PASS at both levels in its release run (`runs/release_1_0.rst`); today's bench finds the same failing resize run in it, so its configurations are **open** (below) |
| 1.1 | c3bccd0 | the 1.0 databases changed by `flow/es_port/eco.tcl` and `flow/duvetyn_es/eco.tcl` | **open** at both levels (below); `runs/eco_1_1.rst` |

## Status

Release 1.1 is **not signed off**. Its layouts are done: in the record run
below both ECO configurations passed every layout, timing, equivalence and
frozen check, and the project's own checks passed on the ECO'd layouts. The
bench of this release finds two failing tests, which stay in and are listed
in `signoff/pending` with their figures, so both levels are SIGNOFF OPEN:

- **A shrink of a two-segment channel to one at full load fails** (`resize`
  run). With the normal ramp from 65536 to 32768, ports 4 to 6 wait in phase
  9 for the removal's room, which never comes once the fill cannot fall
  after the switch, and port 2 loses one word to the ramp's stored increment
  after the switch. This is a fault of the RTL of release 1.0, found by the
  exact ramp checks of this bench, and it stays in 1.1, which changes no
  resize logic. It reopens design review finding S1.
- **Throughput through grow and shrink steps is 991.46 words per 1,000
  cycles** on the least port, against 999 (the sign-off goal on the
  `workload` run's figure). No word is lost
  or repeated, and the design answers idle only where it holds no word: the
  slot that a shrink frees stays empty until the next growth's switch, and
  the sources send at the ramps' rates (design review R9,
  `runs/throughput.rst`).

While the resize run fails, coverage and mutants cannot be judged at either
level, and the gate-level runs fail with it; they are listed too, with a
weakness of the bench that the gate-level runs found: from one random start
of the clocks, the bench's guard stops the workload, switch and refuse runs
(and the registers run at the top) where it would place a command's
acceptance or a write's landing 4 ps or 1 ns from a core edge. The
release runs of sign-off (`--release`) need nothing open, so they were not
made for 1.1. Release 1.0 still rebuilds from the same sources and is open in
the same way on today's bench: `make signoff-base RECORD=1` on commit c3bccd0
rebuilt none of the layouts, which make had built from nothing in that clone
at commits db1c4f6 and c3bccd0, whose layout sources are the same, and gave
SIGNOFF OPEN for the partition, 24 passed, with release 1.0's figures (setup
+17.0 ps, hold +10.5 ps at FF, 5,392.2 um2 of cells). The top's sign-off of release 1.0 on today's bench had not ended when this
record was written, and was stopped unfinished.

The following table gives each target against its measured figure for
release 1.1. Unless a row says otherwise, the figures come from the record
run (`make signoff RECORD=1` on a clean clone of commit c3bccd0),
recorded in `runs/signoff.csv`. Figures that rest on the memories'
typical-only timing view are estimates.

| Target | Limit | Measured (1.1) | Run |
|---|---|---|---|
| Throughput through grow and shrink steps | at least 999 words per 1,000 cycles on every port | **991.46** (least port), no word lost or repeated | bench `workload` run, judged by the sign-off goal, **open** |
| Grant to data | at most 8 cycles | 6 cycles, every answer | bench `latency` run |
| Slot-map switch | at most 5 cycles after `mf_start` | the `mf_start` word looked up 2 cycles after, all armed ports in one cycle | bench `switch` run |
| Resize at full load | every resize finishes, no word lost | **a two-to-one shrink hangs on 3 ports and loses a word on 1** | bench `resize` run, **fails** |
| Lines and branches covered | at least 90% | not judged while two runs fail | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control | not judged while two runs fail | sign-off `mutants` |
| ECO cells moved and removed | 0 | 0 and 0 at both levels | sign-off `frozen` |
| ECO cells added (fillers aside) | 800 partition, 1,200 top | 695 partition, 976 top | sign-off `goals` |
| Equivalence to the patched RTL | proved | proved at both levels | sign-off `equiv` |
| Partition setup, SS | at least 0 | +17.7 ps | partition sign-off `slack` |
| Partition hold, SS / FF | at least 0 | +18.7 ps / +10.5 ps | partition sign-off `slack` |
| Top setup, SS | at least 0 | +25.4 ps | top sign-off `slack` |
| Top hold, SS / FF | at least 0 | +47.2 ps / +17.3 ps | top sign-off `slack` |
| Flat setup, func SS | at least 0 | +7.1 ps | `make check-own-eco` of the record run (flat timing) |
| Flat hold, SS / FF (func and shift) | at least 0 | +18.4 ps / +10.8 ps | same run |
| Insertion delay from `u_pll/clk_out` | at most 600 ps | 493.1 ps (SS) | same run |
| Skew across both levels | at most 100 ps | 22.0 ps (SS), 30.9 ps (FF) | same run |
| Partition views against its layout | within 5 ps | -0.8 / -0.4 / +0.3 ps (SS / TT / FF) | same run |
| SLVT share | at most 32% of cells | 7.1% of 304,916 | same run |
| Spare groups within reach | every row within about 15 um | 14.9 um partition, 15.0 um top | ECO stages, `runs/eco_1_1.rst` |
| Scan | every chain shifts | 17 of 17 chains, 3,613 flops in each partition chain | `make check-own-eco` (scan shift) |
| DRC, LVS, routing, both levels | no marker | 0 | sign-off `drc`, `lvs`, `routing` |
| Static IR drop | 0.5% partition, 2.0% top and VDDA | partition 0.41% at 60.74 mW; top 1.62% on its worst net at 498.0 mW (TT) | sign-off `ir` |
| Outline (goal) | 16,500 and 174,000 um2 | 16,325 and 172,455 um2, as 1.0 | sign-off `goals` |

Known limits, each with its cause in the run records:

- The two open items above, with coverage and mutants not judged.
- Four mutants of the top's 1.0 draw survive (`doc/verification.rst`,
  section 7); the 1.1 draw could not be run while the resize run fails.
- The cell count is 31% over the plan, for the reasons in specification
  section 9.
- Paths through the memories, and the power and drop that rest on them, are
  estimates: the memories have a typical view only.
- The own checks of the record run were stopped by mistake and run again in
  the same clone, where all passed; their targets step ran the floorplan
  checker on release 1.0's DEFs, and the ECO'd DEFs were checked by the ECO
  stage rules instead (`runs/eco_1_1.rst`, section 6).

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the RTL
lint, the patched copy of release 1.1 with its lint, the lock, design, bench,
coverage and mutant checks of the sign-off command on the 1.1 configurations
of both levels, the four-state reset of the patched RTL, the partition's flow
through global placement with its checks and the equivalence proof of
release 1.0, whose databases the ECO starts from, the floorplan checker's and
the pin-table script's self-tests, and the early sign-off runs of both
levels. It ends with a line `checks: N passed, N failed`. The top's function
checks run beside the others at 10 threads, and the rest at 4. A rehearsal
on a clean clone of commit c3bccd0 (empty `HOME`, `CI=true`) passed its 16
checks in 532 s, with the open items of the function checks reported as
open; the commits after it change only documents, run records and the
wording of open items.

Make reruns a stage when the content of one of its inputs, settings or tools
changes, and only then, so a fresh checkout beside a restored `build/`
rebuilds nothing (`runs/rebuild_by_content.rst`).

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | builds the top-level testbench and runs its nine runs |
| `make model` | model-checks the resize protocol and the pipeline (needs Debian's `rumur`; outside CI) |
| `make synth-es_port`, `make synth-duvetyn_es` | synthesis of each level |
| `make gpl-es_port`, `make place-es_port` | partition flow through global and detailed placement |
| `make final-es_port`, `make final-duvetyn_es` | each level to a routed database and GDS |
| `make views-es_port` | the partition's LEF and Liberty at SS, TT and FF |
| `make eco-src`, `make eco-lint`, `make eco-bench` | the patched copy of release 1.1 in `build/eco/src`, its lint, and its bench |
| `make eco` | the 1.1 ECO of both levels on their 1.0 routed databases, with the partition's 1.1 views; `make image-eco` draws them |
| `make signoff` | both releases' layouts from a clean checkout, then the sign-off command on both 1.1 configurations and the project's own checks on the ECO'd layouts; `RECORD=1` renews `runs/signoff.csv`, `RELEASE=1` adds the release bars |
| `make signoff-base` | the same for release 1.0 |
| `make check-own`, `make check-own-eco` | the project's own checks on the routed levels of 1.0 or 1.1: scan shift, scan exit, four-state reset, flat timing, the targets and the partition's views against its layout |
| `make handoff` | writes the hand-off of both levels of release 1.1 (`HANDOFF_RELEASE=1.0` for 1.0: databases, GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC of each mode, and the PLL's views and model) into `build/handoff`, checks the partition's views against its layout, and writes `MANIFEST.txt`; needs no sign-off run |
| `make check-abstract`, `make check-handoff-selftest`, `make check-abstract-selftest` | the partition's views against its layout at each corner, and both checks on their own bad inputs |
| `make check-pin-table-selftest` | the script that prints the integration notes' pin tables, on small good and faulty layouts |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps each one runs. Build results go to
`build/`, which is never committed.
