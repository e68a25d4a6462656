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
