.. ======================================================================
.. duvetyn_es_cts.rst: designed clock tree of the top and its repair
.. ======================================================================

==============================
duvetyn_es clock tree (4_cts)
==============================

1 Tree
======

``cts_prepare.tcl`` places the trunk from ``u_pll/clk_out`` south through the
centre column (a buffer under the keep-out and three more down to the band),
then a binary tree along the band, 2 um above the edge register regions, to
one tap under each partition's ``clk`` pin. Every tap is 310.6 um of band
tree from the root, with the same buffers on the way. Each sink of the PLL's
net moves to the tap nearest along the band, and the tree builder then grows
a tree below each tap, which balances the registers of that tap against the
partition's clock insertion delay from its Liberty view. ``edge_clk`` is taken
afterwards from the tree net that brings the port nearest the mean arrival of
the edge registers.

2 Causes and fixes
==================

The first trial handed the tap nets and the ten gated nets to one call of
the tree builder. It balanced the clock gates as registers, so the 128 flops
behind each free-list gate came up to 120 ps late. Building the gated trees
first, in their own call, lets the second call count the time behind each
gate. The figures below are at SS with derates, on estimated wires.

::

   one call       u_free1  162 flops  min 506.2  mean 611.4  max 638.6
   gated first    u_free1  162 flops  min 503.1  mean 505.0  max 514.6

Once the budgets counted from the tree's mean arrival, 1,212 ends missed hold,
nearly every edge input and output. The input delay's reference register is
taken early and the capturing register late, so 5% derate on each side of a
500 ps tree costs about 50 ps at every port register. Hold repair stopped at
its cap of 4,172 buffers with -48.8 ps left. The HB delay cells are now free
(the other weak xp cells stay barred by size), and the cap is raised to half
the cell count. Hold then closed with 2,389 buffers.

At first the tree builder gave its non-default rule to every clock net,
because the partitions cover most of the core, and the leaf into each outer
partition's ``clk`` pin overflowed its gcell by one track at global route.
``-apply_ndr half`` keeps the rule off the leaves, and the overflow went to 0.

3 Results
=========

The following table gives the stage's timing on estimated wires
(``make cts-duvetyn_es``). The last column is the current build, with the
free lists that grant in rotating order.

.. table:: Clock tree stage before and after

   ============================  ==============  ====================
   Figure                        First tree run  Final settings
   ============================  ==============  ====================
   Setup WNS at SS (ps)          -67.9           -47.3
   Setup TNS at SS (ps)          -328.1          -207.3
   Hold WNS at SS (ps)           -48.8           +28.2
   Hold WNS at FF (ps)           -48.2           +6.2
   Hold buffers                  4,172 (cap)     2,452
   edge_clk against its mean     --              +0.7 ps
   ============================  ==============  ====================

``edge_clk`` was first 11 ps late. Its buffer now also takes the size that
brings it nearest the mean, besides the tree level that feeds it.

The next table gives the tree on the final layout at SS with extracted wires,
without derates, by ``get_property arrival_max_rise`` on each clock pin. The
partitions' own insertion comes from their Liberty view (its
``min_clock_tree_path`` and ``max_clock_tree_path`` tables, 185 to 243 ps,
which carry the partition's derates).

.. table:: core_clk arrivals on the final layout, SS

   ===================================  ===============
   Point                                Arrival (ps)
   ===================================  ===============
   Root of the band tree                89.2
   Taps, port 0 and port 7              216.0, 215.3
   Partition clk pins                   245.6 - 248.4
   Partition flops (pin and view)       about 430 - 491
   Top registers of core_clk            462.5 - 475.2
   Edge registers, mean                 470.7
   edge_clk buffer output               469.8
   ===================================  ===============

``report_clock_latency -include_internal_latency`` puts core_clk between 424.9
and 475.2 ps across both levels, 50.2 ps, against the limit of 100. With the
SDC's derates the latest top register is at 498.9 ps, and the latest
partition flop at about 504 ps, against 600.

4 Open
======

The setup misses after the tree are all on ``scan_en`` into the partitions.
The partition times its own ``scan_en`` with 350 ps at its pin, and the top
gives the same 350 ps at the die's pin, so the 300 um to the outer
partitions has no budget of its own. Only the flow's own mode times this
path at 1.0 ns (``func`` holds ``scan_en`` at 0 and ``shift`` runs at 10 ns), and
it met on extracted wires (see the routing record). Flat timing across both
levels was not run here.
