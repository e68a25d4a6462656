.. ======================================================================
.. eco_1_1.rst: the release 1.1 ECO on the 1.0 layouts
.. ======================================================================

===============
Release 1.1 ECO
===============

1 The change
============

Release 1.1 adds multiframe slip detection to the partition and the
``REVISION`` register to the top (*Duvetyn-ES design specification*,
section 11), as an ECO on the routed databases of release 1.0. The 1.0 RTL,
scripts and settings are unchanged, so make rebuilds the 1.0 databases, and
the ECO scripts (``flow/es_port/eco.tcl``, ``flow/duvetyn_es/eco.tcl`` with
``flow/common/eco.tcl``) edit them. The RTL change is ``eco/rtl.patch``. The
cells of the change were written by hand from it, and sign-off's equivalence
check proved each ECO'd netlist equal to the patched RTL synthesized again.

The figures of sections 2 to 4 come from the ECO stages of commit 74b60e5
(``build/eco/LEVEL/eco_place.log``, ``change.txt``, ``spares.txt`` and
``swapped.txt``) and from the first full sign-off of both ECO
configurations on those layouts, which ran before the 1.1 bench existed.
Its verdicts on the layout are in section 5, and the record run of the
release is in section 6.

2 What changed in the netlists
==============================

In the partition the change reads 34 registers of 1.0 through their
outputs (the retimed ``mf_start``, the W2 word's valid bit and seven slot
bits, the 20 address bits of access stages A and B, stage B's request, write,
error and data bit 6, and the reset register), and moves the inputs of 18
registers onto new nets: ``irq``, ``error_b`` and ``cfg_rdata[15:0]``, each
through one new gate behind its old driver. The following table gives the
partition's new cells, by the names that the ECO script gives them.

.. table:: New cells of the partition

   ======================================  =====  ======================================================
   Group                                   Cells  Content
   ======================================  =====  ======================================================
   Registers                               18     ``irq_status[6]``, ``irq_enable[6]``,
                                                  ``mf_slip_count[15:0]``, SDFHx1, named as synthesis
                                                  names them in the patched RTL
   Clock leaf                              1      BUFx12f, a copy of the nearest 1.0 leaf buffer on the
                                                  same branch, which drives the 18 registers alone
   Scan links                              20     BUFx2, one in front of each new register's scan input
                                                  and one on each chain's return, for hold at FF
   Slip, strobes and decodes               24     the slip term, read and store strobes, the decodes of
                                                  0xC08, 0xC0C and 0xC2C in stage B and of 0xC2C in
                                                  stage A
   ``MF_SLIP`` and its enable              10     set, clear, write and reset of bit 6
   Count                                   82     a saturating incrementer with look-ahead carries over
                                                  groups of four, the clear and the reset
   Read data, ``irq``, ``error_b``         20     one AO21, AO222, OR2 or OA21 in front of each moved
                                                  input
   ======================================  =====  ======================================================

Timing repair of the change added no buffer. The change lengthened 1.0 read
paths into ``cfg_rdata``, so 89 cells of 1.0 on paths through new cells were
given their SLVT twins in place (14 AND5x1, 8 AO21x1, 7 OA331x1 and 60
others), which keeps their footprint, pins and wires. Flops and clock gates
keep their flavour.

At the top the change is 40 cells: 6 gates that decode a read of 0x01C in the
APB setup phase from the APB inputs behind their port buffers, 16 tie cells
``u_apb.u_revision.g_bit[b].g_{high,low}.u_tie`` (two TIEHI, 14 TIELO), 16
AO21 in front of ``rdata_q[15:0]`` and one AND2 that clears the
``slverr_q`` of such a read. No 1.0 cell was swapped, and no flop was added.

3 Cells added and where
=======================

The new cells of the change start at the mean place of the pins they
connect to, a cell that drives a 1.0 register at that register, and the
detailed placer legalizes them into free sites with every 1.0 instance
locked. The spare groups follow on a grid of 20 by 21.6 um. The 1.0 fillers
go back under their own names wherever no new cell stands, and new fillers
fill the gaps. The following table gives the figures.

.. table:: Cells added

   ==========================================  ========================  ========================
   Figure                                      Partition                 Top
   ==========================================  ========================  ========================
   Change, cells and area                      175, 20.9 um2             40, 2.8 um2
   Spare groups, cells and area                40, 560, 58.3 um2         72, 1,008, 105.0 um2
   Farthest row from a spare group             14.9 um                   15.0 um
   1.0 fillers kept                            45,404 of 46,155          67,154 of 67,913
   Nets routed again (wires removed)           56                        34
   Router violations after the route           0                         0
   ==========================================  ========================  ========================

The partition's change stands between the memory columns, 20 to 68 um
above the pins, around the port registers and the W2 registers, and the 18
registers with their leaf and scan links 33 to 56 um above them. The gates in
front of ``cfg_rdata[6:0]`` stand at those registers, 10 um above the pins. At the top it stands beside the APB registers in the
band under the centre column. The spare groups of the top fill the band and
the centre column, and none stands in the channels between partitions.

.. figure:: es_port_eco.png

   The ECO'd partition, with the cells of the change in cyan and the spare
   groups in magenta, drawn by ``make image-eco``.

.. figure:: duvetyn_es_eco.png

   The ECO'd top, marked in the same way.

4 Frozen figures and timing
===========================

The frozen check compared each ECO'd layout with the 1.0 DEF. The following
table gives its figures from the first full sign-off, against the goals of
each ECO configuration.

.. table:: Frozen figures

   ===================  ====================  ====================
   Figure               Partition (goal)      Top (goal)
   ===================  ====================  ====================
   ``cells_moved``      0 (0)                 0 (0)
   ``cells_removed``    0 (0)                 0 (0)
   ``cells_added``      695 (800)             976 (1,200)
   ``cells_resized``    81                    0
   ``nets_rerouted``    416                   175
   ===================  ====================  ====================

At the top the 72 spare flops are left out of the frozen clock tree, since
their clock pins are tied low, and so out of ``cells_added``. The first run
listed them as clock-tree changes, and the configuration then named them
under ``except``. The partition's ``cells_resized`` counts the SLVT swaps
that sign-off sees as a change of cell.

The following table gives the sign-off command's timing of each level
before and after the ECO, with 1.0's figures from its release run.

.. table:: Timing before and after

   =====================================  ==============  ==================
   Figure                                 1.0             1.1, first run
   =====================================  ==============  ==================
   Partition setup, SS                    +17.0 ps        +17.7 ps
   Partition hold, SS / FF                +18.7 / +10.5   +18.7 / +10.5 ps
   Top setup, SS                          +25.4 ps        +25.4 ps
   Top hold, SS / FF                      +47.2 / +16.9   +47.2 / +17.3 ps
   Partition power, static drop           60.68 mW, 0.41% 60.73 mW, 0.41%
   Top power, static drop (VSS)           497.5 mW, 1.62% 497.9 mW, 1.62%
   =====================================  ==============  ==================

Three attempts decided the partition's timing. The first added the count as
a ripple of AND2 gates and left setup at -101.6 ps on the carry chain. The
look-ahead carries and a setup repair of the change alone then left -19.7
ps on the 1.0 read path into ``cfg_rdata[7]``, where the new OR gate stood
away from the register and the repair had timed the moved nets with their
old parasitics. With each such gate placed at its register and the SLVT
swap on paths through the change, setup came back to the 1.0 figure. A
first version of the swap, which took every path under its margin, also
swapped clock gates and moved the partition's earliest clock arrival by 11
ps; flops and clock gates have kept their flavour since. The new registers
first hung on the nearest 1.0 leaves, which raised their latency and took
hold at FF from +10.8 to +6.9 ps; on a leaf of their own the 1.0 figure
came back.

5 First sign-off of the ECO
===========================

Both ECO configurations were first judged in full on the layouts of section
3, with the 1.1 bench still being written (``signoff run
signoff/es_port_eco.toml -j 8``, then the top's). Every check of the layout,
timing, equivalence and frozen comparison passed at both levels, among them
``drc`` at the top, which took 50 minutes. The failures were those of the
bench (the 1.0 bench read 0x01C as unmapped), the checks that need every run
to pass, ``record`` (no row yet), the top's ``levels`` (the partition's
verdict) and, at the top, ``frozen`` on its clock tree::

   PASS  equiv        6 of 6 items passed, 225 s
   PASS  frozen       5 of 5 items passed, 158 s
   PASS  slack        48 of 48 items passed, 205 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  routing      6 of 6 items passed, 953 s
   FAIL  bench        10 of 11 items passed, 352 s
           fail run/test=registers: BENCH FAIL, after: ERROR 459000: APB read of unmapped (001c): apb_pslverr 0, expected 1
   SIGNOFF FAIL es_port_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

   FAIL  frozen       5 of 6 items passed, 112 s
           fail clock_tree: 72 changes: spare_0_flop (added), spare_10_flop (added), ...
   PASS  drc          3 of 3 items passed, 2992 s
   SIGNOFF FAIL duvetyn_es_eco (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, frozen, levels, record

The equivalence check matched every register by name, the 18 new ones
included, since the ECO names them as synthesis does, and proved every next
state and output equal to the patched RTL synthesized again. The first
frozen comparison also named the filler pattern under ``except``, and
failed it as matching no change, since the comparison leaves fillers out.

6 Record run
============

The record run is ``make signoff RECORD=1 THREADS=8`` on a clean clone of
commit c3bccd0 with the lock beside it. It built release 1.0's layouts of
both levels from nothing, the ECO of both, the patched copy and its
synthesis, then ran the sign-off command on both ECO configurations and the
project's own checks on the ECO'd layouts. The ECO'd partition's DEF came out
byte for byte as in the working build of section 3. The following table
gives the verdicts.

.. table:: Verdicts of the record run

   ==================  ====================================================================
   Level               Verdict
   ==================  ====================================================================
   ``es_port_eco``     SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim
   ``duvetyn_es_eco``  SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim, levels, goals
   own checks          all passed (``make check-own-eco``, run again, see below)
   ==================  ====================================================================

Every open item stands in ``signoff/pending`` with its cause: the resize
run's two-to-one shrink at full load, a fault of the 1.0 RTL that the exact
ramp checks found (design review S1), the throughput figure of 991.459
against 999 (R9, ``runs/throughput.rst``), the checks that need every run to
pass, and the bench's clock-phase guard in three or four gate-level runs from
one random start. The partition's lines follow, the notes left out.

::

   PASS  frozen       5 of 5 items passed, 153 s
   PASS  slack        48 of 48 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  rtl          7 of 7 items passed, 549 s
   PASS  routing      6 of 6 items passed, 574 s
   OPEN  bench        10 of 11 items passed, 650 s
   OPEN  mutants      0 of 1 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1095 s
   OPEN  gatesim      8 of 16 items passed, 1246 s
   PASS  power        3 of 3 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN es_port_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The figures equal those of the first run (section 4): partition setup
+17.7 ps at SS, hold +18.7 ps at SS and +10.5 ps at FF, 60.74 mW and a
static drop of 0.41%, 695 cells added, 81 resized, none moved or removed.
The bench's patched registers run passed, and the workload and switch runs
read each port's ``MF_SLIP_COUNT`` against the model (204 or 203 slips a port
in the workload run).

The top's lines follow in the same way.

::

   PASS  slack        42 of 42 items passed, 106 s
   PASS  frozen       7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 133 s
   OPEN  bench        12 of 13 items passed, 372 s
   PASS  power        4 of 4 items passed, 484 s
   PASS  routing      6 of 6 items passed, 525 s
   OPEN  gatesim      9 of 18 items passed, 528 s
   PASS  ir           3 of 3 items passed, 706 s
   PASS  lvs          7 of 7 items passed, 771 s
   OPEN  mutants      0 of 1 items passed, 822 s
   PASS  drc          3 of 3 items passed, 2827 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN duvetyn_es_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels, goals

The top's figures are those of the first run, with the frozen clock tree now
passing: setup +25.4 ps at SS, hold +47.2 ps at SS and +17.3 ps at FF,
498.0 mW and a static drop of 1.62% on its worst net, 976 cells added, none
resized, moved or removed. Its open goal is the throughput figure, and its
``levels`` item follows the partition's open verdict.

The record run's own checks were stopped from another shell during the scan
exit check, by a command meant for a copy of them in the working build, so
the run ended with exit 2. ``make check-own-eco`` was then run again in the
same clone on the same build, and all six checks passed: 17 of 17 chains
shifted, 20 of 20 scan exit checks, the four-state reset of the patched RTL,
flat timing (setup +7.1 ps at SS, hold +18.4 ps at SS and +10.8 ps at FF,
insertion 493.1 ps, skew 22.0 ps at SS and 30.9 ps at FF), the targets (SLVT
7.1% of 304,916 cells) and the partition's views against its layout (-0.8,
-0.4 and +0.3 ps at SS, TT and FF). The targets step ran the floorplan
checker on release 1.0's final DEFs rather than the ECO'd ones, which the
check's DEF settings do not yet follow; the ECO'd DEFs were held to the same
targets by the checker in the ECO stage rules (``make eco-es_port`` and
``make eco-duvetyn_es``, 0 faults each).

The release runs of sign-off (``--release``) were not made, since a release
run needs nothing open.
