.. ======================================================================
.. es_port_route.rst: global and detailed routing of es_port
.. ======================================================================

==========================================
es_port routing (5_1_grt, 5_route, 6_final)
==========================================

1 Global routing
================

Global routing on M2 to M6 was judged before detailed routing began. The
first routes overflowed widely and the router's extra passes cleared them.
After the repairs two gcell edges stood two tracks over the capacity that
the flow reserves (25% of each layer), with real tracks free, and no edge
was short of tracks. The tightest area, at (45.6, 98.0) um, held 108% of
what detailed routing fills, over 0.2% of the die. Repair after global
routing added 409 hold buffers and met setup at SS and hold at FF, so
detailed routing went ahead unchanged.

2 Detailed routing and final layout
===================================

Detailed routing cleared its markers in nine passes (4,981 after the first,
23 before the last, then 0) and found no antenna fault (ASAP7 has no
antenna rules). Fill cells then took the free sites, and the final stage
wrote the DEF, SPEF and the GDS, with the memory cells left empty in the
GDS.

The first routed layout drove ``scan_out[1]`` straight from the last flop of
its chain, which sign-off's electrical check failed (``port_buffers``),
because the stitching replaced the port's tie by the flop. Each scan output
is now driven through a BUFx2 placed at its pin. Its supply pins were at
first left off the grid until the final stage, which the placement checks
caught, so the stitching now joins them to the grid itself.

The memories' supply pins are M4 bars, which the core's M5 straps crossed
once in the east column and twice in the west. The first layout's drop at
the east memories was twice the west's and set the worst figure. Each
memory now has M5 straps of its own at 1.08 um, joined to the M6 straps.
With the larger netlist of the register-array change, the worst drop moved
to the memory clock branch buffers, which stood side by side with the tree
buffer that feeds them. They now stand 3 um off it, towards their column.

3 Results
=========

The following table gives each stage of the current layout (29,238
synthesized cells). Timing is at SS for setup and at FF for hold, each
corner in a session of its own, with estimated wires through global
routing and extracted ones after.

.. table:: Stages of es_port

   ========  ===============  ==============  =========  ============  =========
   Stage     Setup WNS (ps)   Hold WNS (ps)   Overflow   Router DRC    Cell util
   ========  ===============  ==============  =========  ============  =========
   3_place   +35.1 (ideal)    +15.5 at SS     --         --            54.1%
   4_cts     +38.1            +10.2           --         --            --
   5_1_grt   +16.5            +10.1           0          --            --
   6_final   +32.5            +9.9            --         0             55.8%
   ========  ===============  ==============  =========  ============  =========

The following table gives the static drop of the flow's own analysis on the
final layout, with the timer's default activity and the supplies fed over
the M6 straps, after each change of the grid or the netlist.

.. table:: Static drop on VDD

   ==========================================  ===========  ===========
   Layout                                      SS, 0.63 V   TT, 0.70 V
   ==========================================  ===========  ===========
   23,966 cells, core straps only              1.20%        --
   23,966 cells, memory straps                 0.45%        0.43%
   29,238 cells, branch buffers side by side   0.56%        0.54%
   29,238 cells, branch buffers 3 um apart     0.42%        0.41%
   ==========================================  ===========  ===========

4 Open
======

The drop figures rest on the default activity and on the memory's typical
view, whose internal power gives 5.5 mW a memory, and are estimates. On the
last layout, sign-off's own analysis with the workload at TT gave 60.5 mW
and 0.36%. Halving the core's M5 pitch would lower the drop further, but
moves the south-edge pins, which skip the tracks under M5 straps.

The placement utilization of the current netlist is 54.1%, outside the
outline's band of 52 +/- 2%, so the outline is due to be redrawn or the
band reconsidered.
