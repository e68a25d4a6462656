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
commit 7ebf622, with the supply nets hidden: the eight partitions in one row,
the PLL on the north edge of the centre column, and the band of edge registers
and pins along the south edge. `runs/es_port_layout.png` shows one routed
partition of the same commit.

The specification is `doc/specification.rst`, the pins and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Status

The RTL is frozen (specification, section 10): from commit 7ebf622 on, an RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The partition `es_port` is **signed off** (SIGNOFF PASS). The top
`duvetyn_es` is **not signed off**: its sign-off is open on the mutant score
alone, which `signoff/pending` lists with its figure. Both levels reach GDS
from a clean checkout with `make signoff`.

The following table gives each target against its measured figure. Unless a
row says otherwise, the figures come from `make signoff RECORD=1` on a clean
clone of commit 7ebf622 (both levels built from nothing, both sign-off runs,
and the project's own checks), recorded in `runs/signoff.csv`. Figures that
rest on the memories' typical-only timing view are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 999 words per 1,000 cycles on every port | 1000.000 | sign-off bench check, workload run |
| Grant to data | at most 8 cycles | 6 cycles, every answer | bench `latency` run |
| Slot-map switch | at most 5 cycles after `mf_start` | slot 0 looked up 2 cycles after, all armed ports in one cycle | bench `switch` run |
| Lines and branches covered | at least 90% | 99.6% and 98.8% (whole RTL); 99.3% and 98.3% (partition) | sign-off coverage check at each level |
| Mutants caught, partition | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off mutants check, partition run |
| Mutants caught, top | 26 of 30, 14 of 20 in control | 23 of 30 (open), 18 of 20 | sign-off mutants check, top run |
| Partition setup, SS | at least 0 | +32.0 ps | partition sign-off `slack` |
| Partition hold, FF | at least 0 | +7.7 ps | partition sign-off `slack` |
| Top setup / hold | at least 0 | +41.4 ps (SS) / +17.3 ps (FF) | top sign-off `slack` |
| Partition DRC, LVS, routing | no marker | 0 | partition sign-off `drc`, `lvs`, `routing` |
| Top DRC, LVS, routing | no marker | 0 | top sign-off `drc`, `lvs`, `routing` |
| Flat setup, func SS | at least 0 | +30.0 ps | `scripts/flat_timing.tcl` on both routed levels |
| Flat hold, func FF / shift FF | at least 0 | +7.7 ps / +7.7 ps | same run |
| Insertion delay from `u_pll/clk_out` | at most 600 ps | 498.2 ps | same run, SS |
| Skew across both levels | at most 100 ps | 31.0 ps | same run, SS |
| `edge_clk` against the edge registers | their mean arrival | +5.5 ps at SS, -0.2 ps at FF | same run |
| SLVT share | at most 32% of cells | 7.2% of 300,830 | `scripts/check_targets.py` on the same netlists |
| Partition utilization | 52 +/- 2% | 52.1% after global placement, 52.8% routed | floorplan checker |
| Channels between partitions | at most 10 um | 9.46 um | top floorplan (specification, section 7) |
| Static IR drop | 0.5% partition, 2.0% top and VDDA | partition 0.39% at 60.5 mW (TT); top VDD 1.24%, VSS 1.53%, VDDA 0.30% at 499.0 mW | sign-off `ir` at both levels |
| Scan | every chain shifts; scan exit restores the PLL's setting | 17 of 17 chains; 20 of 20 scan-exit checks | `make check-scan`, `make check-scan-exit` |
| Cells | 22,000 per partition, 16,000 top (planned) | 29,276 per partition, 18,216 top | synthesis; specification section 9 |

Open items, each with its cause in the run records (`runs/second_pass.rst`):

- The top's mutant score is 23 of 30 against 26. Each survivor changes nothing
  that a test at the pins can see under the interface's rules, is equivalent,
  or needs an APB write in the exact cycle of a map switch; the reasons stand
  in `doc/verification.rst`. The partition, where most of the logic is, passes
  with 27 of 30.
- The top's sign-off is therefore OPEN, and only SIGNOFF PASS is signed off.
- On the rebuilt layout, flat timing measured the top's share of the control
  outputs at 675 ps against their revised budget of 625 ps (and of the control
  inputs at 661 ps against 700), while flat setup across both levels held with
  30.0 ps; a second revision of the control outputs' budget is left for the
  next pass.
- The cell count is 31% over the plan (252,333 cells in all by sign-off's
  count, against 192,000), for the reasons in specification section 9.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the RTL lint,
the lock, design, bench, coverage and mutant checks of the sign-off command at
the top and its design and bench checks at the partition, the partition's
flow through global placement with its checks and the equivalence proof, the
floorplan checker's self-tests, and the early sign-off runs of both levels. It
ends with a line `checks: N passed, N failed`.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | builds the top-level testbench and runs its eight runs |
| `make model` | model-checks the resize protocol and the pipeline (needs Debian's `rumur`; outside CI) |
| `make synth-es_port`, `make synth-duvetyn_es` | synthesis of each level |
| `make gpl-es_port`, `make place-es_port` | partition flow through global and detailed placement |
| `make final-es_port`, `make final-duvetyn_es` | each level to a routed database and GDS |
| `make views-es_port` | the partition's LEF and Liberty at SS, TT and FF |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the project's own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make check-own` | the project's own checks on the routed levels: scan shift, scan exit, four-state reset, flat timing and the targets |
| `make handoff` | copies the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) after `make signoff` |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps each one runs. Build results go to
`build/`, which is never committed.
