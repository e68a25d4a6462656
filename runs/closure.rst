.. ======================================================================
.. closure.rst: closure of the top's sign-off and the budgets
.. ======================================================================

===================================
Closure: top sign-off and budgets
===================================

1 Runs
======

This pass closed what the second pass left open: the top's mutant score, the
top's share of two partition budgets, stage decisions by file date, and the
length of the landing checks. The following table lists the runs that decided
something, in order.

.. table:: Runs

   ====  ===========================================  ==============================================================
   Run   What ran                                     Outcome
   ====  ===========================================  ==============================================================
   A     Mutant checks of both levels with the        Top 26 of 30 (was 23), control 18 of 20; partition 29 of 30
         bench's new runs (commit 76dc12a's bench)    (was 27), control 19 of 20. Coverage 99.6% and 98.8%.
   B     Top flow with the partition budgets in its   Control outputs 675.1 to 491.7 ps against 625; scan inputs
         repairs, on the layouts of commit 7ebf622    673.9 to 584.3 ps against 670; top setup at sign-off +41.4 to
                                                      +73.9 ps, hold +17.3 to +17.0 ps (slack, clocks and
                                                      electrical checks only).
   C     Both levels from an empty ``build/`` with    Every stage built once in 4.5 minutes, then ``make handoff``
         content stamps, commit 98a2f3c               (32 files, manifest written) and ``make check-own`` (all
                                                      passed). ``make -n`` afterwards lists no stage.
   D     Both levels from an empty ``build/``,        All own checks passed, flat setup +7.1 ps (SS), hold +18.4 ps
         commit d774c6c (budgets and early scan       (SS) and +10.8 ps (FF); every budget held on both sides, the
         budget of 10 ps), then sign-off of both      table of specification section 8. Partition SIGNOFF PASS
                                                      (setup +17.0 ps, hold +10.5 ps); top OPEN on mutants alone
                                                      with the earlier bench (setup +25.4 ps, hold +16.9 ps).
   E     Gate simulation of both levels on run D's    Both pass (16 and 18 items).
         netlists with run A's bench
   F     The release run, commit 7e2a2b9              Both levels SIGNOFF PASS in ``make signoff
                                                      RECORD=1``, own checks all passed; run record *Release 1.0*.
   ====  ===========================================  ==============================================================

2 Causes and fixes
==================

Top mutants
-----------

Seven mutants of the top's draw survived. Two of them were left to the switch
core's rules: a standby look-up in the switching cycle of a slot other than
0, and the core release one cycle early as the APB status sees it. The
interface now states what a multiframe start on any slot, or in a cycle with
no word, does, and when ``CORE_IN_RESET`` falls after the core's release in
``apb_clk`` edges, and the bench checks both (``switch``, ``workload`` and the
new ``core_release`` run). A third, a standby-map gate clocked half a cycle
early, shows only for a standby write that meets a switch's copy. The
interface now gives the edge at which a port-register write takes effect and
the edge of the copy, and the ``registers`` run places such writes on every
port, in both maps and every eighth of each table. The four left are
described in the verification plan, section 7, with what was tried. The
design was not changed for any of them.

::

   OPEN  mutants      1 of 2 items passed, 1091 s
         fail all: 76.667 % (at least 85), 23 of 30 caught           (before)
   PASS  mutants      2 of 2 items passed                            (run A)

Budgets on the final layouts
----------------------------

The top's flow timed each partition by its real view, whose outputs come 27
to 61 ps inside their budgets, so repair stopped on the long wires from the
outer partitions to the centre column once their slack was positive. Port 7's
``cfg_rdata`` ran 350 um through six weak buffers, two segments on M2. The
flow now gives every partition pin its late budget as well, counted from the
partition's clock pin and its insertion delay, with 40 ps for the partition's
own pin wire (``flow/duvetyn_es/port_budgets.tcl``). The stronger scan drivers
that followed left the partition's first cells 1.1 ps short of the early
budget of 5 ps at FF, so the second revision raised it to 10 ps, which the top
meets with 6 ps to spare. Specification section 8 gives the table of both
sides' slack against every budget.

::

   boundary_control_outputs  late 675.1 of 625 fails by 50.1 (u_port7/cfg_rdata[5])     (before)
   boundary_control_outputs  late 531.5 of 625 holds by 93.5 (u_port0/cfg_err)           (run D)
   boundary_scan_inputs      late 673.9 of 670 fails by 3.9 (u_port4/scan_in[0])        (before)
   boundary_scan_inputs      late 572.1 of 670 holds by 97.9 (u_port0/scan_in[1])        (run D)

Rebuilds by content
-------------------

Make decided stages by file dates, so a fresh checkout beside a restored
``build/`` rebuilt everything. Every stage now depends on a content stamp of
its inputs, settings and tool versions (run record *Rebuilds decided by
content*, which shows a fresh checkout and a ``touch`` of every file rebuild
nothing, and a changed comment rebuild its stage and those after it).

Landing checks
--------------

The landing run took 1,417 s, 1,094 of them in the top's mutant check. That
check now runs beside the others at 10 threads, with 4 for the rest.
A rehearsal of the landing run (``.ci/run`` on a clean clone of commit
3721c3f, with an empty ``HOME`` and ``CI=true``) passed 14 of 14 checks in 930
s, with the top's release run going on the machine at 3 threads. The top's
function checks took 922 s of it.

::

   port-early                   pass   157 s
   top-early                    pass    78 s
   top-function                 pass   922 s
   checks: 14 passed, 0 failed

Other findings
--------------

- The PLL's 3 mW was counted twice in the top's power: its Liberty view
  carries it as leakage on ``VDDA``, and the sign-off configuration added it
  again. It is now counted once (496.98 mW in run D against 498.98 mW).
- The ``ref_clk`` area pin lay under an M8 VDD strap and an M9 VSS strap, so
  no via stack from the chip's reference bump could reach it. It now stands in
  a gap of the M8 straps and clear of the M7 and M9 straps, at (361.36,
  206.25).
- The channels between partitions are 9.504 um as placed, against the plan's
  9.46 um (specification section 7).

3 Before and after
==================

The following table compares the recorded run of the second pass (commit
7ebf622) with the release run (commit 7e2a2b9), both ``make signoff
RECORD=1`` on a clean clone.

.. table:: Before and after

   =======================================  ===========================  ===========================
   Figure                                   7ebf622                      7e2a2b9
   =======================================  ===========================  ===========================
   Partition verdict                        SIGNOFF PASS                 SIGNOFF PASS
   Top verdict                              SIGNOFF OPEN (mutants)       SIGNOFF PASS
   Mutants, top, all / control              23 of 30 / 18 of 20          26 of 30 / 18 of 20
   Mutants, partition, all / control        27 of 30 / 19 of 20          29 of 30 / 19 of 20
   Partition setup SS / hold FF             +32.0 / +7.7 ps              +17.0 / +10.5 ps
   Top setup SS / hold FF                   +41.4 / +17.3 ps             +25.4 / +16.9 ps
   Flat setup SS / hold FF                  +30.0 / +7.7 ps              +7.1 / +10.8 ps
   Top side, control outputs (625 ps)       675.1 ps                     531.5 ps
   Top side, scan inputs, func (670 ps)     673.9 ps                     572.1 ps
   Top power, workload                      498.98 mW                    497.5 mW
   Top drop VDD / VSS / VDDA                1.24 / 1.53 / 0.30%          1.24 / 1.62 / 0.15%
   Landing checks                           1,417 s                      930 s
   =======================================  ===========================  ===========================

The partition's setup slack fell by 15 ps when its layout was rebuilt for the
new early scan budget, and the top's by 16 ps on a free-list path of its own
(``u_free5.start`` to ``chosen_q``); both remain positive at sign-off, and
flat setup across both levels is +7.1 ps on a top path of the same kind.

4 Not checked
=============

- A ramp's step lengths are checked to a common bracket of 28 cycles: the
  specification gives no exact start cycle of a ramp, and the rate loop's
  accumulator is not visible at the pins.
- The standby write that meets a switch's copy is checked where the write
  takes effect at the earliest edge that the interface allows; the edge one
  later, which silicon may show, is not placed.
- Four mutants of the top's draw survive (verification plan, section 7).
- The run times of the landing checks were taken with other runs on the
  machine.
