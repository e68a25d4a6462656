.. ======================================================================
.. es_port_signoff.rst: first full sign-off runs of es_port
.. ======================================================================

==============================
es_port first full sign-off
==============================

1 Runs
======

Two whole runs were made with ``signoff run signoff/es_port.toml`` on the
routed partition, each from the final DEF, the GDS and the synthesized
netlist that the flow had just built from the RTL of its day. The first
was stopped after 35 minutes in ``rtl``, because the RTL had changed under
it, and the second ran to its verdict in 14 minutes. The first
layout held 23,966 synthesized cells, the second 29,238, after the register
arrays took one clock gate per group of eight entries.

2 Findings and fixes
====================

The first run failed ``electrical`` on one port.

::

   FAIL  electrical   12 of 13 items passed, 172 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The stitching had replaced each scan output's tie by the last flop of its
chain, and ``scan_out[0]`` had a buffer only because a repair had put one
there. Every scan output now has a buffer of its own at its pin, and the
second run passed all 13 items.

Both runs failed ``structure`` on the configuration bus.

::

   fail constant_output: 7 constant outputs not listed under [[allow]] what = "constant_output": cfg_rdata[25], ...
   fail unread_input: 15 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[18], ...

No register of a port is wider than 25 bits on read (``CHAN_STATUS``) or 18
bits on write (``RAMP_STEP``), so the top bits of the 32-bit bus are tied
and unread in the RTL. This is a matter for the RTL or for an ``[[allow]]``
entry with that reason, not for the layout.

The bench is the top's testbench (``dut.u_port0``). In the first run it
built and failed (``core still in reset after 400 STATUS reads``), and in the
second it did not build (``Package/class for ':: reference' not found:
'es_pll_control'``). ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``power`` and ``ir`` therefore failed or stopped in both runs. ``record``
has no row yet in ``runs/signoff.csv``.

3 Results
=========

The following table gives the figures of both runs.

.. table:: Sign-off figures

   ===============================  ===========  ===========
   Figure                           First run    Second run
   ===============================  ===========  ===========
   Synthesized cells                23,966       29,238
   Setup slack, func SS (ps)        +42.3        +51.2
   Hold slack, func FF (ps)         +9.5         +10.3
   Hold slack, func SS (ps)         +28.0        +19.2
   Mean clock arrival, SS (ps)      --           214.6
   Clock skew (ps)                  --           16.5
   Port skew (ps)                   --           9.4
   Clock slew at TT (ps)            --           30.7
   Router and DRC violations        0            0
   Utilization                      54.1%        55.8%
   Checks passed                    18           20
   ===============================  ===========  ===========

Every path through a memory rests on its typical view and is an estimate.
Hold at FF leaves 10 ps, of which 5 ps are kept for flat timing across
both levels.

4 Third layout
==============

The branch buffers of the memory clocks were then moved 3 um off the tree
buffer that feeds them (see the routing record), and the layout was built
again from the same netlist. Another whole run had to wait for the top's,
so ``signoff run signoff/es_port.toml --only slack,electrical,clocks`` was
run on it.

::

   PASS  electrical   13 of 13 items passed, 341 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  clocks       10 of 10 items passed, 846 s
   figures: period_ns=1 setup_slack_ns=0.037034 hold_slack_ns=0.010009

5 Not checked
=============

Power and static drop were not computed by sign-off, since the workload
did not run. The flow's own analysis with the timer's default activity
gave 0.56% at SS on the second layout, against 0.5%, with the worst drop at
two memory clock branch buffers standing side by side with the tree buffer
that feeds them, and 0.42% at SS and 0.41% at TT on the third. The other
checks of the third layout (placement, routing, grid, drc, lvs, rtl,
equiv) were not run again. The placement utilization of the second and
third layouts, 54.1%, lies outside the outline's band of 52 +/- 2%.
