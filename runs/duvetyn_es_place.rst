.. ======================================================================
.. duvetyn_es_place.rst: top placement against the routed partition
.. ======================================================================

===============================
duvetyn_es placement (3_place)
===============================

1 Cause
=======

The top was placed against the views of the routed partition, with the
partition's reset input registered. The reset path of the last top run was
gone, and synthesis named ``test_mode`` as the start of its latest path, into
the core reset and from there to every register that it clears. The placed
top then missed setup at SS by 67 ps on the scan enable of the outer
partitions. The clock is ideal at this stage.

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_port0 (rising edge-triggered flip-flop clocked by core_clk)
                  350.0  350.0 ^ input external delay
     3   15.5   89.4   42.7  554.9 ^ rebuffer3808/Y (BUFx2_ASAP7_75t_SL)
     9   17.0   95.8   98.1  653.0 ^ load_slew3981/Y (BUFx3_ASAP7_75t_R)
                104.2   15.7  668.7 ^ u_port0/scan_en (es_port)
                                -66.8   slack (VIOLATED)

The partitions' ``scan_en`` pins hung on the same buffer tree as the 3,758
scan flops of the top, whose stages each drove a cluster of flops on the
way west. The same path to ``u_port7`` met with 1 ps to spare.

2 Fix
=====

``test_mode`` is static in both modes (0 in ``func``, 1 in ``shift``), so the
flow's own mode of the SDC now holds it at 0, with that reason above the line.
``scan_en`` stays free there, so that the shift paths still get hold repair.

``place_repair.tcl`` runs after detailed placement. It moves the eight
partition ``scan_en`` pins to a net of their own, driven beside the port's
buffer, then repairs design rules and setup, and legalizes. The top's own
chain (``scan_in[16]`` to ``scan_out[16]``) is now stitched after global
placement, and the floorplan checker follows it at every stage from global
placement on. It takes the 3,686 core flops first and the 128 flops of
``apb_clk`` last, because in shift both clocks come from the tester and the
core tree is about 400 ps later: a step from a core flop to an APB flop is
safe for hold, the other way round would race. ``scan_out[16]`` therefore
counts from the mean arrival of ``apb_clk``.

3 Results
=========

The following table gives setup and hold at SS with the ideal clock on
estimated wires (``make place-duvetyn_es``). The last column is the run on
the free lists with rotating grants, which added about 4,200 cells, with the
placement density at 0.55 (see the routing record).

.. table:: Placement before and after

   ===========================  ============  ==============
   Figure                       First run     Final settings
   ===========================  ============  ==============
   Setup WNS at SS (ps)         -66.8         +23.7
   Setup TNS at SS (ps)         -67.5         0.0
   Hold WNS at SS (ps)          +23.9         +26.7
   Cells (no taps)              --            21,889
   Cell area (um2, no taps)     --            2,833
   Scan chain of the top        not stitched  3,814 flops
   ===========================  ============  ==============

4 Open
======

The first run's database was overwritten, so its size is not given. The
clock is ideal here, and the partition's timing comes from its Liberty
view, whose memory arcs rest on a typical view and are estimates. The same
``scan_en`` paths reappear once the tree is built (see the clock tree record).
