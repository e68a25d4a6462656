.. ======================================================================
.. second_pass.rst: redrawn outline, resets, budgets and the PLL ground
.. ======================================================================

=================================================
Second pass: outline, resets, budgets, PLL ground
=================================================

1 Runs
======

The following table lists the runs of this pass that decided something, in
order. The flow's figures are its own reports at SS (setup) and FF (hold); the
sign-off figures are those of ``signoff run``.

.. table:: Runs

   ====  ========================================  ================================================================
   Run   What ran                                  Outcome
   ====  ========================================  ================================================================
   A     ``make signoff`` from a clean clone of    Both levels built and judged in 85 minutes beside other runs.
         commit 9ef24e2 (first outline)            Partition OPEN (26 passed, mutants 24 of 30); top FAIL (27
                                                   passed, gate simulation 0 of 16; mutants and levels open); the
                                                   project's own checks all passed.
   B     Partition flow on the redrawn outline     52.1% after global placement, 52.8% routed, no router violation,
                                                   setup +24.3 ps, hold +10.4 ps.
   C     Top flow on the redrawn die               One router violation: M7 spacing between the ``ref_clk`` area
                                                   pin and a VDD strap.
   D     Partition flow with the new reset         Setup -44.9 ps at SS, TNS -27.6 ns, on ``scan_en`` into the
         register and the revised budgets          clock gates; a plain flop outside the chains.
   E     Partition sign-off run 4                  Stopped: ``rtl`` failed on the reset's declaration.
   F     Partition sign-off run 5                  27 passed, ``record`` missing: setup +32.0 ps, hold +7.7 ps,
                                                   drop 0.39%, 60.48 mW, mutants 27 of 30.
   G     Top sign-off run 4, then a run of power   Stopped after gate simulation (0 of 16, random starts) and drop
         and drop alone                            had failed; the partial run gave VSS 2.91% at the PLL.
   H     ``make signoff RECORD=1`` from a clean    Partition SIGNOFF PASS (27 passed); top OPEN (29 passed, mutants
         clone of commit 7ebf622                   open); the project's own checks all passed. See section 3.
   ====  ========================================  ================================================================

2 Causes and fixes
==================

Partition utilization
---------------------

Group clock gating had added about 5,000 cells to each partition, and the first
outline (72.576 x 212.49 um) gave 55.1% after global placement against
52 +/- 2%. The outline is now 74.736 x 218.43 um, from the cells, taps and
memories at global placement over 52%, and the top's die follows from the
partition's abstract at 719.28 x 239.76 um.

::

   note: utilization 52.1% (target 52.0 +/- 2.0)
   check_floorplan: .../3_3_place_gp/es_port.def at gpl: 0 faults

The reference clock's pin
-------------------------

On the new die the PLL's ``ref_clk`` pin fell 20 nm from a VDD strap on M7, and
the area pin that the pin script places south of it broke the spacing rule.

::

   violation type: Metal Spacing
     srcs: net:ref_clk net:VDD
     bbox = (358.6880, 206.7600) - (358.7080, 207.7600) on Layer M7

The pin now takes the first M7 track east of the PLL's pin that clears the
straps there by two tracks, as the south-edge pins already did.

Gate simulation from random starts
----------------------------------

Run A's top failed all 16 gate-level runs from random starts at the first core
edge, with ``es_resize``'s ``grant_only_when_asked`` assertion on random state:
the partition's reset register was a plain flop, so it held its random start
until that edge. The register now has an asynchronous clear from the
partition's ``rst_n`` and a release on the clock, and the partition's design
file declares its reset asynchronous (run E's ``rtl`` check failed on the old
declaration). The all-ones start then passed, but random starts still failed:
the top's core reset settled low at time zero from a random start of its
release register, so no falling edge reached the partitions' clear in
simulation. The bench now powers up in test mode and asserts both resets as
``test_mode`` falls, 1 ps after time zero, which is the sequence that the
interface asks for after test mode. A partial run then passed 16 of 16.

Port budgets and the scan enable
--------------------------------

Flat timing of the first layouts gave the first revision of the partition's
port budgets (specification, section 8). With scan ports at 670 ps in the flow,
the partition missed setup on ``scan_en``, which drives every scan flop and
clock gate.

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_chan.g_count[2].u_write_gate.u_icg
                             -44.9   slack (VIOLATED)

``scan_en`` and ``test_mode`` keep 500 ps in the flow, and only ``scan_in``
takes 670 ps. The reset register, which keeps its clear, is a plain flop
outside the chains like the synchronizers' first stages, and the floorplan
checker allows it by name.

The PLL's ground
----------------

On the new die, the top's static drop failed on VSS at the PLL with the
partitions at their own runs' power.

::

   fail drop/VSS: 2.9097 % (at most 2), 20.4 mV at u_pll (359.552, 224.76)

The PLL's grid laid its M8 straps at the M9 mesh's width and pitch, so none
lined up with the core's M8 straps, and only three M9 straps joined the PLL's
ground to the mesh. With the core's M8 width, pitch and phase, 13 joins are
made, and a partial run (partitions' current left out) put the PLL's ground
drop at 5.9 mV.

3 Results
=========

Run H built both levels from nothing and judged them. The following table
compares its figures with the last whole runs on the first outline (the
partition's run 3 and the top's run 3 of the first sign-off records).

.. table:: Figures before and after

   ==================================  ==================  ==================
   Figure                              First outline       Run H
   ==================================  ==================  ==================
   Partition verdict                   FAIL, 26 passed     PASS, 27 passed
   Top verdict                         FAIL, 22 passed     OPEN, 29 passed
   Partition utilization, routed       55.8%               52.8%
   Partition setup, SS (ps)            +37.0               +32.0
   Partition hold, FF (ps)             +10.0               +7.7
   Top setup, SS (ps)                  +116                +41.4
   Top hold, FF (ps)                   +9.8                +17.3
   Top static drop VDD / VSS / VDDA    1.24 / 1.84 / 0.50  1.24 / 1.53 / 0.30
   Partition mutants                   24 of 30            27 of 30
   Top mutants                         23 of 30            23 of 30
   Flat setup, func SS (ps)            +28.9               +30.0
   Flat hold, shift FF (ps)            -0.5                +7.7
   Insertion delay, SS (ps)            495                 498.2
   Skew, SS (ps)                       34.2                31.0
   ==================================  ==================  ==================

The first outline's top drop comes from a partial run of that layout. Run H
ended as follows.

::

   SIGNOFF PASS es_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 2823 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3466 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN duvetyn_es (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   check-own: all passed

4 Open
======

The top's mutant score stays at 23 of 30 with the survivors listed in the
verification document. The port budget of the control outputs (625 ps) was
exceeded on the top's side of the rebuilt layout (675 ps on
``u_port7/cfg_rdata[5]``, flat timing of the layout before the PLL's grid
change), while flat setup across both levels held with 30.0 ps; a second
revision of that budget is left for the next pass.
