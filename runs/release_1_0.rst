.. ======================================================================
.. release_1_0.rst: sign-off and release runs of release 1.0
.. ======================================================================

===========
Release 1.0
===========

1 Release commit
================

Release 1.0 is commit 7e2a2b9, tagged ``v1.0``. It was built from nothing in
a clean clone with the lock beside it, and judged there by ``make signoff
RECORD=1`` (05:11 to 06:48 UTC, 97 minutes at 8 threads) and by ``signoff run
--release`` of each level: the partition's at 3 threads, started once its own
sign-off had begun, and the top's at 12 threads on the same build, after the
record run (08:04 to 08:42 UTC the next day, 38 minutes). ``make handoff`` ran
in the same clone once the top's sign-off had ended. Its manifest marks the commit as differing from the
working tree, because the record run had renewed ``runs/signoff.csv`` there.
The following table gives the verdicts.

.. table:: Verdicts of the release runs

   ==============================  ==============  ===================================================
   Run                             Level           Verdict
   ==============================  ==============  ===================================================
   ``make signoff RECORD=1``       ``es_port``     SIGNOFF PASS, 28 passed, 6 not applicable
   ``make signoff RECORD=1``       ``duvetyn_es``  SIGNOFF PASS, 30 passed, 4 not applicable
   ``make signoff RECORD=1``       own checks      all passed (``check-own``)
   ``signoff run --release``       ``es_port``     SIGNOFF PASS, 29 passed, 5 not applicable
   ``signoff run --release``       ``duvetyn_es``  SIGNOFF PASS, 31 passed, 3 not applicable
   ``make handoff``                both            passed, 32 files and ``MANIFEST.txt``
   ==============================  ==============  ===================================================

The checks left not applicable are the same at both levels and in every run:
``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna rules),
``faults`` (no project fault is listed) and, at the partition, ``rebuilt`` and
``levels`` (nothing of the kind at that level). ``record`` is not applicable
in a run that writes the record, and passed in both release runs.

A first release run of the top, started at 3 threads beside the record run,
was stopped unfinished when the session that ran it closed, with 26 checks
passed and ``drc`` and ``mutants`` still running. It gave no verdict and is
not counted. The top's release run was then made again in full, in the same
clone and on the same build (``signoff run signoff/duvetyn_es.toml --release
-j 12``). Its verdict lines follow; the notes under each check are left out
except those of ``mutants``, ``drc`` and ``ir``.

::

   signoff 1.6d: duvetyn_es (block, asap7); logs in build/release/duvetyn_es
   PASS  slack        42 of 42 items passed, 78 s
   PASS  gatesim      18 of 18 items passed, 330 s
   PASS  ir           3 of 3 items passed, 512 s
           note: static, with ideal supplies: VDD at the 680 points of power.sources; VDDA at
           the 20 points of power.sources; VSS at the 550 points of power.sources
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 1633 s
           note: survivor 7 (all): ... in the logic of u_switch.release_count
           note: survivor 22 (all): ... in the logic of u_port4.u_chan.primed
           note: survivor 27 (all): ... in the logic of u_free7.ahead_map
           note: survivor 28 (all): u_port3.u_rd_path.data_read_enable[0] stuck at 1
           note: survivor 94 (control): ... in the logic of u_port5.u_chan.primed
           note: survivor 98 (control): ... in the logic of u_port5.u_chan.primed
   PASS  drc          3 of 3 items passed, 2288 s
           note: the deck ran on 346 of the die's 1728 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=497.49 ... setup_slack_ns=0.025361 hold_slack_ns=0.016945
   SIGNOFF PASS duvetyn_es: 31 passed; not applicable: frozen, antenna, faults

Its figures equal the record run's, and its mutant survivors are the same
four of the 30 and two of the 20 control mutants. ``drc`` judges a draw of
346 of the top's 1,728 windows, in this run as in the record run, and the
other windows were run in neither.

2 Figures
=========

The following table gives the main figures of ``make signoff RECORD=1``, which
``runs/signoff.csv`` records. Slack is the worst of its mode and corner over
the whole level, as the sign-off command times it.

.. table:: Sign-off figures of release 1.0

   ===================================  ===========================  ===============================
   Figure                               ``es_port``                  ``duvetyn_es``
   ===================================  ===========================  ===============================
   Setup slack, func SS                 +17.0 ps                     +25.4 ps
   Hold slack, func SS                  +18.7 ps                     +47.2 ps
   Hold slack, func FF                  +10.5 ps                     +16.9 ps
   Hold slack, shift SS / FF            +18.7 / +10.5 ps             +47.2 / +16.9 ps
   Die area (goal)                      16,325 um2 (16,500)          172,455 um2 (174,000)
   Utilization                          52.7%                        92.6% (macros included)
   Cells after synthesis                29,276                       18,216
   DRC, LVS, router markers             0                            0
   Static drop, worst rail (limit)      0.41% VSS (0.5%)             1.62% VSS, 1.24% VDD,
                                                                     0.15% VDDA (2.0%)
   Power of the workload, TT            60.68 mW                     497.5 mW
   Mutants, all / control               29 of 30 / 19 of 20          26 of 30 / 18 of 20
   Lines / branches covered             99.3% / 98.3%                99.6% / 98.8%
   Words per 1,000 cycles               1000                         1000
   ===================================  ===========================  ===============================

The project's own checks of the same run gave the figures in the following
table.

.. table:: Own checks of release 1.0

   ===================================  ========================================================
   Check                                Result
   ===================================  ========================================================
   Scan shift                           17 of 17 chains, 61,478 scan flops
   Scan exit                            20 of 20 checks
   Four-state reset                     passed
   Flat setup, func SS                  +7.1 ps
   Flat hold, func SS / FF              +18.4 / +10.8 ps (the same in shift)
   Insertion delay, SS                  493.1 ps (limit 600)
   Skew over both levels, SS / FF       22.0 / 28.5 ps (limit 100)
   ``edge_clk`` against the edge        +0.7 ps at SS, -2.2 ps at FF
   registers' mean
   SLVT share                           7.0% of 297,988 cells (limit 32%)
   Port budgets                         every budget held on both sides (specification,
                                        section 8)
   Partition views against layout       -0.8, -0.4 and +0.3 ps at SS, TT and FF (tolerance 5 ps)
   Targets                              31 of 31
   ===================================  ========================================================

3 After the release
===================

Commit 3721c3f, after the release commit, changed the testbench alone. It
places the standby writes that meet a switch's copy from the interface's
edges instead of a search, and prints the workload's per-port figures that
the run record *Throughput run record* quotes. Its mutant checks at both
levels gave the release's scores (26 of 30 and 29 of 30), and the landing
checks passed on it (a rehearsal of the landing run on a clean clone passed 14 of 14 checks in 930 s).

Commit 5aaf3d3 added a self-test of the script that prints the integration
notes' pin tables (*Own checks*, section 8.3) to the landing checks, and the
commits after it record the top's release run. A rehearsal of the landing
run (``.ci/run`` on a clean clone of commit 89ad369, with an empty ``HOME`` and
``CI=true``) passed 15 of 15 checks in 896 s, 890 of them in the top's
function checks, which run beside the others.

4 Not checked
=============

- The memories have only a typical timing view, so every path through a
  memory and the drop and power that rest on it are estimates.
- The flow's own LVS step is not used, since the sign-off command traces the
  GDS to the cells' pins. ASAP7 has no LVS deck, so no device was extracted.
- The hand-off's top-level Liberty has arcs only for the APB ports, the
  resets, ``scan_en`` against ``apb_clk``, ``scan_out[16]`` and the
  ``ref_clk`` bypass.
- A ramp's step lengths are checked to a common bracket of 28 cycles, because
  the specification gives no exact start cycle of a ramp.
