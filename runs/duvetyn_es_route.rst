.. ======================================================================
.. duvetyn_es_route.rst: global and detailed routing of the top, GDS
.. ======================================================================

==========================================
duvetyn_es routing (5_1_grt, 5_route, 6)
==========================================

1 Global route
==============

Global routing is judged before detailed routing. Above a partition the top
owns only M7, so every horizontal top wire runs in the band, 20.25 um from
the core's south edge to the partitions. ``band_congestion.tcl`` counts the
nets that the route guides carry across the band at each gap between
partitions and at both edges of the centre column. Supply straps are not
taken off the tracks. The following table gives the counts of the final
global route (``make grt-duvetyn_es``).

.. table:: Nets across the band, final global route

   ==========  ======  ======  ======  ========  =====
   Cut x (um)  M2      M4      M6      All       Use
   ==========  ======  ======  ======  ========  =====
   81.22       35      48      36      119       9.2%
   163.30      61      71      47      179       13.8%
   245.38      202     192     97      491       37.8%
   322.70      122     128     80      330       25.4%
   350.78      101     122     72      295       22.7%
   378.86      122     116     71      309       23.8%
   456.19      180     171     84      435       33.5%
   538.27      63      72      44      179       13.8%
   620.35      36      52      38      126       9.7%
   Tracks      562     421     316     1,299
   ==========  ======  ======  ======  ========  =====

The channels on either side of the centre column's neighbours carry the most,
491 and 435 nets, about a third of the band's tracks, against about 300 in
the plan. The free lists now spread into those channels.

::

   Total          8270639        459824            5.56%             0 /  0 /  0

Three causes of overflow came and went. First, two gcells at the clk pins of
ports 0 and 7 each read one track over, where the tree builder had given the
leaf its non-default rule (the clock tree record gives the fix). Then the
free lists that grant in rotating order added about 4,200 cells to the band,
and one gcell under port 2 read one track over, with free tracks left.
Neither of two changes cleared it alone: holding back a fifth of each
gcell's tracks in place of the platform's quarter, and a placement density
of 0.55 in place of 0.60, which spreads that logic. With both, the global
route is without overflow, and detailed routing closed every earlier case
as well.

.. table:: Global route overflow by run

   =====================================  =============================
   Run                                    Gcell edges over capacity
   =====================================  =============================
   Non-default rule on every clock net    2 (clk pins of ports 0 and 7)
   Rule kept off the leaves               0
   Rotating free lists, density 0.60      1 (under port 2)
   Same, a fifth of the tracks held back  1 (under port 2)
   Density 0.55, a quarter held back      2
   Density 0.55, a fifth held back        0
   =====================================  =============================

2 Detailed route and final layout
=================================

Detailed routing on M2 to M7 ends with no violation. The denser M8 mesh of
the sign-off record at first left 105 spacing faults between its own VDD
and VSS straps, 0.9 um apart where long M8 edges need 1 um, and closed once
the straps were narrowed to 1.4 um. The GDS is merged with
the partition's own GDS, and the merge lets exactly the PLL and the memories
inside the partition stand empty, which have none. The final DEF is written
from the final database, which keeps the M1 to M4 routing blockages of the PLL
keep-out for the floorplan checker.

The following table gives the stages from global route on (``make
grt-duvetyn_es final-duvetyn_es``) for the current build, each corner timed
in a session of its own.

.. table:: Routing stages

   ==============================  =============  ==============
   Figure                          Global route   Final, RC
   ==============================  =============  ==============
   Setup WNS at SS (ps)            -16.4          +15.8
   Setup TNS at SS (ps)            -41.8          0.0
   Hold WNS at SS (ps)             +26.5          +27.4
   Hold WNS at FF (ps)             +2.4           +9.8
   Gcell edges over capacity       0              --
   Router violations               --             0
   Signal wire (um)                --             267,071
   Cells (no taps or fill)         27,633         27,633
   Cell area (um2, no taps, fill)  3,305          3,305
   ==============================  =============  ==============

The worst setup path at both stages is ``scan_en`` into a partition, which
only the flow's own mode times at 1.0 ns (see the clock tree record). The
floorplan checker found no fault on the final DEF (pins, keep-out, columns,
utilization 78.4% and the top's chain of 3,814 flops).

3 Open
======

The partition is timed through its Liberty view, so these figures leave out
paths inside it, and its memory arcs are estimates. Flat timing across both
levels was not run. Sign-off's DRC, LVS and IR drop are in the sign-off
record.
