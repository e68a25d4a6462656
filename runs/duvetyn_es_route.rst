.. ======================================================================
.. duvetyn_es_route.rst: global and detailed routing of the top, GDS
.. ======================================================================

==========================================
duvetyn_es routing (5_1_grt, 5_route, 6)
==========================================

1 Global route
==============

Global routing was judged before detailed routing. Above a partition the
top owns only M7, so every horizontal top wire runs in the band, 20.25 um
from the core's south edge to the partitions. ``band_congestion.tcl`` counts
the nets that the route guides carry across the band at each gap between
partitions and at both edges of the centre column. Supply straps are not
taken off the tracks. The following table gives the counts of the final
global route (``make grt-duvetyn_es``).

.. table:: Nets across the band, final global route

   ==========  ======  ======  ======  ========  =====
   Cut x (um)  M2      M4      M6      All       Use
   ==========  ======  ======  ======  ========  =====
   81.22       35      48      36      119       9.2%
   163.30      58      75      46      179       13.8%
   245.38      98      99      63      260       20.0%
   322.70      159     163     95      417       32.1%
   350.78      129     144     78      351       27.0%
   378.86      134     118     75      327       25.2%
   456.19      140     146     77      363       27.9%
   538.27      73      77      44      194       14.9%
   620.35      35      48      39      122       9.4%
   Tracks      562     421     316     1,299
   ==========  ======  ======  ======  ========  =====

The centre column's west edge carries the most, 417 nets, against about 300 in
the plan, and a third of the band's tracks. The tightest gcell lies at the
centre column's foot at 94% of what detailed routing can fill.

::

   Total          7692109        407534            5.30%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (329.5, 16.0) (331.7, 18.2) um: 94% of what
   detailed routing can fill; 0.0% of the die is above 100%.

An earlier run overflowed two gcells by one track each, at the clk pins of
ports 0 and 7, where the tree builder had given the leaf its non-default
rule. The clock tree record gives the fix.

2 Detailed route and final layout
=================================

Detailed routing on M2 to M7 ended with no violation after eight passes.
The GDS is merged with the partition's own GDS; the PLL and the memories
inside the partition have none, and the merge lets exactly those two cells
stand empty. The final DEF is written from the final database, which keeps
the M1 to M4 routing blockages of the PLL keep-out for the floorplan checker.

The following table gives the stages from global route on (``make
grt-duvetyn_es final-duvetyn_es``), each corner timed in a session of its own.

.. table:: Routing stages

   ==============================  =============  ==============
   Figure                          Global route   Final, RC
   ==============================  =============  ==============
   Setup WNS at SS (ps)            -7.7           +41.3
   Setup TNS at SS (ps)            -10.1          0.0
   Hold WNS at SS (ps)             +36.3          +38.2
   Hold WNS at FF (ps)             +4.2           +8.5
   Gcells over capacity            0              --
   Router violations               --             0
   Signal wire (um)                --             236,114
   Cells (no taps or fill)         23,144         23,144
   Cell area (um2, no taps, fill)  2,899          2,899
   ==============================  =============  ==============

The setup miss at global route was the ``scan_en`` line to ``u_port7`` on
estimated layers, and it met on extracted wires. The floorplan checker found
no fault on the final DEF (pins, keep-out, columns, utilization 78.4% and the
top's scan chain of 3,758 flops).

3 Open
======

The partition is timed through its Liberty view, so these figures leave out
paths inside it, and its memory arcs are estimates. Flat timing across both
levels was not run. Sign-off's DRC, LVS and IR drop are in the sign-off
record.
