.. ======================================================================
.. duvetyn_es_signoff.rst: first full sign-off runs of the top level
.. ======================================================================

=============================
duvetyn_es sign-off (6_final)
=============================

1 Runs
======

The top was signed off three times in full, each with ``signoff run
signoff/duvetyn_es.toml -j 8`` on the routed top of its time, and in between
with ``--only`` on the checks that had failed. The partition is timed by its
Liberty views, and drop and power count each partition with the 60.49 mW of
its own run. The first run's ``exceptions`` failure came from an edit of the
SDC while it ran, since the check reads the file again at the end, and did
not recur.

2 Causes and fixes
==================

A cell and a net of one name
----------------------------

The first run failed ``rtl``, ``structure``, ``crossings``, ``equiv``,
``power`` and ``ir`` before they checked anything, and ``parasitics`` on the
trunk and band tree. Each buffer of the designed tree drove a net of its own
name, which the netlist reader refuses and the parasitics reader takes for a
pin of the cell.

::

   ERROR: Cannot add cell `\clk_node_east' because a signal with the same name
   was already created
   fail SS: 23 of 25779 loaded nets have no or partial parasitics (unrouted or
   open?): clk_node_east, clk_node_east_east, clk_node_east_repeater1, ...

The buffers are now named ``NET_buffer``, as is the driver of the partitions'
``scan_en`` line.

A disabled arc that stopped the clock
-------------------------------------

Hold then failed at 5,300 ends in ``func`` at every corner, and every egress
output by exactly its 8 ps of uncertainty. The timer gave the whole core tree
neither delay nor slew, from ``u_pll/clk_out`` to every flop. The SDC had
disabled the PLL's bypass arc outside ``shift``, so that ``ref_clk`` would not
reach the core registers. With the arc disabled, the clock defined on
``clk_out`` had nothing to take its slew from. The clock defined there already
stops ``ref_clk``, so the arc now stays.

::

   fail hold/func/SS: -0.018655 ns (at least 0), scan_in[10] to
   u_port5/scan_in[0]; 5372 of 9101 endpoints miss, by 42.98 ns in all
   2.98    0.00    0.00    0.00 ^ u_pll/clk_out (es_pll)
   7.62    0.00    0.00    0.00 ^ clk_trunk_buffer/Y (BUFx12f_ASAP7_75t_SL)

The top's chain across two clocks
---------------------------------

In ``shift``, ``scan_out[16]`` missed setup by 1.18 ns: the chain ended on a
flop of ``apb_clk`` and the port counted from ``core_clk``, which the
crossing's bound of 1 ns then covered. The chain now takes the core flops
first and the APB flops last, which is also the safe order for hold in shift,
and ``scan_out[16]`` counts from the mean arrival of ``apb_clk``.

Static drop
-----------

With the workload run at the sign-off periods and the PLL's 3 mW, the drop
failed on both core rails, worst in the middle of an outer partition. A
partition draws its current there in the analysis. Setting one layer at a
time to no resistance showed where the drop lay, on VSS of the placed top
with the partition straps described below.

.. table:: Drop on VSS with one layer made ideal

   ===============  ============
   Layer made free  VSS drop (%)
   ===============  ============
   none             2.23
   M9               1.54
   M8               0.75
   M7               1.68
   M6 (pins)        1.37
   ===============  ============

Two changes to the grid followed. Over each partition the M7 straps now come
in VDD and VSS pairs 0.4 um apart, counted from the partition's own corner
so that a pair straddles its middle, where the core's straps had stood up to
5.4 um off it. M8, which carries the current across between bump columns 50
um apart, runs at half the pitch, with straps of 1.4 um for the 1 um that
long M8 edges need. The M9 lattice and the bumps are unchanged. The power
sources are also given along each pad's strap, every 1.6 um over the 16 um
pad, rather than at its centre.

3 Results
=========

The following table gives the figures of each full run. The drop comes from
scratch runs ``--only power,ir`` on the second and third layouts, with the
workload at ``apb_period_ns=10`` and the PLL's 3 mW, because the full runs
took the bench's workload at 4 ns and stopped there.

.. table:: Sign-off before and after

   ===========================  ===============  ===================  ===================
   Figure                       First run        Second run           Third run
   ===========================  ===============  ===================  ===================
   Setup slack, worst (ps)      -1,181 (shift)   +61                  +116
   Hold slack, worst (ps)       -61.7            +4.8                 +9.8
   Nets without parasitics      23               0                    0
   DRC rules beyond stock       0                0                    0
   LVS                          pass             pass                 pass
   Drop VDD / VSS / VDDA (%)    not run          2.75 / 3.56 / --     1.24 / 1.84 / 0.50
   Checks passed                17               22                   22
   ===========================  ===============  ===================  ===================

The third run ended as follows.

::

   PASS  drc          3 of 3 items passed, 3092 s
   note: 309489 markers lie in 15 rules that stock blocks break too, and are not judged
   figures: ... cell_area_um2=3305 wire_length_um=2.6707e+05 setup_slack_ns=0.11599
   hold_slack_ns=0.009806 timed_endpoints=20518
   SIGNOFF FAIL duvetyn_es (not signed off): 22 passed; failed: gatesim, structure,
   crossings, power, ir, levels, record; open: mutants

4 Open
======

None of the checks that still fail is the layout's. ``power`` and ``ir``
need the workload at the sign-off period of ``apb_clk`` in the configuration's
``[power]`` table, with the bump points that ``bumps.tcl`` prints. ``gatesim``
fails on the partition's assertion at ``es_resize.sv:337``
(``grant_only_when_asked``) from random starts, on both netlists.
``structure`` wants the unread ``apb_paddr[1:0]`` listed, ``crossings`` the
219 crossings of the bridge and the resets listed by scheme, ``levels`` a
passing run of the partition, and ``record`` a row in the sign-off table.
The mutant score stands open in the pending list.

DRC ran on 341 of the die's 1,704 windows, as the command draws them. Drop
and power count each partition with its own run's power and the PLL with
3 mW, so they are estimates. Flat timing across both levels was not run for
this record.
