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
section 3. Every finding was fixed in the specification unless a reason is
given. The last column names the bench run (``+test=...``) or the flow run that
covers it, and section 4 gives the outcome of each.

2 First review
==============

The following table lists the findings of the first review.

.. table:: First review

   ====  ==================================================  ========  ===============================================  ======================================
   No.   Failing case                                        Severity  Fix or reason                                    Test or run
   ====  ==================================================  ========  ===============================================  ======================================
   R1    A switch armed for port 1 swaps port 0's maps in    high      ``map_arm`` level and ``map_ready`` per           ``switchover``
         the middle of its shrink ramp, and a word falls               partition, ``irq``, arms released together only
         into an unassigned slot.                                      when every armed partition is ready.
   R2    A shrink of a closed channel unlinks a segment      high      Per-channel state in flops cleared by reset,      ``refusals``
         that another channel now owns.                                explicit open and close, refusal with an error
                                                                       bit and interrupt.
   R3    An APB reset alone returns the PLL setting to its   high      Core reset held while unlocked and on loss of     ``resets``
         default under a running core.                                 lock; PLL registers reset only with both domains
                                                                       in reset and written only in core reset.
   R4    A context write in an unassigned slot just before   high      W3 and G3 bypass on the address of the previous   ``adjacent``, pipeline model
         the channel's slot is lost.                                   cycle's context write, whatever its source.
   R5    A pool of 160 or 192 segments does not fit the      medium    Pool size set by cells and memories together,     trial synthesis (specification
         partition's two memory columns.                               new value only with a floorplan drawn for it.     section 9)
   R6    A two-segment channel with four words of fill can   high      Closed rate loop brings the fill to the centre     ``adjacent``, both Murphi models
         never free a segment.                                         of the smaller ring before the unlink.
   R7    The switch reaches the lookup one or two slots      high      ``mf_start`` retimed beside the words; armed      ``switchover``
         late.                                                         partitions swap at W2 and G2 with slot 0.
   R8    An open-loop ramp overflows a grown ring.           high      Closed rate loop, count arrays in flops, drop     ``adjacent``
                                                                       and count of a word that would overwrite.
   R9    A window across a resize cannot carry one word      high      The measured window has all slots carrying data;  ``workload``
         per cycle.                                                    resizes run in the same run outside it.
   R10   If a port's pins were not contiguous, about 1,060   medium    No change: the frozen order lists ports, each     pin-order check, band congestion at
         wires would cross the band.                                   contiguous; two spare grant cycles remain.        global route
   ====  ==================================================  ========  ===============================================  ======================================

3 Second review
===============

The following table lists the cases of the second reading.

.. table:: Second review

   ====  ==================================================  ========  ===============================================  ======================================
   No.   Failing case                                        Severity  Fix or reason                                    Test or run
   ====  ==================================================  ========  ===============================================  ======================================
   S1    A shrink at full load cannot drain the ring after   high      The loop aims at the smaller ring's centre        ``adjacent``
         the switch, so the segment is never returned.                 during the ramp, and ready waits for the fill.
   S2    The switch core has no clock aligned with the       high      ``edge_clk`` output on the south edge, taken      flat timing of ``edge_clk`` against
         edge registers, so its phase is unknown.                      from the tree at the edge registers' arrival.     the edge registers (layout)
   S3    Top flops balanced to the partitions' ``clk`` pins  high      The top balances its registers to the arrival     flat timing and skew (layout)
         are 250 ps ahead of the partitions' flops.                    at the partitions' flops.
   S4    A core reset after scan leaves scan data in the     medium    Both resets must be asserted together after       scan exit simulation (layout)
         PLL registers.                                                ``test_mode`` falls.
   ====  ==================================================  ========  ===============================================  ======================================

4 Outcome
=========

The outcome of each test and run is recorded with the runs that made it, in
the run records and the README.
