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

6 Record runs
=============

6.1 The grade
-------------

``make -j2 signoff-1125 RECORD=1`` ran on a clean clone of commit cd596e5
with an empty ``build/``, from 00:13 to 03:03 on 23 December. It built
every layout, release 1.2's included for the top's frozen comparison, and
renewed the grade's figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS es_port_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        45 of 45 items passed, 141 s
   SIGNOFF PASS duvetyn_es_1125: 31 passed; not applicable: antenna, faults, record
   flat_timing: mode shift, corner ss, ... hold 18.2 ps, ..., chain step setup 9618.8 hold 142.2
   flat_timing: mode shift, corner ff, ... hold 10.4 ps, ..., chain step setup 9784.8 hold 62.7
   check_targets: 90 passed, 0 failed
   check-own: all passed

The partition's figures equal its earlier record. The top's, against the
record of commit 6601333:

.. table:: The grade's top before and after

   ===========================  ================  ==================
   Figure                       6601333           cd596e5
   ===========================  ================  ==================
   Setup, SS (ps)               +51.1             +54.6
   Hold, SS / FF (ps)           +40.7 / +16.6     +37.9 / +16.7
   Removal in ``shift``, FF     not timed         +51.1
   Step hold in ``shift``, FF   not timed         +62.7
   Cell area (um2)              3,611.2           3,641.1
   Power, TT (mW)               560.3             560.2
   Excepted endpoints           456               260
   ===========================  ================  ==================

The top's VSS drop stayed at 1.77% of 2.0%. ``make g1125-check-own-selftest``
on the same layouts passed 24 of 24 cases, the four of the step among them.
``make g1125-handoff`` wrote a ``shift`` SDC with no exception between the
two clocks; its ``func`` SDC keeps the bounds and the hold false paths. No
release run followed this record.

6.2 Release 1.2
---------------

On the same clone, the top's timing and constraint checks of release 1.2
(``signoff run signoff/duvetyn_es_eco12.toml --only
slack,electrical,corners,clocks,sdc,constrained,exceptions,crossings,parasitics``)
gave SIGNOFF PARTIAL with 8 checks passed and ``slack`` open on the rows of
section 4, its figures those of section 3. Flat timing and the targets
check (``flat-timing check-targets`` with release 1.2's layouts) gave the
misses of section 3 and one more:

.. code-block:: text

   FAIL: shift ff: hold WNS -253.0 ps
   FAIL: shift ss: hold WNS -342.2 ps
   FAIL: shift ss: boundary control_outputs late 981.7 of 625 ps fails by 356.7 (u_port7/irq)
   check_targets: 87 passed, 3 failed

The boundary figure counts from the partitions' ``core_clk`` reference, and
the path from ``u_port7/irq`` now ends at its ``apb_clk`` synchronizer, which
release 1.2's short tree clocks about 440 ps earlier at SS, so the top seems
to take 981.7 ps of the partition's 625 ps budget. The grade's figure for
the same group holds. The rest of release 1.2's sign-off and its other own
checks were not run again: its layouts, bench and partition constraints are
unchanged.

6.3 The targets check's open items
----------------------------------

The three misses of section 6.2 stand in ``signoff/pending`` under keys
without a colon, ``duvetyn_es_eco12-targets-shift-ss-hold``,
``duvetyn_es_eco12-targets-shift-ff-hold`` and
``duvetyn_es_eco12-targets-shift-ss-boundary-control_outputs-late``, and
the targets check reads the rows of the configuration that it judges: a
listed miss is printed as open and does not fail the check, and a row that
covers no miss fails it. Releases 1.1 and 1.0 have the same three rows
(``duvetyn_es_eco-targets-*``, ``duvetyn_es-targets-*``). Their flat timing
has not run since every path was timed in ``shift``, so those rows rest on
reasoning: release 1.2 changes their layouts in metal only, and the top's
sign-off ``slack`` check gives the same 53 hold endpoints within 0.1 ps on
all three.

No layout, flat timing or sign-off run was made for this. The check was run
on its bad inputs (``make check-own-selftest`` with its netlist step left
out, ``-o checks-netlists``, so that its five scan cases failed for want of
netlists and are not counted here): all 25 target cases passed, nine of
them new. Summaries that carry section 6.2's three figures, the other lines
good ones, give for release 1.2's configuration:

.. code-block:: text

   OPEN: shift ff: hold WNS -253.0 ps [open: release 1.2: ...]
   OPEN: shift ss: hold WNS -342.2 ps [open: release 1.2: ...]
   OPEN: shift ss: boundary control_outputs late 981.7 of 625 ps fails by 356.7 (u_port7/irq) [open: ...]
   check_targets: 87 passed, 0 failed, 3 open in signoff/pending

and the same counts for release 1.1's and 1.0's, whose rows give their own
reasons. They fail as before for the grade's configuration, with no list
given, and with a list that leaves one of the misses out, and good
summaries fail with release 1.2's list, each of whose three rows then
covers no miss.
