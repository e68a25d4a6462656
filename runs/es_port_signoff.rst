.. ======================================================================
.. es_port_signoff.rst: first full sign-off runs of es_port
.. ======================================================================

==============================
es_port first full sign-off
==============================

1 Runs
======

Three whole runs were made with ``signoff run`` on the routed partition,
each from the final DEF, the GDS and the synthesized netlist that the flow
had just built from the RTL of its day. The following table lists them.

.. table:: Sign-off runs

   =====  ===========  =====================================================
   Run    Cells        Layout and configuration
   =====  ===========  =====================================================
   1      23,966       first layout, stopped after 35 minutes in ``rtl``
                       because the RTL changed under it
   2      29,238       register arrays gated per group of eight entries
   3      29,238       memory clock branches moved (see the routing record),
                       configuration with the PLL's views named
   =====  ===========  =====================================================

2 Findings and fixes
====================

The first run failed ``electrical`` on one port.

::

   FAIL  electrical   12 of 13 items passed, 172 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The stitching had replaced each scan output's tie by the last flop of its
chain, and ``scan_out[0]`` had a buffer only because a repair had put one
there. Every scan output now has a buffer of its own at its pin, and runs 2
and 3 passed all 13 items.

Runs 1 and 2 failed ``structure`` on the unused top bits of the
configuration bus, and the bench (the top's, at ``dut.u_port0``) first
failed and then did not build, so ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power`` and ``ir`` did not pass. The configuration then
listed the unused bits and named the PLL's behavioural model for the
bench, but without its LEF and Liberty, which stopped every layout and
timing check of the next attempt at once.

::

   ERROR slack        0 of 1 items passed, 0 s
           error run: macro es_pll: there is no file (no lef given)

Run 3 was therefore made with a copy of the configuration in which the PLL
entry names ``views/es_pll.lef`` and its three Liberty views, as at the top.

3 Results
=========

The following table gives the figures of the three runs.

.. table:: Sign-off figures

   ===============================  ===========  ===========  ===========
   Figure                           Run 1        Run 2        Run 3
   ===============================  ===========  ===========  ===========
   Setup slack, func SS (ps)        +42.3        +51.2        +37.0
   Hold slack, func FF (ps)         +9.5         +10.3        +10.0
   Hold slack, func SS (ps)         +28.0        +19.2        +15.8
   Mean clock arrival, SS (ps)      --           214.6        214.4
   Clock skew (ps)                  --           16.5         16.0
   Port skew (ps)                   --           9.4          9.0
   Clock slew at TT (ps)            --           30.7         29.9
   Router and DRC violations        0            0            0
   Power at TT (mW)                 --           --           60.5
   Static drop (%)                  --           --           0.36
   Utilization                      54.1%        55.8%        55.8%
   Checks passed                    18           20           26
   ===============================  ===========  ===========  ===========

Every path through a memory rests on its typical view and is an estimate,
and so do power and drop, of which the memories take 55.1 mW. Hold at FF
leaves 10 ps, of which 5 ps are kept for flat timing across both levels.

Run 3 ended as follows.

::

   FAIL  mutants      1 of 2 items passed, 2329 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 2417 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for es_port: run once with --record, and commit it
   SIGNOFF FAIL es_port (not signed off): 26 passed; failed: mutants, record

4 Open
======

``mutants`` is a matter for the bench, whose survivors sit in the slot
maps, the channel state, the resize unit and the configuration registers.
``record`` wants a recorded run. The placement utilization of runs 2 and 3,
54.1%, lies outside the outline's band of 52 +/- 2%.
