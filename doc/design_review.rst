.. ======================================================================
.. design_review.rst: plan review findings and their coverage
.. ======================================================================

==========================
Duvetyn-ES design review
==========================

1 Method
========

The plan was reviewed before any design work by reviewers who had only the
statement of work and the plan, each working concrete cases for one kind of
failure: ordinary operation, limits, errors and mode changes, and the budgets.
A second reading of the plan against the requirements added the cases of
section 3, and the Murphi models of the resize protocol added those of
section 4. Every finding was fixed in the specification unless a reason is
given. The last column names the bench run (``+test=...``), model or flow run
that covers it. Section 6 gives the outcome.

2 First review
==============

The following table lists the findings of the first review.

.. table:: First review

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Failing case                                    Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   R1    A switch armed for port 1 swaps port 0's maps   high      A ``map_arm`` level and a ``map_ready`` output per  ``switchover``
         in the middle of its shrink ramp, and a word              partition, an ``irq`` output, and arms released
         falls into an unassigned slot.                            together only when every armed partition is ready.
   R2    A shrink of a closed channel unlinks a segment  high      Per-channel state in flops cleared by reset,        ``refuse``
         that another channel now owns.                            explicit open and close, and refusal of a bad
                                                                   command with an error bit and interrupt.
   R3    An APB reset alone returns the PLL setting to   high      Core reset held while unlocked and on loss of       ``core_reset``, ``apb_reset``
         its default under a running core.                         lock. PLL registers reset only with both domains
                                                                   in reset, and are written only in core reset.
   R4    A context write in an unassigned slot just      high      W3 and G3 bypass on the address of the previous     ``resize``, pipeline model
         before the channel's slot is lost.                        cycle's context write, whatever its source. An
                                                                   open writes no context at all.
   R5    A pool of 160 or 192 segments does not fit the  medium    The pool size is set by cells and memories          trial synthesis (specification
         partition's two memory columns.                           together, and a new value only with a floorplan     section 9)
                                                                   drawn for it.
   R6    A two-segment channel with four words of fill   high      The closed rate loop brings the fill to the centre  ``resize``, both Murphi models
         can never free a segment.                                 of the smaller ring before the unlink.
   R7    The switch reaches the lookup one or two slots  high      ``mf_start`` is retimed beside the words, and       ``switchover``
         late.                                                     armed partitions swap at W2 and G2 with slot 0.
   R8    An open-loop ramp overflows a grown ring.       high      Closed rate loop, count arrays in flops, and a      ``resize``
                                                                   word that would overwrite is dropped and counted.
   R9    A window across a resize cannot carry one word  high      None in the design. The workload's window holds     ``workload``
         per cycle.                                                a shrink and two growths on every port, and its
                                                                   figure shows the cost.
   R10   If a port's pins were not contiguous, about     medium    No change. The frozen order lists ports, each       pin-order check, band congestion
         1,060 wires would cross the band.                         contiguous, and two spare grant cycles remain.      at global route
   ====  ==============================================  ========  ==================================================  ==================================

3 Second review
===============

The following table lists the cases of the second reading.

.. table:: Second review

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Failing case                                    Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   S1    A shrink at full load cannot drain the ring     high      The loop aims at the smaller ring's centre during   ``resize``
         after the switch, so the segment is never                 the ramp, and ready waits for the fill.
         returned.
   S2    The switch core has no clock aligned with the   high      An ``edge_clk`` output on the south edge, taken     flat timing of ``edge_clk``
         edge registers, so its phase is unknown.                  from the tree at the edge registers' arrival.       (layout)
   S3    Top flops balanced to the partitions' ``clk``   high      The top balances its registers to the arrival at    flat timing and skew (layout)
         pins are 250 ps ahead of the partitions'                  the partitions' flops.
         flops.
   S4    A core reset after scan leaves scan data in     medium    Both resets must be asserted together after         scan exit simulation (layout)
         the PLL registers.                                        ``test_mode`` falls.
   ====  ==============================================  ========  ==================================================  ==================================

4 Model checking
================

The following table lists the faults that the Murphi models of the resize
protocol found in the specification while they were written.

.. table:: Model checking

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Failing case                                    Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   M1    After arming, software writes the next          high      Software writes no standby entry and issues no      message model, variant
         resize's standby entry, and the earlier switch            command to an armed port until ``SWITCHED``.
         carries it out before the resize.
   M2    A command taken while ``map_arm`` is raised     high      A command is refused with ``ERROR`` 2 while         message model, ``refuse``
         meets the switch in mid-command, and a shrink             ``map_arm`` is high.
         never drains.
   M3    An open waits for a cycle with no context       high      An open writes no context, and a channel starts     pipeline model, variant
         write, which never comes when every slot                  from its anchor.
         carries an open channel.
   ====  ==============================================  ========  ==================================================  ==================================

5 Release 1.1
=============

The change of release 1.1 (specification, section 11) was read against the
interface and the 1.0 layouts in the same way, with concrete cases. The
following table lists the cases that the reading found.

.. table:: Release 1.1

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Failing case                                    Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   E1    A calendar that slips while its start cycle     low       No fix: such a start carries no slot number. The    patched ``switch`` run, start
         carries no ingress word is not reported.                  next start with a word is judged, and a start with  with no word
                                                                   no word is specified as not judged.
   E2    The 16 revision bits share one tie cell of      medium    Each bit is driven by its own tie cell from the     ECO report of the top: 16 tie
         each value after synthesis or tie repair, so              RTL wrapper ``es_revision``, kept by the flow.      cells, one per bit
         a metal-only change can only set all bits.
   E3    The new register bits lengthen a scan chain,    medium    The chains are traced from the netlist, and the     scan shift simulation on the 1.1
         so a test program built for 1.0's chain                   hand-off gives the 1.1 chain lengths.               netlists
         lengths shifts the wrong bits.
   E4    The workload and the switch run raise           low       No fix: the slip is reported as specified. The      patched ``workload`` and
         ``mf_start`` on every slot, and each such                 patched bench expects the bit and the count on      ``switch`` runs
         start on a slot other than 0 now sets                     every port.
         ``MF_SLIP`` and counts.
   ====  ==============================================  ========  ==================================================  ==================================

6 Release 1.2
=============

The fix of release 1.2 (specification, section 12.1) was worked through
before the ECO by two reviews that wrote none of the RTL. Each read the
specification's resize sections and the patch, worked the cases by hand
against the RTL, and swept ramps, slot layouts and switch phases in a cycle
model of one channel, which is not the RTL and is kept outside the project.
The first review, of a version that read the phase-9 grant only above the
smaller ring's centre, found F1 and F2, and the fix was changed for them. The
second review worked the changed fix. The following table lists the cases
that the reviews found, with the test that covers each.

.. table:: Release 1.2

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Failing case                                    Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   F0    Two segments to one at full load, normal        high      In phase 9 the channel's grants read whenever it    ``resize``, case
         ramp, channel keeps slot 79 of 79 and 0: the              holds a word, so the first grant after the          ``two_to_one_full_rate`` on every
         first grant after the switch adds the                     switch reads the word that the old increment        port
         increment stored at the ramp's last value                 would leave.
         and leaves the fill one word high for good.
   F1    The kept grant slot comes after the kept        high      The removal waits, behind a flag set in phase 8,    ``resize``, case ``split_shrink``
         ingress slot: the removal comes before the                for the channel's first grant after the switch.
         first grant after the switch, outside phase 9,
         and the ring of one segment overflows.
   F2    The channel keeps slot 0 of 79 and 0: its       high      The phase-9 grant reads at any fill above 0, not    ``resize``, case
         first grant sees the fill before the word of              only above the centre.                              ``two_to_one_keep_slot_0``
         slot 79 is counted, at the centre.
   F3    A two-to-one ramp that ends off the new rate    medium    No fix in phase 9: the ramp must end at the new     ``resize``, case
         leaves the fill one word high at the switch,              rate, as G.7044's ramp does (section 12.1). With    ``three_to_two`` (ramp 8192 off at
         and the removal finds no room.                            the fix such a shrink can hang, and drops no        three segments, which holds)
                                                                   word.
   R1    A source that sends fewer words than the        low       Stated in section 12.1; a G.7044 ramp never does    reasoning and the cycle model
         channel's grants in phase 9 is read to an                 so.
         empty ring, and later grants count
         underflows where the accumulator carries.
   R2    Phase 9 now needs the channel's grants: a       medium    Stated in section 12.1, as section 4.5 states it    reasoning and the cycle model
         silent grant slot keeps the unit in phase 9               for a silent source.
         until the grants resume or a core reset.
   R3    The reference model allowed the removal one     medium    The removal is not seen at the pins. The model      ``resize``, every case
         cycle earlier than the RTL and accepted a                 follows section 12.1 and, from the first segment
         late one, so a hang showed only by time-out.              end with room after the channel's first phase-9
                                                                   grant, keeps the loop's answers with and without
                                                                   the removal, dropping whichever an answer rules
                                                                   out. A hang still shows by the phase read's
                                                                   time-out, 800 cycles.
   R4    A core reset in phase 7, 8 or 9 must leave      medium    The flag has the partition's reset.                 ``core_reset``, resets in phases
         no flag set.                                                                                                   7, 8 and 9
   R5    The fix lies on the read decision's path,       medium    The read carry is built so that the late carry      ECO timing, section 4 of the
         which had 32.8 ps of setup at SS.                         passes one AND-OR in place of an inverter and       run record
                                                                   XOR; sign-off measures the result.
   ====  ==============================================  ========  ==================================================  ==================================

Both reviews found the rest to hold: growths, shrinks from three and more
segments, back-to-back commands on one and on two channels, the relink rule
of section 4.5, the ``target`` of phase 9, and switches of other ports.

7 The 1.125 GHz grade
=====================

The 1.125 GHz grade (specification, section 13) leaves the partition's read
path, its bypass and its resize unit as release 1.2 has them, since the read
context's loop closes at 0.888 ns without a change, so it needs no review of
a changed read path. Its one RTL change splits each free-segment list's
search across two cycles. The following table gives the case that the change
had to meet and the run that covers it.

.. table:: 1.125 GHz grade

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Case                                            Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   G1    The split search must grant the same segment    high      The summaries load on the free map's own gated      ``check-free-list-equiv``, a proof
         in the same cycle as release 1.2's, through               clock from the map's and the start's next values,   by induction at every output, and
         grants, returns and resets.                               so they always describe the registers' map and      release 1.2's bench on the grade's
                                                                   start; reset loads a full map's summaries.          RTL
   ====  ==============================================  ========  ==================================================  ==================================

The grade's bench is release 1.2's with a patch of its own (specification,
section 13.4). It was compared with release 1.2's bench check by check by an
engineer who wrote none of it, who worked placed writes at APB to core
period ratios of 2.0, 2.25, 4.0 and 4.5, a placed write within 10 ps of a
core edge, ``core_reset``'s PLL changes at 0x5120, 0x5124 and 0x5240 from a
6.4 ns reference and the bypass period check through it, and ran the patch's
self-test. The comparison found no check of release 1.2's bench weakened.
The following table gives each finding with its test.

.. table:: Review of the grade's bench patch

   ====  ==============================================  ========  ==================================================  ==================================
   No.   Case                                            Severity  Fix or reason                                       Test or run
   ====  ==============================================  ========  ==================================================  ==================================
   G2    Release 1.2's bench fails at 0.888 ns: three    high      The patch places writes from the core edges'        ``resize`` and ``core_reset`` of
         CMD writes a cycle early in ``resize``, and a             times, and expects the period of the setting in     release 1.2's bench at 0.888 ns
         fixed 1.0 ns after 0x5240 in ``core_reset``.              force.                                              (run record, section 5.1)
   G3    A placed write must land in the cycle asked     high      Each of 44 placed writes logged landed in its       ``resize`` and ``switch`` at both
         for at ratios 2.0, 2.25, 4.0 and 4.5.                     cycle, the access edge 0.11 to 0.78 ns into it.     periods; self-test ``aim_late``
                                                                                                                       at all four ratios
   G4    An access edge within 10 ps of a core edge.     medium    The search never takes a time nearer than 0.11 ns.  A copy that forces an edge 5 ps
                                                                   Forced to 5 ps, the clock's guard moves the edge    from a core edge, with the guard
                                                                   0.3 ns within its cycle, and without the guard      on and off
                                                                   the race check fails the run.
   G5    The PLL changes of ``core_reset`` from a        high      0x5120 gave 1.000 ns, 0x5124 0.888 ns (half         ``core_reset`` with
         6.4 ns reference, and the bypass period.                  period 444.44 ps rounded to 444), 0x5240 1.000 ns,  ``+pll_cfg=5124``; self-test
                                                                   bypass 6.400 ns, each checked within 1%.            ``write_5128``, ``write_5244``,
                                                                                                                       ``wrong_reference``
   G6    Some changed checks were not seen to fail:      medium    Cases added.                                        Self-test ``offset_wide``,
         the ramp poll's per-port offset, ``LOCK_LOST``                                                                ``lose_lock_lost``,
         set and ``CORE_IN_RESET`` in the bring-up, and                                                                ``no_soft_reset``, ``aim_late_2.0``
         placement at a ratio of 2.0.
   G7    The self-test passed on an empty case list or   medium    It now fails on either.                             ``make g1125-bench-selftest``
         a case with no message.
   G8    At whole ratios each placement moves the APB    low       Harmless: the window excludes the middle of the     Placement log of ``resize`` at
         phase 10 ps earlier.                                      third APB cycle, and the guard holds.               1.0 ns
   G9    Each run spends 446 to 542 core cycles at       low       As the grade's software does. No channel is open    Core-period counter in a copy
         1.0 ns before the grade's write, and                      in those cycles; the power workload spends 540 of   of the bench, every run and the
         ``core_reset`` and ``apb_reset`` 613 and 501              330,363 cycles at 1.0 ns.                           power workload
         at 1.0 ns or in bypass.
   G10   Words and registers checked must not fall.      high      At 1.0 ns without the argument every log equals     Counters in copies of both
                                                                   release 1.2's but ``switch``, whose first placed    benches, every run of both
                                                                   shrink switches a multiframe earlier (706 to 708    configurations
                                                                   accesses, 12,192 to 12,193 words). At 0.888 ns
                                                                   every run makes more accesses and checks more
                                                                   words than release 1.2's at 1.0 ns.
   G11   Bench state left unset could differ between     medium    The patch's variables are set before use. From      Random starts (seeds 22, 33, all
         random starts.                                            random starts the runs pass, except that seed 12    ones) of six runs on the RTL
                                                                   stops at 2 ns on the free list's
                                                                   ``return_not_free`` assertion, before reset, with
                                                                   release 1.2's bench and RTL too.
   G12   Specification section 13.4 said release 1.2's   low       Rewritten.                                          \-
         bench ran unchanged on the grade.
   ====  ==============================================  ========  ==================================================  ==================================

8 Outcome
=========

The following table gives the outcome of each covering test or run. The bench
runs were made by the sign-off command's bench check at commit 0ac95dc, those
of R9, S1 and E1 to E4 on the bench of release 1.1, and the flat timing by the
project's own script on the routed layouts of both levels.

.. table:: Outcome

   ==========================  ==========================================================================================
   Finding                     Outcome
   ==========================  ==========================================================================================
   R1, R7                      ``switch`` passes: port 1 switches alone during port 0's shrink ramp with port 0
                               untouched, and armed ports switch in one cycle with slot 0 first.
   R2, M2                      ``refuse`` passes: every refusal code, including a command while ``map_arm`` is high, with
                               no word lost or repeated.
   R3                          ``core_reset`` and ``apb_reset`` pass, with loss of lock and a refused PLL write.
   R4, R6, R8                  ``resize`` passes these cases. The pipeline model passes and fails as expected with the
                               bypass omitted.
   S1                          Open again. The bench's exact ramp checks, with every port shrinking a two-segment
                               channel to one at full load on the normal ramp from 65536 to 32768, show ports 4 to 6
                               waiting in phase 9 for the removal's room, which never comes once the fill cannot fall,
                               and port 2 losing one word to the ramp's stored increment after the switch
                               (``resize`` fails, listed in ``signoff/pending``). The fault is in the RTL of release 1.0
                               and stays in 1.1.
   R5                          Trial synthesis: 128 segments kept (specification section 9).
   R9                          Confirmed. Measured over a full-load window that holds a shrink and two growths on
                               every port, ``workload`` gives ``FIGURE words_per_kcycle 991.459`` against 999, with no
                               word lost or repeated: the slot that a shrink frees stays empty until the next growth's
                               switch, and the sources send at the ramps' rates (listed in ``signoff/pending``).
   E1, E4                      The patched ``switch`` and ``workload`` runs expect ``MF_SLIP`` and ``MF_SLIP_COUNT``
                               on every port, count no start without a word and none on slot 0, and pass their
                               slip checks.
   E2                          The top's ECO places 16 tie cells, one for each bit of ``REVISION`` (release 1.1
                               run record, section 2).
   E3                          The scan shift check on the ECO'd netlists shifts all 17 chains, 3,613 flops in each
                               partition chain, and leaves the 392 spare flops out.
   R10                         The floorplan checker finds the pin order and pin sides correct on both levels. Band
                               congestion at global route: no overflow.
   S2, S3                      Flat timing of the layouts of commit 7ebf622: ``edge_clk`` within 5.5 ps of the edge
                               registers' mean arrival at SS, skew 31.0 ps across both levels.
   S4                          ``make check-scan-exit`` on the routed netlists of commit 7ebf622: every flop shifted to 1
                               leaves ``PLL_CFG`` at 0xFFFF and bypass at 1, and both resets together restore 0x5120
                               and 0 (20 of 20 checks). Either reset alone leaves the scan data and fails, as the
                               check's two self-test cases require.
   M1, M3                      Both Murphi models pass, and their fault variants fail as expected.
   F0, F1, F2                  Release 1.2: ``resize`` passes its 11 named cases on every port, ``two_to_one_full_rate``,
                               ``two_to_one_keep_slot_0`` and ``split_shrink`` among them, at gate level too, and fails
                               on the RTL of releases 1.1 and 1.0 (``make eco12-resize-older``). The pipeline model
                               drops a word with the rule of 1.0 and 1.1 and with the read rule alone, and passes with
                               both parts of the fix.
   F3                          Stated as two conditions on a shrink's ramp in specification section 12.1. The pipeline
                               model hangs in phase 9 with ramp steps shorter than a round of its calendar and passes
                               with longer ones (variants ``pipeline_shrink_keeps_slot_0`` and
                               ``pipeline_slot_0_slow_ramp``).
   R1, R2                      Stated in specification section 12.1; not tested.
   R3                          ``resize`` passes with the model of release 1.2's bench.
   R4                          ``core_reset`` passes with the core reset in phases 7, 8 and 9 of a shrink, then a
                               shrink that finishes; the four-state reset of the 1.2 RTL leaves no control output
                               unknown.
   R5                          Partition setup at SS +13.9 ps in release 1.2's record run (release 1.1: +17.7 ps).
   G1                          ``check-free-list-equiv`` proves the grade's free list equal to release 1.2's, and its
                               broken copy fails; the grade's bench passes on the grade's RTL.
   G2 to G12                   The grade's bench passes every run on release 1.2's RTL at 1.0 ns and 0.888 ns and on
                               the grade's RTL at 0.888 ns, its self-test's 22 cases fail as they must, and the
                               grade's record runs on a clean clone of commit 6601333 gave SIGNOFF PASS at both
                               levels, with every run, gate-level run and power workload at 0.888 ns (run record
                               *The 1.125 GHz grade*, sections 6 and 8).
   ==========================  ==========================================================================================
