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

![Top level, routed, with the partitions as abstracts](runs/duvetyn_es_layout.png)

The picture is drawn by `flow/duvetyn_es/picture.tcl` from the routed top of
release 1.0 (commit 7e2a2b9), with the supply nets hidden: the eight
partitions in one row, the PLL on the north edge of the centre column, and the
band of edge registers and pins along the south edge. `runs/es_port_layout.png`
shows one routed partition of the same commit.

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, the review findings with their tests are in
`doc/design_review.rst`, and chip integration's datasheet is
`doc/integration.rst`.

## Status

Both levels are **signed off**. `make signoff RECORD=1` on a clean clone of
commit 7e2a2b9 gave SIGNOFF PASS for the partition `es_port` and for the top
`duvetyn_es`, and the project's own checks all passed; `signoff run --release`
on the same build gave SIGNOFF PASS at both levels, 29 checks passed at the
partition and 31 at the top (`runs/release_1_0.rst`). `signoff/pending` lists nothing. The RTL is frozen
(specification, section 10): from commit 7ebf622 on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit, and
none was made since.

The following table gives each target against its measured figure. Unless a
row says otherwise, the figures come from that run of commit 7e2a2b9, recorded
in `runs/signoff.csv`. Figures that rest on the memories' typical-only timing
view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 999 words per 1,000 cycles on every port | 1000.000 on every port, no word lost or repeated | bench `workload` run (`runs/throughput.rst`, commit 3721c3f) |
| Grant to data | at most 8 cycles | 6 cycles, every answer | bench `latency` run |
| Slot-map switch | at most 5 cycles after `mf_start` | the `mf_start` word looked up 2 cycles after, all armed ports in one cycle | bench `switch` run |
| Lines and branches covered | at least 90% | 99.6% and 98.8% (whole RTL); 99.3% and 98.3% (partition) | sign-off `coverage` at each level |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants`, partition |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off `mutants`, top |
| Partition setup, SS | at least 0 | +17.0 ps | partition sign-off `slack` |
| Partition hold, SS / FF | at least 0 | +18.7 ps / +10.5 ps | partition sign-off `slack` |
| Top setup, SS | at least 0 | +25.4 ps | top sign-off `slack` |
| Top hold, SS / FF | at least 0 | +47.2 ps / +16.9 ps | top sign-off `slack` |
| Flat setup, func SS | at least 0 | +7.1 ps | `scripts/flat_timing.tcl` on both routed levels |
| Flat hold, SS / FF (func and shift) | at least 0 | +18.4 ps / +10.8 ps | same run |
| Port budgets, both sides, late and early, both modes | at least 0 ps of slack | every budget holds; least +2.0 ps (partition side, scan inputs early, shift FF) | same run, specification section 8 |
| Insertion delay from `u_pll/clk_out` | at most 600 ps | 493.1 ps (SS) | same run |
| Skew across both levels | at most 100 ps | 22.0 ps (SS), 28.5 ps (FF) | same run |
| `edge_clk` against the edge registers | their mean arrival | +0.7 ps at SS, -2.2 ps at FF | same run |
| Partition views against its layout | within 5 ps | -0.8 / -0.4 / +0.3 ps (SS / TT / FF) | `make check-abstract` |
| SLVT share | at most 32% of cells | 7.0% of 297,988 | `scripts/check_targets.py` on the same netlists |
| Partition outline (goal) | at most 16,500 um2 | 16,325 um2 (74.736 x 218.43 um) | partition sign-off `goals` |
| Top outline (goal) | at most 174,000 um2 | 172,455 um2 (719.28 x 239.76 um) | top sign-off `goals` |
| Partition utilization | 52 +/- 2% | 52.7% routed | floorplan checker, sign-off `placement` |
| Channels between partitions | at most 10 um | 9.504 um as placed | top floorplan (specification, section 7) |
| DRC, LVS, routing, both levels | no marker | 0 | sign-off `drc`, `lvs`, `routing` at each level |
| Static IR drop | 0.5% partition, 2.0% top and VDDA | partition 0.41% at 60.68 mW; top VSS 1.62%, VDD 1.24%, VDDA 0.15% at 497.5 mW (TT) | sign-off `ir` at both levels |
| Scan | every chain shifts; scan exit restores the PLL's setting | 17 of 17 chains; 20 of 20 scan-exit checks | `make check-scan`, `make check-scan-exit` |
| Cells | 22,000 per partition, 16,000 top (planned) | 29,276 per partition, 18,216 top | synthesis; specification section 9 |

Known limits, each with its cause in the run records (`runs/closure.rst`,
`runs/release_1_0.rst`):

- Four mutants of the top's draw survive (the release count, a channel's
  `PRIMED` bit, the free list's search start, a memory read enable held
  high). No output shows them under the interface's rules, as
  `doc/verification.rst`, section 7, explains.
- A ramp's step lengths are checked to a common bracket of 28 cycles, since
  the specification gives no exact start cycle of a ramp.
- The cell count is 31% over the plan, for the reasons in specification
  section 9.
- Paths through the memories, and the power and drop that rest on them, are
  estimates: the memories have a typical view only.

## Release 1.0

Release 1.0 is commit 7e2a2b9, tagged `v1.0`. Both levels are signed off in
its `make signoff RECORD=1` run, and `signoff run --release` on the same build
gave SIGNOFF PASS at the partition (29 passed) and at the top (31 passed, with
the record run's figures). `make handoff`
built its 32 hand-off files and their manifest from the same clone. Nothing is open in
`signoff/pending`; the limits above stand. Commit 3721c3f changed only the
testbench after the release (`runs/release_1_0.rst`, section 3). The
integration notes are `doc/integration.rst`.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the RTL lint,
the lock, design, bench, coverage and mutant checks of the sign-off command at
the top and its design and bench checks at the partition, the partition's
flow through global placement with its checks and the equivalence proof, the
floorplan checker's and the pin-table script's self-tests, and the early
sign-off runs of both levels. It
ends with a line `checks: N passed, N failed`. The top's mutant check runs
beside the others at 10 threads, and the rest at 4. A rehearsal on a clean
clone of commit 89ad369 (empty `HOME`, `CI=true`) passed its 15 checks in 896 s
(`runs/release_1_0.rst`, section 3).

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the project's own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make check-own` | the project's own checks on the routed levels: scan shift, scan exit, four-state reset, flat timing, the targets and the partition's views against its layout |
| `make handoff` | writes the hand-off of both levels (databases, GDS, DEF, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner, SDC of each mode, and the PLL's views and model) into `build/handoff`, checks the partition's views against its layout, and writes `MANIFEST.txt`; needs no sign-off run |
| `make check-abstract`, `make check-handoff-selftest`, `make check-abstract-selftest` | the partition's views against its layout at each corner, and both checks on their own bad inputs |
| `make check-pin-table-selftest` | the script that prints the integration notes' pin tables, on small good and faulty layouts |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps each one runs. Build results go to
`build/`, which is never committed.
