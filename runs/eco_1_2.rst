.. ======================================================================
.. eco_1_2.rst: the release 1.2 metal-only ECO on the 1.1 layouts
.. ======================================================================

===============
Release 1.2 ECO
===============

1 The fault
===========

Release 1.1's resize run failed on a fault of the resize unit that has been
in the RTL since release 1.0 (*Duvetyn-ES design specification*, section
12.1). In its last part, channel 40 of every port stands on slots 79 and 0 and
shrinks back to slot 79 with a ramp from 65536 to 32768, every slot fed at
full rate, and all eight ports switch together with ``mf_start`` on slot 0.
The following lines were traced with display statements in a scratch copy of
release 1.1's RTL, on release 1.1's bench (seed 1). Cycles are the bench's,
and the G3 and W3 cycles are those of the decision and the write.

.. table:: Port 4 around the switch

   ======  =======  ==========================================================================
   Cycle   Stage    Event
   ======  =======  ==========================================================================
   26724   G3, W3   slot 79, phase 8: fill 3, the grant reads and stores the increment 32768
                    (nominal 32768, fill 2 after the read, the smaller ring's centre); the word
                    of slot 79 is written, held 3
   26725   G3       slot 0 is the channel's no more: the switching ``mf_start`` came with it
   26804   G3, W3   slot 79, phase 9: accumulator 0 plus the stored 32768 gives no carry, so
                    the grant is answered idle at fill 3; the word of slot 79 makes it 4
   26884   W3       the writer leaves a segment with held 4, and the removal needs held + 5 <= 8
   27204   W3       the same at the next segment end, and so on: phase 9 never ends
   ======  =======  ==========================================================================

Ports 4, 5 and 6 hung so (``port 4: phase 9 after 800 cycles``). On port 2
the writer's segment end fell in cycle 26804 itself with held 3, so the
segment was removed there. The idle grant of that cycle then left the
one-segment ring with 4 words, and the word of slot 79 written in cycle 26884
found it full and was dropped: ``OVERFLOW_COUNT`` read 1, and the egress
check found sequence 3470218 where 3470217 was due. Ports 0, 1, 3 and 7
entered phase 9 with fill 2 and finished.

So the cause is the increment that the channel's first grant after the
switch adds: it was formed at the previous grant from the ramp's last value,
for a channel of two slots, while after the switch the channel has one slot
that carries a word in every multiframe. One idle grant then raises the fill
for good, and at two segments the removal has one word of room. The ramp's
spare grants, on which section 4.4 of releases 1.0 and 1.1 relied, do not
exist when the ramp ends exactly at the new rate, as the G.7044 BWR ramp
does.

2 The change
============

The RTL change is ``eco/rtl_1_2.patch``, applied after release 1.1's
patches. A first version read the phase-9 grant only where the fill stood
above the smaller ring's centre. A design review that worked the cases
through a cycle model (design review, section 6) found that it missed two
layouts: a channel that keeps the later of two adjacent slots, whose first
grant sees the fill before its word is counted (F2), and a channel whose
first grant after the switch comes after the removal (F1). That version's
comparison also arrived 875 ps into the cycle, so on the take path the ECO
left -185.5 ps of setup at SS. The release's change therefore has two
parts, which a second review worked through again:

- in phase 9 every grant of the resizing channel reads whenever the channel
  holds a word, and the underflow count keeps the accumulator's own carry;
- a flag, set in phase 8 and cleared by the channel's first grant decided
  outside it, holds the write path's match with the resizing channel, so
  that the removal comes only after that grant.

Since a stored increment is at most 65536, the RTL writes the read carry as
the OR of the increment's top bit, the carry out of its lower 16 bits and
the phase-9 term, the form that the spare gates build.

3 Gates and spares
==================

Synthesis of the patched RTL gives 30,080 cells for the partition against
29,460 for release 1.1's RTL, with 7,228 registers against 7,227. The cell
counts differ by more than the change because synthesis maps the whole
partition anew, so the netlist difference that the patch needs was taken
from the RTL difference: one register (``unlink_wait``), the phase-9 term, a
three-input OR into the read decision, the flag's next state and an AND on
the write path's match. Built from the cells of the spare groups, that is 11
cells, none of them outside the groups. At the top the change needs no gate:
bits 0 and 1 of ``REVISION`` move to spare ties.

Synthesis leaves the nets that the change joins unnamed, so
``scripts/eco_find_nets.py`` finds them in release 1.1's final netlist by
their function. It simulates the netlist from 1,024 patterns of register and
memory values, half of them drawn near the values where the functions
differ, and keeps the nets whose values equal a function in every pattern.
Each function had its net, and the carry's two loads were told apart by the
functions of their outputs (the take decision moves, the underflow stays).
The following table gives the nets that the change joins.

.. table:: Nets that the partition's change joins

   ===========================  ==========  ==================================================
   Function                     Net         Source
   ===========================  ==========  ==================================================
   carry out of the low 16      net5567     the adder's last stage, an INVx5 55 um away
   bits
   increment bit 16             net4416     the context mux
   not (resizing and phases     _08687_     an AO21 of the phase decode
   7 to 9)
   resizing and phases 6 to 8   _11224_     the nominal rate's select
   grant valid, inverted        net4391     a buffer of ``g3_valid``'s QN
   resizing channel in G3,      _07193_     ``g3_resize``'s QN
   inverted
   phase 8 or 9, inverted;      _08686_,    the phase decode
   phase bit 0                  _14997_
   out of reset                 net3012     the nearest inverting stage of the reset
                                            register's buffer tree
   ===========================  ==========  ==================================================

The following table gives the spares that the change uses. Group 18 stands
6 um from the take decision's AND, group 21 beside the write path's W3
registers, 7 um from ``w3_resize``. Of the 40 groups of the partition, 37 are
left whole.

.. table:: Spares used

   ==================  ====================  ==================  ==========================================
   Spare               Cell                  Place (um)          Use
   ==================  ====================  ==================  ==========================================
   ``spare_18_nor0``   NOR2x1                50.3, 98.4          resizing channel in phase 9
   ``spare_18_nor1``   NOR2x1                50.9, 98.7          neither increment bit 16 nor phase 9
   ``spare_18_inv0``   INVx1                 50.9, 97.9          their OR
   ``spare_18_tiehi``  TIEHIx1               50.8, 98.4          the AND-OR's other input
   ``spare_18_ao21``   AO21x1                51.0, 97.6          read carry: the low carry ORed in
   ``spare_21_flop``   SDFHx1                32.2, 120.0         ``unlink_wait``, on the clock leaf, scan
                                                                 enable and chain of ``w3_channel[1]``
   ``spare_21_oa21``   OA21x2                30.6, 120.0         its next state, out of reset
   ``spare_21_nor0``   NOR2x1                30.9, 120.3         grant of the resizing channel in G3
   ``spare_21_nor1``   NOR2x1                31.3, 119.7         the flag held
   ``spare_22_nor0``   NOR2x1                50.9, 120.3         phase 8
   ``spare_21_ao21``   AO21x1                31.3, 120.3         ``w3_resize``'s match held by the flag
   ``spare_17_tielo``  TIELOx1 (top)         351.7, 11.5         ``REVISION`` bit 0
   ``spare_17_tiehi``  TIEHIx1 (top)         350.5, 12.0         ``REVISION`` bit 1
   ==================  ====================  ==================  ==========================================

The spare flop is spliced into the chain in front of ``w3_channel[1]``, so
that chain of every partition holds 3,614 flops; the scan shift check of the
project shifted all 17 chains of the top with it. The flop's clock is the
leaf of ``w3_channel[1]``, an ungated branch of the core clock. The router
added a branch to every routed net that only gained a pin and kept its wire,
and routed again the nets that lost one (the carry, the groups' tie-low nets
and the chain's old link).

.. figure:: es_port_eco12.png

   The partition of release 1.2, the spares that the change uses in cyan and
   the others in magenta, drawn by ``make image-eco12``.

.. figure:: duvetyn_es_eco12.png

   The top of release 1.2, the two spare ties that ``REVISION`` now reads in
   cyan, the tie cells of ``u_revision`` in yellow and the other spares in
   magenta.

4 Frozen figures and timing
===========================

The frozen check compared each layout of release 1.2 with release 1.1's
final DEF, keeping ports, pins, pin order, outline, placement and the base
layers, and at the top the clock tree too. Every kept item passed at both
levels: no cell was added to the layout, moved, removed or resized, and the
fillers stand as they stood. The comparison's own figures count one cell
added at each level and, at the top, two removed, although both databases
list the same instances in the same places; at the top those are the spare
tie-high that bit 1 now reads and the two tie cells that bits 0 and 1 left,
which stand where they stood with their outputs open. The goals state those
counts. The following table gives the figures of the first full sign-off of
each level.

.. table:: Frozen figures

   ===================  ====================  ====================
   Figure               Partition (goal)      Top (goal)
   ===================  ====================  ====================
   ``cells_moved``      0 (0)                 0 (0)
   ``cells_added``      1 (1)                 1 (1)
   ``cells_removed``    0 (0)                 2 (2)
   ``cells_resized``    0                     0
   ``nets_rerouted``    29 (40)               4 (12)
   ===================  ====================  ====================

The read decision is the partition's path with the least slack, from the
read context's memory through the accumulator's adder and the take decision
back into the memory, 32.8 ps at SS in release 1.1 by the ECO stage's own
timing. Five builds of the change were timed there before the one that
stands, and the following table gives them with the ECO stage's slack at SS
(the laypnr timing of ``make eco12-es_port``, which read 16.9 ps for release
1.1 where sign-off read 17.7).

.. table:: Builds of the read carry

   ==================================================================  ================
   Build                                                               Setup at SS
   ==================================================================  ================
   Phase-9 term with the fill above the centre, into an AND-OR after   -185.5 ps
   the adder's XOR (the fill's comparison arrives at 875 ps)
   Phase-9 term alone, OR-AND after the XOR                            -19.3 ps
   NAND of the inverted terms from the adder's last stage at its far   -36.4 ps
   end, 55 um of wire away
   Inverter and NAND at the XOR's end                                  -4.2 ps
   The same, with routed nets that only gain a pin keeping their wire  +4.5 ps
   AND-OR with the late carry on its OR input, the early terms joined  +5.4 ps
   first (the build that stands; +4.8 ps with the flag)
   ==================================================================  ================

The following table gives the sign-off command's timing and power of each
level before and after, with release 1.1's figures from its record run.

.. table:: Timing before and after

   =====================================  ==================  ==================
   Figure                                 1.1                 1.2
   =====================================  ==================  ==================
   Partition setup, SS                    +17.7 ps            +13.9 ps
   Partition hold, SS / FF                +18.7 / +10.5 ps    +18.7 / +10.5 ps
   Partition power, static drop           60.74 mW, 0.41%     60.76 mW, 0.415%
   Partition wire length                  299,453 um          299,673 um
   Top setup, SS                          +25.4 ps            +25.4 ps
   Top hold, SS / FF                      +47.2 / +17.3 ps    +47.2 / +17.3 ps
   Top power, static drop (VSS)           498.0 mW, 1.62%     498.2 mW, 1.62%
   Flat setup, SS (own checks)            +7.1 ps             +4.8 ps
   =====================================  ==================  ==================

The partition's figures of release 1.2 are those of its first run and of its
record run alike, and the top's those of its record run (section 5).

5 Sign-off
==========

A first full sign-off of each level ran on the layouts of section 3 while
the bench of release 1.2 was being written. Every check of the layout,
timing, equivalence and frozen comparison passed at both levels, among them
``drc`` at the top, which took 67 minutes on a loaded machine. That run's
frozen goals still asked for no cell added or removed and listed the spare
flops of the top under ``except``, which matched no change from release 1.1;
the goals now state what the comparison counts (section 4).

The release's build from a clean checkout is ``make signoff RECORD=1
RELEASE=1 THREADS=8`` on a clone of commit 006022a with the lock beside it.
It built the layouts of releases 1.0, 1.1 and 1.2 of both levels from
nothing, the 1.2 ones byte for byte as in the working build, and ran the
project's own checks on the 1.2 layouts, which all passed. The sign-off
command refused the combined flags (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the Makefile
now refuses them too, and the record and release runs followed in the same
clone as runs of their own.

The own checks of that build shifted all 17 chains (61,630 scan flops, the
spare flop of each partition among them), passed 20 of 20 scan exit checks
and the four-state reset of the 1.2 RTL, and gave flat setup of +4.8 ps at
SS, hold of +18.4 ps at SS and +10.8 ps at FF, insertion delay 493.1 ps,
skew 22.0 ps at SS and 30.9 ps at FF, an SLVT share of 7.1% of 304,916 cells,
the partition's views within -0.8, -0.4 and +0.3 ps of its layout, and no
fault of the floorplan checker on either 1.2 DEF.

The partition's record run is ``signoff run signoff/es_port_eco12.toml -j 6
--record`` in that clone. Its lines follow, the notes left out.

::

   PASS  frozen       6 of 6 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  slack        48 of 48 items passed, 457 s
   PASS  bench        11 of 11 items passed, 779 s
   PASS  rtl          7 of 7 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  coverage     3 of 3 items passed, 1322 s
   PASS  gatesim      16 of 16 items passed, 1466 s
   PASS  power        3 of 3 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1627 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS es_port_eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage reached 99.55% of lines and 99.57% of branches; the lines not
reached are the phase decoder's ``default`` arm. The draw's mutants were
caught 29 of 30, and 20 of 20 in control. The survivor holds the reset off
the ``active`` flag of channel 32 over an open, which only the reset's first
edge could show, while the interface asks for a reset of two edges or more.
Every run passed at gate level on both netlists from three random starts and
from all ones, among them seed 2, whose workload, switch and refuse runs
stopped on the bench's clock-phase guard in release 1.1's record run.

The top's record run (``signoff run signoff/duvetyn_es_eco12.toml -j 6
--record``) followed in the same clone, with the partition's record report
beside it. Its lines follow in the same way.

::

   PASS  frozen       7 of 7 items passed, 63 s
   PASS  slack        42 of 42 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  bench        13 of 13 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  power        4 of 4 items passed, 432 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  gatesim      18 of 18 items passed, 584 s
   PASS  ir           3 of 3 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 3356 s
   PASS  drc          3 of 3 items passed, 3733 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS duvetyn_es_eco12: 31 passed; not applicable: antenna, faults, record

Every check passed. The top's setup was +25.4 ps at SS and its hold +47.2
ps at SS and +17.3 ps at FF, release 1.1's figures, since its change is two
tie inputs. Power was 498.2 mW on the workload at 10 ns APB, and the static
drop 1.62% on VSS, 1.24% on VDD and 0.15% on VDDA. Coverage reached 99.72% of
lines and 99.71% of branches, and the draw's mutants were caught 26 of 30
and 18 of 20 in control, with one more of each proved equivalent; the
survivors are in the verification plan, section 10.5, each with the reason why
no input that the interface allows shows it. The level check read the
partition's record report (PASS), and the frozen comparison counted 4 nets
rerouted, one cell added and two removed, as its goals state.

The release runs (``--release``) of both configurations ran in the same
clone after the record of each, with output folders of their own, and
compared their figures with the rows just recorded.

.. table:: Verdicts of the release

   =========================  ===================================================================
   Run                        Verdict
   =========================  ===================================================================
   ``es_port_eco12``, record  SIGNOFF PASS, 29 passed
   ``es_port_eco12``,         SIGNOFF PASS, 30 passed, the record compared (16 of 16 figures)
   release
   ``duvetyn_es_eco12``,      SIGNOFF PASS, 31 passed
   record
   ``duvetyn_es_eco12``,      SIGNOFF PASS, 32 passed, the record compared (17 of 17 figures)
   release
   own checks                 all passed, on the 1.2 layouts of the clean build
   =========================  ===================================================================

The bench's nine runs took 47 s together in a sign-off run on a loaded
machine, over the 40 s that sign-off gives them, where sign-off notes it.
Paired runs on the same machine put them at about 1.2 times release 1.1's
bench, which took 31.6 s on a quiet machine, so about 38 s; no run of
release 1.2's bench was made on a quiet machine. A rehearsal of CI on a clean clone
of commit ba5b225 (empty ``HOME``, ``CI=true``), beside these runs, passed
its 17 checks in 1,270 s.
