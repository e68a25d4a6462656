.. ======================================================================
.. shift_crossing.rst: run record of core_clk and apb_clk in shift
.. ======================================================================

===========================================
Paths between core_clk and apb_clk in shift
===========================================

1 Cause
=======

Both top-level constraint files declared the bounds and the hold false
paths between ``core_clk`` and ``apb_clk`` outside any mode, with the reason
that the two clocks are asynchronous. That is true in ``func``. In ``shift``
``core_clk`` is ``ref_clk`` through the PLL's bypass, and the tester drives
``ref_clk`` and ``apb_clk`` together at 10 ns (integration notes, section
6.2), so the clocks are related there. The top's chain runs through its
``core_clk`` flops first and its ``apb_clk`` flops last, so one step of it
launches on ``core_clk`` and captures on ``apb_clk`` in every shift cycle,
and no timer checked that step's hold.

The exceptions now stand in ``func`` alone (the bounds also in the flow's
mode, which has ``func``'s clocks), so every path between the two clocks is
timed in ``shift`` for setup and hold. Flat timing names the step and gives
its slack in its summary (``chain_step``), and the targets check fails a
``shift`` summary whose step is untimed, missing or below 0.

2 Before
========

Flat timing of the routed layouts with the earlier constraints, in
``shift``, with the step's report added (``scripts/flat_timing.tcl`` of the
change, the constraints of commit a0eee85). Release 1.2's layouts were
built from nothing at commit a0eee85 with the first form of the change,
which leaves the flow's mode as it was, and the grade's on a clean clone
of commit a0eee85. The step is timed for setup only, against the bound of
10 ns that ignores clock latency, and no hold check reaches it:

.. code-block:: text

   release 1.2, shift, FF
   chain_step  setup 9927.2 hold untimed u_free3.free_map[107]$_DFF_P_ u_bridge.held_wdata[18]$_DFFE_PP_
   10000.0 10000.0   max_delay
   report_checks -path_delay min: no constrained path (untimed)

   grade, shift, SS and FF
   chain_step  setup 9830.1 hold untimed u_free3.free_map[84]$_DFF_P_ u_bridge.held_wdata[23]$_DFFE_PP_
   chain_step  setup 9922.4 hold untimed u_free3.free_map[84]$_DFF_P_ u_bridge.held_wdata[23]$_DFFE_PP_

The worst hold slack of the whole design in ``shift`` was +18.4 / +10.8 ps
(1.2, SS / FF) and +18.2 / +10.4 ps (grade), the figures of the earlier
records, on paths inside the partitions.

3 After, on the same layouts
============================

With the exceptions limited to ``func``, the step met hold on both
layouts, but 55 other endpoints, on paths from ``apb_clk`` into
``core_clk``, missed. The core tree reaches the top's registers at the
partitions' insertion (about 490 ps at SS and 340 ps at FF from the PLL),
and ``apb_clk``'s own tree at about 75 ps and 52 ps, so a path launched on
``apb_clk`` arrives before the ``core_clk`` register's hold window closes.
The flow's mode had kept the hold false paths, so the layout had never
padded these paths.

.. table:: Flat timing in ``shift`` on the layouts of section 2

   ==============  ======  ===========  ===========  ===============================================
   Layout          Corner  Step hold    Hold WNS     Worst endpoint
   ==============  ======  ===========  ===========  ===============================================
   release 1.2     SS      +448.8       -342.2       ``u_bridge.cfg_wdata[15]`` D
   release 1.2     FF      +272.9       -253.0       ``u_bridge.u_req_sync.sync_meta`` D
   grade           SS      +458.3       -361.9       ``u_bridge.cfg_addr[2]`` D
   grade           FF      +280.0       -256.1       ``u_clkrst.u_core_sync.sync_meta`` RESETN
   ==============  ======  ===========  ===========  ===============================================

Slack is in ps. The sign-off command's ``slack`` check on release 1.2's top
(``--only slack``) gave the same picture at every corner:

.. code-block:: text

   fail hold/shift/SS: -0.34817 ns (at least 0), u_bridge.req_toggle$_SDFFE_PP0P_/QN to
        u_bridge.u_req_sync.sync_meta$_DFF_P_/D; 53 of 9146 endpoints miss, by 17 ns in all
   fail hold/shift/FF: -0.25933 ns (at least 0), ...; 53 of 9146 endpoints miss, by 12.61 ns in all
   fail removal/shift/SS: -0.32154 ns (at least 0), u_apb.soft_reset$_SDFFE_PP0P_/QN to
        u_clkrst.u_core_sync.sync_meta$_DFF_PN0_/RESETN; 2 of 2 endpoints miss

The 53 hold endpoints are the bridge's ``cfg_wdata`` (32), ``cfg_addr``
(10), ``cfg_req`` (8), ``cfg_write`` and ``reg_req``, and the request
synchronizer's first stage; the two removal endpoints are the core reset
synchronizer's clears, reached from ``CORE_SOFT_RESET``. Release 1.1's top
gave the same figures within 0.1 ps.

4 Release 1.2
=============

Release 1.2 may change only metal, with release 1.1's spare cells, and its
locked goals allow 12 rerouted nets and keep the clock tree. About 300 ps
on each of 53 paths, or a delay of that size at the root of ``apb_clk``, is
far beyond that, so the misses stand in ``signoff/pending`` with their
figures, for release 1.1 as well, and neither configuration is signed off
in ``shift``.

5 The grade
===========

5.1 A new run with hold timed in the flow's mode
------------------------------------------------

The grade's constraints now keep only the bounds in the flow's mode and
time hold between the clocks there, whose edges the flow aligns at time 0
as the tester does, so the flow's hold repair saw the paths. It padded
them with 3,352 hold buffers in all at the clock tree stage. At the final
stage (flow's report) setup held by +2.0 ps at SS and hold by +15.7 ps at
FF, and flat timing gave:

.. table:: Flat timing of the padded run

   ==========  ======  ======  =======================================================
   Mode        Corner  Slack   Worst path
   ==========  ======  ======  =======================================================
   ``func``    SS      +2.0    ``u_bridge.held_addr[8]`` to ``cfg_addr[8]``, setup
   ``shift``   FF      -7.9    ``u_bridge.held_wdata[11]`` to ``cfg_wdata[11]``, hold
   ==========  ======  ======  =======================================================

The padding has to cover about 290 ps of skew at FF, which the hold
buffers' delay turns into about 800 ps at SS, while the same paths must
reach their registers within the bound of 888 ps in ``func``. The window
between the two was a few ps wide, so the run was not taken further.

5.2 The APB tree balanced to the core tree
------------------------------------------

The grade's clock tree stage now delays ``apb_clk``'s root
(``flow/duvetyn_es/apb_tree.tcl``, run before timing repair by
``flow/duvetyn_es/cts_repair_1125.tcl``): buffers of the core tree's SLVT
flavour go in behind the port until the mean arrival of the top's
``apb_clk`` flops reaches that of its ``core_clk`` flops. The paths between
the clocks then behave as paths within one clock at every corner, and the
flow's hold repair takes care of what is left.

.. code-block:: text

   [INFO FLW-0321] apb_clk flops' mean 105.0 ps, core_clk flops' mean 512.4 ps
   [INFO FLW-0324] 29 buffers at apb_clk's root: apb_clk flops' mean 509.4 ps, core_clk flops' mean 512.4 ps

.. table:: Flat timing of the grade with the APB tree balanced

   ==========  ======  =======  =======  ==========  ==========  ===========
   Mode        Corner  Setup    Hold     Step setup  Step hold   Skew
   ==========  ======  =======  =======  ==========  ==========  ===========
   ``func``    SS      +31.2    +18.2    \-          \-          30.9
   ``func``    FF      +236.2   +10.4    \-          \-          28.9
   ``shift``   SS      +575.7   +18.2    +9,618.8    +142.2      30.9
   ``shift``   FF      +735.1   +10.4    +9,784.8    +62.7       28.9
   ==========  ======  =======  =======  ==========  ==========  ===========

At FF the step's capture comes at 318.5 ps and its launch at 297.3 ps, and
three hold buffers that the flow placed give the path its +62.7 ps. The
sign-off command's ``slack`` and ``electrical`` checks on this top
(``--only``) passed, 45 of 45 and 13 of 13 items, with setup +54.6 ps and
hold +16.7 ps over every mode and corner.
