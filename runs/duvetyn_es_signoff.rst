.. ======================================================================
.. duvetyn_es_signoff.rst: first whole sign-off run of the top
.. ======================================================================

================================
duvetyn_es first whole sign-off
================================

1 Run
=====

``signoff run signoff/duvetyn_es.toml`` ran once to its verdict on the routed
top of commit 369f8c5 with the partition's routed views, and ended in SIGNOFF
FAIL. The report lines below are taken from its ``report.json``. A second run
on a later layout was under way when this record was written, and its result
is not in this record.

2 Findings
==========

The netlist checks stopped on a name of the designed clock tree. The trunk's
branch nets and buffers share names, which the sign-off command's netlist
reader refuses, so ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``
and ``ir`` did not run, and ``parasitics`` found the same 23 nets without
parasitics.

::

   ERROR: Cannot add cell `\clk_node_east' because a signal wi...
   SS: 23 of 25779 loaded nets have no or partial parasitics: clk_node_east, clk_node_east_east, ...

Hold failed at the switch-core edge and on the partitions' scan inputs. The
edge budgets count from the mean clock arrival at the port registers, which
the tree puts about 400 ps after the root, so the first layout's port paths
lacked hold delay at every corner.

::

   hold/func/SS: -0.016171 ns, scan_in[10] to u_port5/scan_in[0]; 5301 of 8957 endpoints miss
   output_hold/func/SS: -0.008 ns, u_edge0.egr_data[0] to egr0_data[0]; 1048 of 1083 endpoints miss
   setup_slack_shift_SS_ns = -1.181

Three of the 13 exceptions had no written reason. ``gatesim`` failed from the
random starts on an assertion of ``es_resize`` that fired before reset had
acted; the assertions have since been guarded by the reset (commit ba5d25d).
``levels`` failed because the partition's own run was older than a change to
the free list, and ``mutants`` was at 60%.

3 Figures
=========

The following table gives the run's main figures.

.. table:: First whole sign-off run of the top

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   Setup slack, func SS            +200.0 ps
   Hold slack, func SS / FF        -16.2 / -61.7 ps
   Setup slack, shift SS           -1,181 ps
   Clock latency                   409 ps
   Clock skew                      24.4 ps
   Port skew                       9.7 ps
   Top cells (synthesis)           13,999
   All levels' cells               247,812
   ==============================  ==============

4 Not checked
=============

Power and IR drop of the top did not run, because the netlist reader stopped
first. DRC and LVS were not among the failing checks; their items were not
copied before the folder was emptied by the next run. The cause of the shift
mode's setup miss was not diagnosed in this run. Flat timing across both
levels was run separately by ``scripts/flat_timing.tcl``.
