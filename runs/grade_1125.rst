.. ======================================================================
.. grade_1125.rst: run record of the 1.125 GHz grade
.. ======================================================================

=====================
The 1.125 GHz grade
=====================

1 What limits the speed
=======================

1.1 Runs
--------

Before any change, release 1.2's RTL was synthesized and placed at a core
period of 0.888 ns with the scripts and settings of release 1.0, the
constraints of release 1.2 with only the core period changed (every port
budget as at 1.0 GHz), and no spare groups. The partition went on through
the clock tree to global routing, the top to placement with the partition's
views written from its placement. The worst setup path of each group of
paths was read at SS with ``make g1125-groups-es_port`` and
``make g1125-groups-duvetyn_es`` (the groups are listed in
``flow/es_port/path_groups.txt`` and ``flow/duvetyn_es/path_groups.txt``).
The scripts are those of commit f0fd3cb, except that these runs took the
partition's 1.0 GHz port budgets.

The following table gives the levels' figures.

.. table:: Release 1.2's RTL at 0.888 ns

   ==========  ==============================  =======  =======  ===========================
   Level       Stage                           Setup    Hold     Notes
   ==========  ==============================  =======  =======  ===========================
   es_port     synthesis                       met      \-       29,561 cells, 7,228 flops,
                                                                 7,259.8 um2 (1.2: 7,269.1)
   es_port     placement, ideal clock          +0.1     +16.1    utilization 52.0%
   es_port     global routing, SS              +1.0     -2.9     overflow 10 tracks on
                                                                 10 gcell edges
   es_port     global routing, FF              \-       -10.5    546 hold buffers, some
                                                                 not repaired
   duvetyn_es  synthesis                       met      \-       18,348 cells, 3,832 flops
   duvetyn_es  placement, ideal clock          -71.2    \-       tns -461.1 ps
   ==========  ==============================  =======  =======  ===========================

Synthesis reports its estimate of the layout. Slack is in ps.

1.2 The partition
-----------------

The following table gives the worst path of each group in the partition at
global routing (SS, propagated clock, estimated wires). Cells counts the
cells on the path, the launching register included. Cell, wire and macro are
the time in standard cells, in wires and in the memory's clock-to-output.

.. table:: es_port at global routing, SS, release 1.2's RTL

   ==================  ======  =====  ======  =====  ======  ======  ==============================================
   Group               Slack   Cells  Cell    Wire   Macro   Fanout  Path
   ==================  ======  =====  ======  =====  ======  ======  ==============================================
   rd_context_rmw      30.9    14     449.1   84.2   239.8   24      read context memory to its write data
   rd_context_bypass   123.3   14     599.8   57.7   0.0     5       ``bypass_context`` to the read context memory
   wr_context_rmw      24.5    21     473.3   65.5   239.8   20      write context memory to its write data
   data_macro_inputs   71.1    20     719.2   20.9   0.0     13      ``w3_select`` to a data memory
   data_macro_outputs  296.5   2      202.8   18.1   239.8   1       data memory to ``egr_data``
   edge_inputs         100.4   4      181.3   1.8    0.0     1       ``ing_data`` to ``w2_data``
   edge_outputs        81.2    3      183.7   16.7   0.0     2       ``egr_data`` register to its pin
   control_inputs      1.0     4      53.3    25.9   0.0     1       ``seg_gnt_id`` to ``granted_segment``
   control_outputs     3.2     3      158.7   41.9   0.0     2       ``seg_ret_id`` register to its pin
   scan_ports          5.9     3      99.3    2.2    0.0     1       ``scan_in`` to its first flop
   reset_fanout        118.4   10     627.5   49.9   0.0     25      ``reset_n`` to the ingress map
   rd_select_fanout    23.0    23     724.3   27.3   0.0     41      ``g3_select`` to the read context memory
   wr_select_fanout    19.8    22     656.2   12.6   0.0     20      ``w3_select`` to a ring's clock gate
   ==================  ======  =====  ======  =====  ======  ======  ==============================================

The read context's read-modify-write, the partition's worst path at 1.0 GHz
(+4.8 ps in the flow, +13.9 ps at sign-off), keeps 30.9 ps at 0.888 ns:
synthesis at the shorter period builds the logic from faster cells (the
partition's netlist at 0.888 ns holds 2,341 SLVT and 3,207 LVT cells, release
1.2's 1,355 and 2,019; counted on the netlist of section 3's budgets), and the
memory's 239.8 ps stays the largest single part. The write context's
loop is alike, with 24.5 ps. Neither needs the earlier read with forwarding
that a restructured pipeline would give, as long as the layout keeps its
global-routing slack. The worst paths are the centre column's port paths,
which the 1.0 GHz budgets leave 188 ps (inputs) and 263 ps (outputs) of the
cycle inside the partition: ``seg_gnt_id`` passes a mux before its register,
and at FF the control inputs' hold repair could not fit its buffers beside
that setup (RSZ-0064, -10.5 ps). They need budgets revised from the top's
side, not RTL. The select registers' fanout of up to 41 costs about 60 ps of
buffering on paths with 20 ps to spare.

1.3 The top
-----------

The following table gives the worst path of each group at the top's
placement (SS, ideal clock, the partition's placement views).

.. table:: duvetyn_es at placement, SS, release 1.2's RTL

   ===================  ======  =====  ======  =====  ======  ==================================================
   Group                Slack   Cells  Cell    Wire   Fanout  Path
   ===================  ======  =====  ======  =====  ======  ==================================================
   free_list_search     -42.3   20     857.0   1.3    12      ``start`` to ``chosen_q`` in one free list
   free_to_partition    160.1   5      493.2   58.9   3       ``seg_gnt_id`` to the partition
   partition_to_free    219.3   4      528.8   46.1   1       the partition to ``ret_id_q``
   edge_inputs          101.2   5      252.9   79.2   3       ``mf_start`` to its edge register
   edge_outputs         248.3   3      258.1   1.7    2       edge register to ``egr_data``
   edge_to_partition    504.2   2      197.8   1.0    2       edge register to the partition
   partition_to_edge    405.0   4      396.9   13.2   58      the partition to its egress edge register
   centre_to_partition  281.5   5      376.0   84.8   4       ``map_arm`` to the partition
   partition_to_centre  198.5   5      530.3   68.0   1       the partition to ``ready_q``
   switchover           122.3   7      264.5   35.6   32      to the switchover's registers
   scan_enable          -71.2   8      217.2   46.7   3       ``scan_en`` to the partition's pin
   core_reset           76.2    12     735.7   13.0   29      ``core_release`` to a free count
   apb_to_core          398.2   5      394.5   34.4   4       the bridge's held window to ``cfg_req``
   ===================  ======  =====  ======  =====  ======  ==================================================

Times to and from the partition count its pins against its port budgets,
through the top's own repair margin.

The free list's search misses by 42.3 ps with almost no wire: the start's
compare over 128 segments, the two first-free searches and their choice are
20 cells deep, so no sizing or placement closes it, and the search needs the
RTL change that section 2 gives. ``scan_en`` reaches the partitions' pins
71.2 ps late only in the flow's own mode, where scan enable is left free so
that its tree is built fast. Sign-off holds it at 0 in the functional mode
and times it at 10 ns in shift, so that path needs no change beyond a
partition budget that the tree can meet. Every other group keeps at least
76 ps at placement.

2 The change
============

2.1 RTL
-------

The grade's only RTL change is ``eco/rtl_1125.patch``, applied after release
1.2's patches. It splits each free-segment list's rotating search across two
cycles (*Duvetyn-ES design specification*, section 13.2): registers beside
the free map hold each group's summary, the groups after the start's group
and the first free segment at or after the start in its own group, formed
from the map's and the start's next values on the map's gated clock. Each
list gains 84 registers, 672 at the top, and the top's cells rose from 3,527
to 3,630 um2 in synthesis.

The partition's RTL is release 1.2's. Its read context loop kept 30.9 ps at
global routing (section 1.2), so the earlier read with forwarding from
registers was not built, and the read path, its bypass and the pipeline
model stand as in release 1.2.

2.2 Proof and bench
-------------------

``make check-free-list-equiv`` proves the grade's list equal to release
1.2's at every output by k-induction (base case of 6 steps, induction of 4,
about 4 s), with ``seg_gnt_id`` compared from the first grant on, since
neither version resets it, and with the summaries' invariant and the shared
registers' equality asserted and so proved too. Its self-test, which gives
the groups after the start priority over the start's own group, fails with
a counterexample in which ``seg_gnt_id`` differs. Release 1.2's bench passed
all nine runs on the grade's RTL (``make g1125-bench``), and again with the
simulator's assertions on, so ``summaries_match`` held through every run.

2.3 Budgets
-----------

The partition's port budgets were revised twice before the layouts that
were signed off. At the 1.0 GHz budgets, global routing left the control
inputs 1.0 ps of setup and -10.5 ps of hold at FF, since their hold buffers
could not fit beside the setup. At 650 ps the hold still missed by 2.5 ps at
sign-off on ``seg_gnt_id``, which passes a multiplexer before its register.
At 600 ps, with the control outputs at 590 ps and the scan inputs at 640 ps,
both levels closed. The top gives up that time on the centre column, where
its wires to the partitions had 130 ps or more to spare at global routing
(section 3.3).

At the top's first global routing with the grade's partition, ``scan_en``
reached the partitions 107.5 ps late in the flow's own mode. That path
exists only there: sign-off holds ``scan_en`` at 0 in ``func`` and times it
at 10 ns in ``shift``. The grade's top SDC therefore shortens the external
delay of ``scan_en`` by 112 ps in the flow's mode alone, which keeps the
tree to the bound that it had at 1.0 GHz.

3 Layouts
=========

3.1 Partition
-------------

The partition was built anew from synthesis at 0.888 ns, on release 1.0's
outline, hooks and settings (``flow/es_port/config_1125.mk``). Its pins
stand where they stood, since flat timing asked for no move. The spare
groups are placed by the grade's own flow after detailed placement, on the
grid and with the cells of release 1.1's ECO: 40 groups, 560 cells of
58.3 um2, every row within 14.5 um of a group, the same counts as release
1.1's. The following table gives the figures of the layout flow's own
timing.

.. table:: es_port of the grade, the flow's own figures

   ==============================  ================================================
   Figure                          Value
   ==============================  ================================================
   Synthesis                       29,714 cells, 7,228 flops, 7,270.7 um2
   Global routing                  overflow 11 tracks on 11 gcell edges, none short
   Routed, SS                      setup +23.6 ps, hold +18.2 ps
   Routed, FF                      hold +8.0 ps
   Utilization after routing       54.0%, against 52% with 2 points and 3 more for
                                   the clock tree and hold repair
   Routing and antennas            0 violations
   ==============================  ================================================

The partition's power at sign-off's workload is 68.34 mW at TT against
60.76 mW at 1.0 GHz, and its static drop 0.434% on VDD and 0.366% on VSS
against the limit of 0.5% (0.415% at 1.0 GHz), from a partial sign-off run
of the layout of section 3.1. The grid of release 1.0 therefore stands; it
has 0.066 points in hand.

3.2 Top
-------

The top was built anew from synthesis at 0.888 ns with the grade's partition
views, on release 1.0's outline, pin placement and settings
(``flow/duvetyn_es/config_1125.mk``). Its spare groups are placed as the
partition's: 72 groups, 1,008 cells of 105.0 um2, as in release 1.1. The
following table gives the flow's own figures.

.. table:: duvetyn_es of the grade, the flow's own figures

   ==============================  ================================================
   Figure                          Value
   ==============================  ================================================
   Synthesis                       17,043 cells, 4,504 flops, 3,629.8 um2
   Global routing                  overflow 1 track on 1 gcell edge, none short
   Routed, SS                      setup +37.2 ps, hold +41.4 ps
   Routed, FF                      hold +16.4 ps
   Utilization                     79.2%, against 78% with 2 points
   Routing and antennas            0 violations
   ==============================  ================================================

Sign-off's frozen check against release 1.2's final DEF found the ports,
the pins, their order and the outline unchanged. The layouts are pictured in
``runs/es_port_1125.png`` and ``runs/duvetyn_es_1125.png`` (``make
g1125-image-es_port``, ``make g1125-image-duvetyn_es``).

3.3 Paths before and after
--------------------------

The following table gives the worst path of each group at SS, before any
change (section 1, release 1.2's RTL, global routing for the partition and
placement for the top) and on the routed layouts with extracted parasitics
(``make g1125-groups-es_port GROUPS_STAGE=6_final`` and its top twin).

.. table:: Worst setup slack of each group, ps

   ===================  ===================  ========  ======  ===================================
   Level                Group                Before    After   Path after
   ===================  ===================  ========  ======  ===================================
   es_port              rd_context_rmw       30.9      38.7    16 cells, 239.8 ps in the memory
   es_port              wr_context_rmw       24.5      48.0    22 cells
   es_port              data_macro_inputs    71.1      104.6   ``w3_select`` to a data memory
   es_port              edge_inputs          100.4     89.6    ``ing_data`` to ``w2_data``
   es_port              edge_outputs         81.2      88.8    ``egr_data`` to its pin
   es_port              control_inputs       1.0       24.1    ``cfg_req`` to ``request_a``
   es_port              control_outputs      3.2       51.7    ``cfg_rdata`` to its pin
   es_port              scan_ports           5.9       23.6    ``scan_en`` to a map's clock gate
   es_port              rd_select_fanout     23.0      39.0    ``g3_select`` to ``ready``
   es_port              wr_select_fanout     19.8      35.6    ``w3_select`` to a ring's gate
   duvetyn_es           free_list_search     -42.3     66.7    13 cells from ``group_any``
   duvetyn_es           free_list_other      -42.3     37.2    ``chosen_q`` to ``start_first``
   duvetyn_es           edge_inputs          101.2     101.8   ``ing_data`` to its edge register
   duvetyn_es           centre_to_partition  281.5     212.7   ``map_arm`` to the partition
   duvetyn_es           partition_to_centre  198.5     261.7   the partition to ``ready_q``
   duvetyn_es           scan_enable          -71.2     47.0    ``scan_en`` in the flow's mode
   duvetyn_es           core_reset           76.2      118.4   the core reset to a free count
   ===================  ===================  ========  ======  ===================================

The free list's new critical path runs from ``chosen_q`` through the start's
increment to the summary of the start's group, 16 cells, with 37.2 ps to
spare.

4 Own checks
============

``make check-own-1125`` ran every own check on the layouts of section 3 and
all passed. The following table gives its figures.

.. table:: Own checks of the grade

   ==============================  ================================================
   Check                           Result
   ==============================  ================================================
   Scan shift                      17 of 17 chains, 62,302 scan flops, the spare
                                   flops left out
   Scan exit                       20 of 20 checks
   Four-state reset                no control output unknown after reset
   Flat timing, func, SS           setup +31.2 ps, hold +18.2 ps, insertion
                                   493.6 ps, skew 28.4 ps
   Flat timing, func, FF           hold +10.4 ps, insertion 338.7 ps, skew 28.5 ps
   Flat timing, shift              setup +341.5 ps (SS), hold +10.4 ps (FF)
   SLVT share                      16.1% of the whole design, 17.3% in a
                                   partition, against 32%
   Utilization                     54.0% partition, 79.2% top, within the
                                   checker's tolerance
   Views against the layout        within 0.7 ps at SS, TT and FF, tolerance 5 ps
   ==============================  ================================================

Flat timing's boundary report, against the grade's budgets, gives the time
that the top's side takes of each partition pin group's cycle and the
largest budget that the partition's own paths would leave. The following
table gives the late side in ps.

.. table:: Boundary at SS, func

   ==================  ======  ==========  =====================
   Pins                Budget  Top's use   Partition's room
   ==================  ======  ==========  =====================
   Edge inputs         500     279.9       618.1
   Edge outputs        550     379.6       657.1
   Control inputs      600     496.9       634.7
   Control outputs     590     507.0       606.3
   Scan inputs         640     546.2       673.2
   ==================  ======  ==========  =====================

Every group holds its budget by 83 ps or more on the top's side, and the
partition's own paths would allow each budget to rise further, so the split
stands.

5 Sign-off
==========

5.1 Record runs
---------------

``make -j2 signoff-1125 RECORD=1`` ran on a clean clone of commit 9868663
with an empty ``build/``, from 01:28 to 02:51. It built release 1.2's
layouts of both levels beside the grade's partition, then the grade's top,
ran the sign-off command on ``es_port_1125`` and ``duvetyn_es_1125`` and then
``make check-own-1125``, and wrote the figures into ``runs/signoff.csv``. The
clone's grade layouts equal those of section 3 (the partition's DEF and
netlist compared), and its release 1.1 and 1.2 DEFs and release 1.0 and 1.2
netlists equal the ones signed off for release 1.2. The verdict lines were
these.

::

    SIGNOFF OPEN es_port_1125 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN duvetyn_es_1125 (not signed off): 30 passed; open: levels;
      not applicable: antenna, faults, record
    check-own: all passed

Every item open stands in ``signoff/pending`` and comes from release 1.2's
locked bench, which the partition's sign-off runs at the grade's 0.888 ns:

- In ``resize``, the bench places three CMD writes one core cycle early
  (``port 0: CMD write's access edge in cycle 55357, placed in cycle 55356``,
  and ports 6 and 3). Its ``place_write`` rounds the ratio of the APB and
  core periods, 2.0 / 0.888 = 2.25, to 2 where it stretches the APB low
  phase, which holds only at a whole ratio. The writes are taken, and every
  word is delivered.
- In ``core_reset``, the bench writes ``PLL_CFG`` 0x5240 and expects
  ``edge_clk`` at a fixed 1.0 ns. At 0.888 ns the bench runs ``ref_clk`` at
  5.683 ns, so the PLL gives 0.888 ns: ``edge_clk period 0.888 ns with
  PLL_CFG 5240``.

Release 1.2's own RTL fails both runs the same way at 0.888 ns (``make
eco12-bench REF_PERIOD_NS=0.888``), with the same three cycles and the same
message, and the grade's RTL passes them at the bench's 1.0 ns. Coverage
and mutants need every run to pass with no mutant on, so they were not
judged at the partition's level; the gate-level runs fail on the same two
runs and pass the other 12 items. The top's sign-off, whose bench runs the
grade's RTL through the PLL's reset setting at 1.0 GHz, passed its bench,
coverage, mutants and gate-level runs, and is open only because the
partition's verdict is. No bench patch was made for the grade.

No release run was made: ``--release`` admits no open item, so both levels
would fail it on the items above alone.

5.2 Figures
-----------

The following table gives the record runs' figures, beside release 1.2's.

.. table:: Sign-off figures of the grade

   ===================================  ==========================  ==========================
   Figure                               1.125 GHz grade             Release 1.2, 1.0 GHz
   ===================================  ==========================  ==========================
   Partition setup, SS                  +28.6 ps (``scan_in``)      +13.9 ps
   Partition hold, SS / FF              +18.1 / +10.2 ps            +18.7 / +10.5 ps
   Partition power, TT                  68.34 mW                    60.76 mW
   Partition static drop                0.434% VDD, 0.366% VSS      0.415%
   Partition cells, synthesis           29,704                      30,080
   Partition utilization                54.0%                       53.2%
   Top setup, SS                        +51.1 ps (free list)        +25.4 ps
   Top hold, SS / FF                    +40.7 / +16.6 ps            +47.2 / +17.3 ps
   Top power, TT                        558.9 mW                    498.2 mW
   Top static drop                      1.69% VSS, 1.40% VDD,       1.62% VSS
                                        0.15% VDDA
   Top mutants, all / control           26 of 30, 18 of 20          26 of 30, 18 of 20
   Top coverage, lines / branches       99.05% / 99.16%             99.72% / 99.71%
   Top gate-level runs                  18 of 18                    18 of 18
   Frozen against release 1.2           ports, pins, pin order and  \-
                                        outline unchanged
   DRC, LVS, routing                    0 at both levels            0 at both levels
   ===================================  ==========================  ==========================

The top's power takes the partitions' figure from their report, at
0.888 ns, and its own cells' activity from its workload, which runs the
PLL's reset setting, 1.0 GHz; the top's own cells drew about 12 mW at
1.0 GHz, so this leaves out about 1.5 mW. Of the top's 7 lines not covered, 5
are the failure branches of the free list's ``summaries_hold``, which the
invariant never takes, and 2 are the resize unit's default branch, which
release 1.2's run left uncovered too.

5.3 Release 1.2 on the same build
---------------------------------

On the same clone, after the record runs, ``make signoff`` judged release
1.2 on the layouts that the clone had rebuilt from nothing, from 02:52 to
04:16. Both configurations gave SIGNOFF PASS (``es_port_eco12`` 30 checks
passed, ``duvetyn_es_eco12`` 32), and ``check-own-eco12`` passed every own
check, so the grade's changes to the shared make files leave release 1.2
buildable and signed off.

6 The grade's bench
===================

6.1 Why it changes
------------------

Section 5.1 gives the two failures of release 1.2's bench at 0.888 ns, with
their messages, on the grade's RTL and on release 1.2's. Both come from the
bench's assumption of a 1.0 ns core period, which it states in
``core_reset`` and assumes in ``place_write``. The top's runs, gate-level
runs and power workload also ran the core at the PLL's reset setting,
1.0 GHz, so the top never ran at the grade's clock. Release 1.2's bench is
locked; the grade's copy alone takes a patch of its own,
``eco/bench_1125.patch``, which make applies after ``eco/bench.patch`` and
``eco/bench_1_2.patch``. Releases 1.0 to 1.2 keep their benches byte for
byte.

6.2 The patch
-------------

The patch changes the bench where it states or assumes a 1.0 ns core period,
and adds one argument, ``+pll_cfg=5124``, which the grade's two
configurations append to every run and to the top's power workload. The
following table gives its changes.

.. table:: Changes of the grade's bench patch

   ==========================  ==================================================  ==================================================
   Place                       Release 1.2's bench                                 The grade's bench
   ==========================  ==================================================  ==================================================
   ``place_write``             rounds the ratio of the APB and core periods to a   finds, in the next APB cycle, a time inside the
                               whole number and stretches the APB low phase by     core cycle asked for, from the core edges' times,
                               the remainder of the slots still short, in core     whose access edge and the two rising edges before
                               periods                                             it keep the clock's 0.1 ns guard plus 10 ps from
                                                                                   every core edge, and stretches the low phase to it
   ``arm_pinned``,             ``int'(apb_period_ns + 0.5)``, the APB period in    whole core cycles of one APB cycle plus one, from
   ``sweep_every_slot``        ns taken as core cycles                             the measured core period (the same at 1.0 ns)
   ``read_status_until``,      40 cycles as the room for a status read             40 ns of cycles (40 at 1.0 ns, 46 at 0.888 ns)
   ``run_setup_steps``
   ``check_ramp_lengths``      ``apb_period_ns`` ns taken as cycles for each       the same APB cycles converted to core cycles
                               port's offset
   ``core_reset`` after        ``edge_clk`` between 0.99 and 1.01 ns               within 1% of ref_clk x M x P / N of 0x5240, with
   ``PLL_CFG`` 0x5240                                                              the half period rounded as the PLL rounds it
   Bring-up (``+pll_cfg``)     none; the core runs at the reset setting            reads ``PLL_CFG`` 0x5120, sets
                                                                                   ``CORE_SOFT_RESET``, writes and reads back
                                                                                   0x5124, releases the core, waits for lock,
                                                                                   expects ``LOCK_LOST`` and clears it, and checks
                                                                                   ``edge_clk`` against 0x5124's period
   Reference (``+pll_cfg``)    a partition's core period x 6.4                     6.4 ns at both levels; a run stops at once if the
                                                                                   setting's period differs from the partition's by
                                                                                   over 1%, or the top's reference is not 6.4 ns
   ``core_reset``,             traffic at 0x5240 after the run's PLL checks; the   with the argument, the grade's setting is brought
   ``apb_reset``               value kept through one domain's reset is 0x5240     back after those checks, and the value kept
                                                                                   through each reset is 0x5124; 0x5240 is still
                                                                                   written, read back and its period checked
   ``registers``               ``PLL_CFG`` against its reset value after           against the setting in force; its reset value is
                               bring-up                                            read by the bring-up before the write
   ==========================  ==================================================  ==================================================

Without the argument the patched bench behaves as release 1.2's: on release
1.2's RTL at 1.0 ns every run's log equals the unpatched bench's line for
line, except ``switch``, whose first placed shrink now switches one
multiframe earlier (cycle 6,961 for 7,041), since release 1.2's placement
overshot by a multiframe where fewer slots than the rounded ratio were left,
and which makes 708 APB accesses for 706. With the argument every run makes
at least as many APB accesses and checks at least as many words as release
1.2's bench at 1.0 ns (``workload`` 627,547 words against 565,272,
``registers`` 8,629 accesses against 8,519). Each run starts at the reset
setting until 0x5124 locks, about 0.5 to 1 us, as a chip does, and in
``core_reset`` the core also runs at 1.0 ns in the 0x5240 window, with idle
grants, while the run's PLL checks execute.

Placed writes come from three runs: ``resize`` (17 writes, APB at 2 ns, a
ratio of 2.0 at 1.0 ns and 2.25 at 0.888 ns), ``switch`` and ``workload``
(5 and 8 writes, APB at 4 ns, ratios 4.0 and 4.5). The closest placed access
edge to a core edge was 0.114 ns, in one ``resize`` write at 2.25.

6.3 Review
----------

An engineer who wrote none of the patch compared the patched bench with
release 1.2's, check by check, and worked the cases of the design review,
section 7, through it with instrumented copies of both benches. Every check
that the patch touches was found kept or tightened, none loosened, and the
checks it adds are the bring-up's ``PLL_CFG`` reads, ``CORE_IN_RESET``,
``LOCK_LOST`` set and cleared, the period after every write of the grade's
setting, and the start check of the run's arguments. The following table
gives the PLL changes of ``core_reset`` with the argument, from its log.

.. table:: PLL changes of ``core_reset`` at a 6.4 ns reference

   ===================  ================  ==========  =================================  ===================
   Setting              Expected period   Measured    Change and lock                    Core out of reset
   ===================  ================  ==========  =================================  ===================
   0x5120, power-up     1.000 ns          1,000 ps    2.0 ns, 412.8 ns                   415.5 ns
   0x5124, bring-up     0.888 ns          888 ps      470.0 ns, 880.0 ns                 882.5 ns
   0x5240               1.000 ns          1,000 ps    bypass off 4,185.8 ns, 4,598.4 ns  4,601.0 ns
   Bypass               6.400 ns          6,400 ps    \-                                 \-
   0x5124, brought      0.888 ns          888 ps      4,773.8 ns, 5,187.2 ns             5,189.5 ns
   back
   ===================  ================  ==========  =================================  ===================

The review's findings, three self-test cases and a guard of the self-test
against an empty case list among them, were fixed before the runs below.

7 One source for the partition's budgets
========================================

Flat timing's boundary report took the partition's late budgets from a copy:
1.0 GHz's in the script, and the grade's three changed ones from a make
variable, in ``func`` alone. In ``shift`` it therefore reported the grade's
control inputs and outputs against 700 and 625 ps, where the grade's SDC
gives 600 and 590 in every mode. Flat timing now reads every group's late
and early budget from the partition's own SDC, the file that its layout and
sign-off take them from (``constraints/es_port_1125.sdc`` for the grade),
with ``scripts/partition_budgets.tcl``, which runs the SDC in a scratch
interpreter in the mode timed. A group whose ports the SDC gives different
budgets stops the run, and ``scripts/check_targets.py`` now fails on a
boundary figure beyond its budget, where it used to report them only.

On the grade's routed layouts (``make g1125-flat-timing
g1125-check-targets`` at commit 9e30bbf) every group held in both modes at
both corners, with the figures of section 5 and 87 targets passed. Shown
failing once:

- ``make g1125-flat-budget-selftest`` timed the same layouts against a copy
  of the SDC whose control inputs take 450 ps, less than the top takes at
  SS, and the targets failed on that group alone::

      FAIL: func ss: boundary control_inputs late 496.9 of 450 ps fails by 46.9 (u_port3/cfg_wdata[8])
      FAIL: shift ss: boundary control_inputs late 499.3 of 450 ps fails by 49.3 (u_port3/cfg_wdata[8])

- The own checks' self-test reads the grade's SDC, which passes, and a copy
  that gives ``cfg_wdata`` a budget of its own, which fails with ``group
  control_inputs: max budgets disagree``, and a flat summary whose control
  inputs miss their budget, which fails the targets.

6.4 Evidence on three designs
-----------------------------

``make g1125-bench-matrix`` at commit 6601333 ran the patched bench on three
designs, each as both configurations run it. The following table gives the
result of each set. Its run times were taken beside the record run's layouts
and a sign-off run of release 1.2, so they are not given; sign-off's own
bench times follow in section 8.

.. table:: The grade's bench on three designs

   ==================================  ============  =========  ==========  ========================
   Design and configuration            Period        Argument   Runs        Words per 1,000 taken in
   ==================================  ============  =========  ==========  ========================
   Release 1.2's RTL, top              6.4 ns ref    none       9 of 9      999.585
   Release 1.2's RTL, partition        1.0 ns        none       8 of 8      999.585
   Release 1.2's RTL, top              6.4 ns ref    0x5124     9 of 9      999.656
   Release 1.2's RTL, partition        0.888 ns      0x5124     8 of 8      999.656
   The grade's RTL, top                6.4 ns ref    0x5124     9 of 9      999.656
   The grade's RTL, partition          0.888 ns      0x5124     8 of 8      999.656
   ==================================  ============  =========  ==========  ========================

Every run passed, and ``workload`` gave 1000.000 words per 1,000 cycles in
each set. The unpatched bench's two failures at 0.888 ns, with their
messages, are those of section 5.1. ``make eco12-bench REF_PERIOD_NS=0.888``
at commit 6601333, release 1.2's bench on its own RTL at the partition's
0.888 ns, gave them again, and passed the other seven runs::

    ERROR 49159356: port 0: CMD write's access edge in cycle 55357, placed in cycle 55356
    ERROR 50864316: port 6: CMD write's access edge in cycle 57277, placed in cycle 57276
    ERROR 62178324: port 3: CMD write's access edge in cycle 70018, placed in cycle 70017
    ERROR 4026756: edge_clk period 0.888 ns with PLL_CFG 5240

6.5 Self-test
-------------

``make g1125-bench-selftest`` passed its 22 cases at commit 6601333: the
copy with no fault passes, and each faulty input ends in ``BENCH FAIL`` with
its own message. The following lines are some of them, from its summary.

::

    pass aim_late_2.25            BENCH FAIL
           ERROR 13804796: port 2: CMD write's access edge in cycle 15488, placed in cycle 15487
    pass write_5244               BENCH FAIL
           ERROR 4614166: edge_clk period 0.942 ns with PLL_CFG 5240, expected 1.000 ns from ref_clk at 6.400 ns
    pass wrong_reference          BENCH FAIL
           ERROR 4156800: edge_clk period 6.400 ns in bypass, ref_clk period 5.683 ns
    pass period_1.0               BENCH FAIL
           ERROR 0: PLL_CFG 5124 gives a core period of 0.888 ns from ref_clk at 6.4 ns, not 1.000 ns
    pass lose_lock_lost           BENCH FAIL
           ERROR 910200: IRQ_STATUS (0014) reads 00000000, expected 00000100 (mask 00000100)
    pass no_soft_reset            BENCH FAIL
           ERROR 445000: STATUS (0010) reads 00000001, expected 00000002 (mask 00000002)

8 Sign-off with the grade's bench
=================================

8.1 Record runs
---------------

``make -j2 signoff-1125 RECORD=1`` ran on a clean clone of commit 6601333
with an empty ``build/``, from 06:05 to 07:34, beside the bench matrix, a CI
rehearsal and, until 06:30, release 1.2's sign-off in another clone. It
built release 1.2's layouts of both levels and the grade's, ran the sign-off
command on ``es_port_1125`` and ``duvetyn_es_1125``, then ``make
check-own-1125``, and wrote the figures into ``runs/signoff.csv``. The
clone's grade netlists and DEFs, and its release 1.2 DEFs, equal those of
the record runs of section 5, byte for byte, so the layouts and pictures of
sections 3 and 5 stand. The verdict lines were these.

::

    SIGNOFF PASS es_port_1125: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS duvetyn_es_1125: 31 passed; not applicable: antenna, faults, record
    check_targets: 87 passed, 0 failed
    check-own: all passed

Every run and gate-level run of both levels took ``+pll_cfg=5124``. The
partition's bench check found the runs applying 0.8883 to 0.8937 ns to
``clk`` against its 0.888 ns, the top's found ``ref_clk`` at 6.4 ns, and
both power checks read workloads at the grade's clock: the partition's
``clk`` at 0.88832 ns, the top's ``ref_clk`` at 6.4 ns through 0x5124.
``signoff/pending`` holds no row of either grade configuration.

8.2 Figures
-----------

The following table gives the record runs' figures beside those of
section 5, which ran release 1.2's bench at the PLL's reset setting at the
top.

.. table:: Sign-off figures of the grade with its own bench

   ===================================  ==========================  ==========================
   Figure                               Record, commit 6601333      Section 5, commit 9868663
   ===================================  ==========================  ==========================
   Partition verdict                    PASS, 28 checks             OPEN, 24 checks
   Partition setup, SS                  +28.6 ps (``scan_in``)      +28.6 ps
   Partition hold, SS / FF              +18.1 / +10.2 ps            +18.1 / +10.2 ps
   Partition power, TT                  68.36 mW                    68.34 mW
   Partition static drop                0.434% VDD, 0.366% VSS      0.434% VDD, 0.366% VSS
   Partition coverage, lines/branches   99.55% / 99.57%             not judged
   Partition mutants, all / control     29 of 30, 20 of 20          not judged
   Partition gate-level runs            16 of 16                    12 of 16
   Top verdict                          PASS, 31 checks             OPEN, 30 checks
   Top setup, SS                        +51.1 ps                    +51.1 ps
   Top hold, SS / FF                    +40.7 / +16.6 ps            +40.7 / +16.6 ps
   Top power, TT                        560.3 mW                    558.9 mW
   Top static drop                      1.77% VSS, 1.40% VDD,       1.69% VSS, 1.40% VDD,
                                        0.15% VDDA                  0.15% VDDA
   Top coverage, lines / branches       99.05% / 99.16%             99.05% / 99.16%
   Top mutants, all / control           26 of 30, 18 of 20          26 of 30, 18 of 20
   Top gate-level runs                  18 of 18                    18 of 18
   Bench time, sign-off's figure        33.5 s partition,           \-
                                        33.6 s top
   Words per 1,000 taken in             999.656 at both levels      999.674 and 999.585
   ===================================  ==========================  ==========================

The top's own cells now run at 0.888 ns in its workload, which adds 1.3 mW
and 0.08 points of drop on VSS, whose worst point is still beside a clock
buffer of port 0's tap at the die's lower edge. The partition's drop stays
at 0.434%, under its 0.5%, so its grid was left as it is. Both mutant draws
caught what release 1.2's bench caught: the partition's one survivor is
release 1.2's (the reset of ``ACTIVE`` over an open at the reset's first
edge), and the top's four are those of section 5.

8.3 Release 1.2
---------------

Release 1.2's ``make signoff`` ran on the build of section 5's clone, moved
to commit 9e30bbf (flat timing's budgets read from the SDC and the boundary
judged), from 05:06 to 06:30. Make rebuilt no layout. Both configurations
gave SIGNOFF PASS (``es_port_eco12`` 30 checks passed, ``duvetyn_es_eco12``
32) and ``check-own-eco12`` passed every own check, the boundary report's 87
targets among them. Of the files that release 1.2's rules read, the commits
after 9e30bbf change only the Makefile, in the grade's rules alone, and the
scan check, in its self-test's spare case alone; this run was not repeated
after them.

8.4 Release runs
----------------

``make -j2 signoff-1125 RELEASE=1`` ran on the record's clone and build,
from 08:16 to 09:22, as a run of its own: the sign-off command held both
grade configurations to the release bars and compared their figures with
the record of section 8.1 in the clone's ``runs/signoff.csv``. Make rebuilt
no layout. The verdicts were these, each line shortened to its verdict and count.

::

    SIGNOFF PASS es_port_1125: 29 passed
    SIGNOFF PASS duvetyn_es_1125: 32 passed
    check_targets: 87 passed, 0 failed
    check-own: all passed

The record check passed 16 of 16 figures in the partition and 17 of 17 at
the top, and the clone's ``runs/signoff.csv`` was left as the record wrote
it. The run's log stayed on the machine that made it and was lost with it;
the lines above were read from it before.

On a replaced machine, ``make -j2 signoff-1125 RELEASE=1`` ran again on a
clean clone of commit 93cf905 with an empty ``build/``, from 14:15 to 15:35
on 22 December. It built every layout anew and compared the figures with
the committed record. Its log gave these lines; the lock check found no
locked copy beside the clone, so it counts as not applicable here.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS es_port_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS duvetyn_es_1125: 31 passed; not applicable: lock, antenna, faults
    check_targets: 87 passed, 0 failed
    check-own: all passed

A CI rehearsal on a clean clone of the same commit (empty ``HOME``,
``CI=true``) passed its 18 checks in 1,141 s beside it. Release 1.2's
``make signoff`` was not repeated on this machine.

9 Shift timing between the clocks
=================================

With every path between ``core_clk`` and ``apb_clk`` timed in ``shift``, the
grade's top was built anew with its ``apb_clk`` tree delayed to the core
tree, and signed off again in the record runs of commit cd596e5. The runs,
their figures and the partition's unchanged record are given in the run
record *Paths between core_clk and apb_clk in shift*, sections 5 and 6.
The record and release runs of sections 8.1 to 8.4 judged the top layout
that this one replaces.
