.. ======================================================================
.. integration.rst: datasheet for chip integration
.. ======================================================================

============================
Duvetyn-ES integration notes
============================

1 Outline and pins
==================

Duvetyn-ES is handed to chip integration as one hardened block, the top level
``duvetyn_es``, and the switch chip carries two of them. The top holds eight
copies of the partition ``es_port`` in one row, a band of edge registers and
pins along its south edge, and the clock PLL ``u_pll`` on the north edge of
its centre column. The partitions and the PLL are macros inside the top's
layout, so the chip places the top alone.

Every figure in this document comes from the release run, unless it names
another run. The release run is ``make signoff RECORD=1`` on a clean clone of
commit 7e2a2b9, which built both levels from nothing, ran the sign-off command
on both and ran the project's own checks. ``signoff run --release`` then held
each level to the release bars, and ``make handoff`` wrote the hand-off of
section 9 from the same databases. The run's recorded figures are in
``runs/signoff.csv``, and the run record *Release 1.0* describes it. The
following table gives its verdicts.

.. table:: Verdicts of the release run

   ==============  =======================  ===============================
   Level           ``make signoff``         ``signoff run --release``
   ==============  =======================  ===============================
   ``es_port``     SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
   ``duvetyn_es``  SIGNOFF PASS, 30 passed  SIGNOFF PASS, 31 passed
   ==============  =======================  ===============================

The project's own checks (scan shift, scan exit, four-state reset, flat
timing, targets, floorplan and the partition's view check) all passed, and
``make handoff`` checked all 32 files of the hand-off and wrote its manifest.

Release 1.1 is an ECO of these layouts (*Duvetyn-ES design specification*,
section 11), and ``make handoff`` now hands it off by default. Its outline,
pins, pin order, bumps, supplies, budgets and clock structure are those of
release 1.0, and no 1.0 cell moved, so every table of this document holds for
it unless this paragraph says otherwise. It adds the ``REVISION`` register at
0x01C of the top's window and ``MF_SLIP_COUNT`` with ``MF_SLIP`` to each port
(*Duvetyn-ES interface*, sections 2.3 and 3.4), lengthens each partition's
chains to 3,613 flops (section 6.2), and places spare groups of 14 cells on a
20 by 21.6 um grid at both levels, 40 in each partition and 72 in the top,
whose inputs are tied low and whose outputs are open. Its sign-off figures
are in the run record *Release 1.1 ECO* and in ``runs/signoff.csv``. Its
bench finds two failing tests, listed in ``signoff/pending``, so neither
level of release 1.1 is signed off (see the README's status).

Release 1.2 fixes a fault of the resize unit (*Duvetyn-ES design
specification*, section 12) as a metal-only ECO of release 1.1, and
``make handoff`` hands it off by default. No cell of release 1.1 changed
place or kind, so every table of this document holds for it. ``REVISION``
reads 0x0102, and the partition's chain that passes ``w3_channel[1]`` holds
one flop more, 3,614, where a spare flop became a register. Eleven spare
cells of each partition and two spare ties of the top are in use, and the
other spares stay as release 1.1 placed them. Its sign-off figures are in the
run record *Release 1.2 ECO* and in ``runs/signoff.csv``.

The 1.125 GHz grade (*Duvetyn-ES design specification*, section 13) runs
release 1.2's function at 1.125 GHz, and ``make g1125-handoff`` hands it
off with its SDC, Liberty and SPEF at 0.888 ns. Its layouts of both levels
are built anew, but the top keeps release 1.2's outline, pins, pin order,
bumps and supplies, so the pin and bump tables of this document hold for
it. Software writes ``PLL_CFG`` 0x0000_5124 while the core is held in soft
reset (*Duvetyn-ES interface*, section 2.3). The partition's budgets on the
centre column differ (specification, section 13.3), the top's chain holds
4,486 flops with the free lists' new registers, and the spare groups stand
on release 1.1's grid, all free. Sign-off's workload at 1.125 GHz gives
560.3 mW at TT, 68.36 mW in each partition. Its figures are in the run record
*The 1.125 GHz grade*, section 8, and its verdicts in the README's status.

The tables marked as generated were printed by ``scripts/pin_table.py`` from
the routed top and the partition's abstract of the release run, and from the
PLL's committed abstract. The script fails when a pin is not placed, a pin
group is split along the edge or a port group orders its pins differently
from the others. Positions are in um from the lower left corner of the die,
and a pin's position is the centre of its shape.

1.1 Outline
-----------

The following table, generated from the routed top
(``python3 scripts/pin_table.py build/duvetyn_es/final/duvetyn_es.def --lef
build/es_port/views/es_port.lef --lef views/es_pll.lef``), gives the die, the
extent of the standard-cell rows and the place of every macro.

.. table:: Outline of the top

   ============================  =======  =======  =======  =======  ===============
   Item                          x1 (um)  y1 (um)  x2 (um)  y2 (um)  Size (um)
   ============================  =======  =======  =======  =======  ===============
   die                           0        0        719.28   239.76   719.28 x 239.76
   standard-cell rows            1.08     1.08     718.2    204.66   717.12 x 203.58
   ``u_port0`` (``es_port``, N)  4.32     21.33    79.056   239.76   74.736 x 218.43
   ``u_port4`` (``es_port``, N)  88.56    21.33    163.296  239.76   74.736 x 218.43
   ``u_port1`` (``es_port``, N)  172.8    21.33    247.536  239.76   74.736 x 218.43
   ``u_port5`` (``es_port``, N)  257.04   21.33    331.776  239.76   74.736 x 218.43
   ``u_pll`` (``es_pll``, N)     339.552  209.76   379.552  239.76   40 x 30
   ``u_port2`` (``es_port``, N)  387.504  21.33    462.24   239.76   74.736 x 218.43
   ``u_port6`` (``es_port``, N)  471.744  21.33    546.48   239.76   74.736 x 218.43
   ``u_port3`` (``es_port``, N)  555.984  21.33    630.72   239.76   74.736 x 218.43
   ``u_port7`` (``es_port``, N)  640.224  21.33    714.96   239.76   74.736 x 218.43
   ============================  =======  =======  =======  =======  ===============

The flow sets the top's core from (1.08, 1.08) to (718.2, 239.76), and its
rows stop 5 um below the PLL. The partition's die is 74.736 x 218.43 um, and
its core and rows run from (1.08, 1.08) to (73.656, 217.35). Every macro is
placed in orientation N.

The following table, from the same run of the script, gives the gaps between
neighbouring partitions. The gap between ``u_port5`` and ``u_port2`` is the
centre column, and every other gap is a plain channel within the limit of
10 um. The channels are 9.504 um as placed on the placement grid, against
9.46 um in the plan of the *Duvetyn-ES design specification*, section 7.

.. table:: Gaps between partitions

   ==========================  ========
   Between                     Gap (um)
   ==========================  ========
   ``u_port0`` to ``u_port4``  9.504
   ``u_port4`` to ``u_port1``  9.504
   ``u_port1`` to ``u_port5``  9.504
   ``u_port5`` to ``u_port2``  55.728
   ``u_port2`` to ``u_port6``  9.504
   ``u_port6`` to ``u_port3``  9.504
   ``u_port3`` to ``u_port7``  9.504
   ==========================  ========

1.2 Pins of the top
-------------------

Every signal pin except ``ref_clk`` lies on the south edge in the switch
core's frozen order: ports 0, 4, 1, 5, the shared pins, ports 2, 6, 3 and 7,
and within a port the control pins before the data, bits ascending. Each edge
pin is a rectangle reaching 0.5 um into the die, 0.024 um wide on M5 or
0.032 um wide on M7, and neighbouring pins of a group alternate between the
two layers. Each port group lies under its own partition. The following table
(generated) lists the groups from west to east, with the positions of the
first and last pin of each.

.. table:: Pin groups of the top, west to east

   ===========  =====  ====  ======  ============  ===========
   Group        Side   Pins  Layers  First x (um)  Last x (um)
   ===========  =====  ====  ======  ============  ===========
   port 0       south  273   M5/M7   5.436         51.9
   port 4       south  273   M5/M7   89.676        135.372
   port 1       south  273   M5/M7   173.916       219.9
   port 5       south  273   M5/M7   258.156       304.14
   shared       south  127   M5/M7   332.508       386.796
   port 2       south  273   M5/M7   388.62        435.132
   port 6       south  273   M5/M7   472.86        518.556
   port 3       south  273   M5/M7   557.1         603.036
   port 7       south  273   M5/M7   641.34        687.564
   ``ref_clk``  area   1     M7      361.36        361.36
   ===========  =====  ====  ======  ============  ===========

Every port group holds its pins in the order of the following table
(generated), in which ``<p>`` is the port. The script found the same order in
all eight groups.

.. table:: Pins of every port group, west to east

   =======================  =====  ======
   Pins                     Count  Layers
   =======================  =====  ======
   ``ing<p>_valid``         1      M5
   ``ing<p>_slot[0..6]``    7      M5/M7
   ``gnt<p>_valid``         1      M5
   ``gnt<p>_slot[0..6]``    7      M5/M7
   ``egr<p>_valid``         1      M5
   ``ing<p>_data[0..127]``  128    M5/M7
   ``egr<p>_data[0..127]``  128    M5/M7
   =======================  =====  ======

The shared group stands under the centre column, in the order of the
following table (generated).

.. table:: Pins of the shared group, west to east

   =====================  =====  ======  ============  ===========
   Pins                   Count  Layers  First x (um)  Last x (um)
   =====================  =====  ======  ============  ===========
   ``apb_clk``            1      M5      332.508       332.508
   ``apb_rst_n``          1      M7      332.944       332.944
   ``apb_psel``           1      M5      333.372       333.372
   ``apb_penable``        1      M7      333.84        333.84
   ``apb_pwrite``         1      M5      334.236       334.236
   ``apb_paddr[0..15]``   16     M5/M7   334.672       341.148
   ``apb_pwdata[0..31]``  32     M5/M7   341.584       354.924
   ``apb_prdata[0..31]``  32     M5/M7   355.344       368.94
   ``apb_pready``         1      M7      369.168       369.168
   ``apb_pslverr``        1      M5      369.564       369.564
   ``apb_irq``            1      M7      370.192       370.192
   ``mf_start``           1      M5      370.428       370.428
   ``rst_n``              1      M7      370.896       370.896
   ``scan_en``            1      M5      371.292       371.292
   ``test_mode``          1      M7      371.728       371.728
   ``scan_in[0..16]``     17     M5/M7   372.156       379.068
   ``scan_out[0..16]``    17     M5/M7   379.472       386.384
   ``edge_clk``           1      M5      386.796       386.796
   =====================  =====  ======  ============  ===========

``ref_clk`` is an area pin on M7 inside the PLL keep-out, south of the PLL,
as the following table (generated) gives. It is placed clear of every supply
strap of M7 to M9, so a via stack from above can land on it, and section 3
gives how the chip connects to it.

.. table:: Area pin ref_clk

   ===========  =====  =======  =======  =======  =======
   Pin          Layer  x1 (um)  y1 (um)  x2 (um)  y2 (um)
   ===========  =====  =======  =======  =======  =======
   ``ref_clk``  M7     361.28   205.75   361.44   206.75
   ===========  =====  =======  =======  =======  =======

The straps on either side of the pin are given in the following table, read
from the routed top's DEF. The pin lies between the two M7 straps, and the
stack's M8 landing fits the 1.1 um gap between the two M8 straps. Its M9
landing stands in the 3.4 um between the two M9 straps, where no other shape
lies.

.. table:: Supply straps beside ref_clk

   =====  ===  ==============  ============================
   Layer  Net  Direction       Extent across the strap (um)
   =====  ===  ==============  ============================
   M7     VDD  north to south  x = 358.708 to 359.252
   M7     VSS  north to south  x = 364.108 to 364.652
   M8     VSS  east to west    y = 204.3 to 205.7
   M8     VDD  east to west    y = 206.8 to 208.2
   M9     VSS  north to south  x = 359.2 to 360.8
   M9     VDD  north to south  x = 364.2 to 365.8
   =====  ===  ==============  ============================

1.3 Pins of the partition
-------------------------

Every signal pin of ``es_port`` is an M5 rectangle of 0.024 x 0.084 um on its
south edge. The port's control and data pins come first from the west, with
``clk`` on the track nearest the middle of the edge, and the reset, map
switch, configuration, segment and test pins stand at the east end. The
following table was generated from the partition's abstract
(``python3 scripts/pin_table.py build/es_port/views/es_port.lef``).

.. table:: Pins of es_port, west to east

   =====  =====================  =====  ======  ============  ===========
   Side   Pins                   Count  Layers  First x (um)  Last x (um)
   =====  =====================  =====  ======  ============  ===========
   south  ``ing_valid``          1      M5      1.116         1.116
   south  ``ing_slot[0..6]``     7      M5      1.26          2.94
   south  ``gnt_valid``          1      M5      3.084         3.084
   south  ``gnt_slot[0..6]``     7      M5      3.228         4.476
   south  ``egr_valid``          1      M5      5.052         5.052
   south  ``ing_data[0..127]``   128    M5      5.196         26.316
   south  ``egr_data[0..68]``    69     M5      26.46         37.068
   south  ``clk``                1      M5      37.356        37.356
   south  ``egr_data[69..127]``  59     M5      37.644        46.812
   south  ``rst_n``              1      M5      53.292        53.292
   south  ``mf_start``           1      M5      53.436        53.436
   south  ``map_arm``            1      M5      53.58         53.58
   south  ``map_ready``          1      M5      53.724        53.724
   south  ``irq``                1      M5      53.868        53.868
   south  ``cfg_req``            1      M5      54.012        54.012
   south  ``cfg_write``          1      M5      54.156        54.156
   south  ``cfg_addr[0..9]``     10     M5      54.3          55.98
   south  ``cfg_wdata[0..31]``   32     M5      56.124        60.588
   south  ``cfg_ack``            1      M5      61.164        61.164
   south  ``cfg_err``            1      M5      61.308        61.308
   south  ``cfg_rdata[0..31]``   32     M5      61.452        67.164
   south  ``seg_req``            1      M5      67.308        67.308
   south  ``seg_empty``          1      M5      67.452        67.452
   south  ``seg_gnt``            1      M5      67.596        67.596
   south  ``seg_gnt_id[0..6]``   7      M5      68.172        69.468
   south  ``seg_ret``            1      M5      69.612        69.612
   south  ``seg_ret_id[0..6]``   7      M5      69.756        71.916
   south  ``scan_en``            1      M5      72.492        72.492
   south  ``test_mode``          1      M5      72.636        72.636
   south  ``scan_in[0..1]``      2      M5      72.78         72.924
   south  ``scan_out[0..1]``     2      M5      73.5          73.644
   =====  =====================  =====  ======  ============  ===========

2 Routing and supply layers
===========================

The partition routes its signals on M2 to M6 and the top on M2 to M7. At both
levels M1 carries only the rails of the standard-cell rows. M8 and M9 carry
the top's supply mesh, so no metal layer is left for chip wires over the
block, and the chip reaches it only through its bumps, its south-edge pins
and the ``ref_clk`` area pin. The partition's abstract blocks M1 to M6 over
its whole outline, which leaves M7 above it to the top. The following table
gives the use of each layer.

.. table:: Use of the layers

   =====  ======================================  =================================================
   Layer  ``es_port``                             ``duvetyn_es``
   =====  ======================================  =================================================
   M1     rails                                   rails
   M2     signals, rails                          signals, rails
   M3     signals                                 signals
   M4     signals, memory supply pins             signals
   M5     signals, pins, straps                   signals, edge pins, straps
   M6     signals, supply pins                    signals, straps
   M7     not used                                signals, edge pins, ``ref_clk``, straps
   M8     not used                                supply mesh
   M9     not used                                supply mesh, bump pins
   =====  ======================================  =================================================

Above a partition the top routes on M7 alone, so every horizontal top wire
runs in the south band. The following table gives the signal wire on each
layer, as the sign-off routing check of each level measured it.

.. table:: Signal wire by layer

   =====  ================  ===================
   Layer  ``es_port`` (mm)  ``duvetyn_es`` (mm)
   =====  ================  ===================
   M2     42.51             51.44
   M3     92.38             57.90
   M4     59.08             68.50
   M5     86.49             43.32
   M6     16.71             41.25
   M7     0                 7.14
   All    297.17            269.55
   =====  ================  ===================

The supply straps of both levels are given in the following table. The
spacing is the gap between a VDD strap and the VSS strap beside it. Straps on
M5, M7 and M9 run north to south, and those on M6 and M8 east to west.

.. table:: Supply straps

   ==============  =====  ==========  ============  ===========  ==============================================
   Level           Layer  Width (um)  Spacing (um)  Pitch (um)   Placement
   ==============  =====  ==========  ============  ===========  ==============================================
   both            M1/M2  0.018       none          0.27         rails of the rows
   both            M5     0.12        0.072         5.4          over the whole core
   ``es_port``     M5     0.12        0.072         1.08         over each memory, down to its M4 supply pins
   both            M6     0.288       0.096         5.4          over the whole core, in the partition its
                                                                 supply pins
   ``duvetyn_es``  M7     0.544       4.856         10.8         over the band and the centre column
   ``duvetyn_es``  M7     0.544       0.4           10.8         over each partition, a pair straddling its
                                                                 middle, dropping onto its M6 pins
   ``duvetyn_es``  M8     1.4         1.1           5.0          VDD at y = 2.5 + 5k, VSS at y = 5k
   ``duvetyn_es``  M9     1.6         3.4           10.0         VDD at x = 5 + 10k, VSS at x = 10k
   ==============  =====  ==========  ============  ===========  ==============================================

Over the PLL the M8 and M9 lines of VDD carry ``VDDA`` instead and drop onto
the PLL's own M7 supply pins, while the VSS lines go on. The partition's
supply pins are given in the following table (generated).

.. table:: Supply pins of es_port

   =======  =====  ======  ==============  =============  =====================
   Net      Layer  Shapes  Shape (um)      Centre x (um)  Centre y (um)
   =======  =====  ======  ==============  =============  =====================
   ``VDD``  M6     40      72.576 x 0.288  37.368         1.977 to 212.577 (40)
   ``VSS``  M6     40      72.576 x 0.288  37.368         1.593 to 212.193 (40)
   =======  =====  ======  ==============  =============  =====================

3 Bump plan and PLL keep-out
============================

Supply enters the top through bumps on its M9 straps. VDD bumps stand on a
50 um lattice at (25 + 50i, 25 + 50j) and VSS bumps on the same lattice
moved 25 um in x and y, each over a strap of its own net. A bump is left out
where its 16 um pad would overlap the PLL keep-out, or where it would stand
within 25 um of a ``VDDA`` bump. The two ``VDDA`` bumps stand 15 um either
side of the PLL's middle, moved to the nearest VDD line, since those lines
carry ``VDDA`` over the PLL. The pin of each bump is the 1.6 x 16 um piece of
strap under its pad. The following table (generated) gives the supply pins of
the routed top.

.. table:: Supply pins of the top

   ========  =====  ======  ==========  ==============  =============
   Net       Layer  Shapes  Shape (um)  Centre x (um)   Centre y (um)
   ========  =====  ======  ==========  ==============  =============
   ``VDD``   M9     68      1.6 x 16    25 to 675 (14)  25 to 225 (5)
   ``VDDA``  M9     4       1.6 x 0.04  345 to 375 (4)  239.74
   ``VDDA``  M9     2       1.6 x 16    345 to 375 (2)  225
   ``VSS``   M9     55      1.6 x 16    50 to 700 (14)  50 to 200 (4)
   ========  =====  ======  ==========  ==============  =============

``VDDA`` also has four pin shapes of 1.6 x 0.04 um on the north edge, where
its M9 straps over the PLL meet the die edge. They are not bumps, and the bump
plan does not use them. The sign-off drop analysis feeds each bump at ten
points along its strap.

The bump plan carries supply only and holds no bump for ``ref_clk``. The
chip's reference clock bump is placed over the area pin, and a via stack from
it down through M9 and M8 lands on the pin in the gaps of the straps given in
section 1.2. A 16 um pad centred on the pin at (361.36, 206.25) overlaps no
bump of the plan, because the VSS bump at (350, 200) is left out for the PLL
keep-out. Its nearest neighbours are the two ``VDDA`` bumps, 23.2 and 24.9 um
from its centre, with 2.75 um between the pads' edges. Both are closer than
the 25 um, centre to centre, that the plan keeps between a ``VDDA`` bump and
any other, so the chip must judge the spacing by its own bump rules.

The PLL and its keep-out are given in the following table. The keep-out holds
no cells and no M1 to M4 signal shapes. The final DEF carries it as one
placement blockage and routing blockages on M1 to M4 over the same box, and
the floorplan checker found it clear on the routed top of the release run.

.. table:: PLL and keep-out

   ==================  =============================  ======================================
   Item                Box (um)                       Content
   ==================  =============================  ======================================
   ``u_pll``           (339.552, 209.76) to           ``es_pll``, 40 x 30 um, on ``VDDA``
                       (379.552, 239.76)              and VSS
   Keep-out            (334.552, 204.76) to           no cells, no M1 to M4 signal shapes,
                       (384.552, 239.76)              the ``ref_clk`` area pin on M7
   ``VDDA`` bumps      centres (345, 225) and         16 um pads over the PLL and its
                       (375, 225)                     keep-out
   ==================  =============================  ======================================

4 Edge interface
================

4.1 ``edge_clk``
----------------

``edge_clk`` is the core clock taken out of the top's tree for the switch
core's own interface registers. A BUFx4f_ASAP7_75t_R at the pin drives it from
the tree net whose arrival lies nearest the mean arrival of the top's edge
registers, which capture the ingress and grant pins and drive the egress
pins. The external delays of section 4.2 count from that mean arrival, so they
count from the edge that ``edge_clk`` gives the switch core. The SDC declares
``edge_clk`` as a clock generated from ``u_pll/clk_out`` with a division of 1,
and it was timed with a load of 4 fF. In ``shift`` it follows ``ref_clk``
through the PLL bypass. Flat timing placed it against the edge registers as
the following table gives, with latencies counted from ``u_pll/clk_out``. The
limit is 100 ps either way.

.. table:: ``edge_clk`` against the edge registers

   ======  =========================  =====================  ===========
   Corner  Edge registers, mean (ps)  ``edge_clk`` pin (ps)  Offset (ps)
   ======  =========================  =====================  ===========
   SS      485.8                      486.5                  +0.7
   FF      326.9                      324.7                  -2.2
   ======  =========================  =====================  ===========

The switch core's own insertion delay from the ``edge_clk`` pin is not part of
these figures. It delays the switch core's launch on the ingress and grant
pins, so it counts against its 350 ps there. It also delays its capture on the
egress pins, where it must be covered by the wire delay for hold, since the
block's outputs may change from the edge itself (minimum output delay 0).

4.2 Pin budgets
---------------

The top's pins are constrained as the following table gives. Uncertainty is
30 ps for setup and 8 ps for hold on every clock, and cells and nets take 5%
derates early and late. Drivers and loads are those of the interface
document, *Duvetyn-ES interface*, section 2.1. A delay counts from the mean
clock arrival at the block's own registers of that pin group.

.. table:: Pin budgets of the top

   ==========================================  ======  =============================  =========  =========
   Pins                                        Mode    Clock                          Max (ps)   Min (ps)
   ==========================================  ======  =============================  =========  =========
   ``ing<p>_*``, ``gnt<p>_*``, ``mf_start``    both    ``core_clk``, edge registers   350        0
   ``egr<p>_*``                                both    ``core_clk``, edge registers   350        0
   ``scan_in``, ``scan_en``, ``test_mode``,    func    ``core_clk``, edge registers   350        0
   ``scan_out[0..15]``
   the same                                    shift   ``core_clk``, edge registers   2,000      0
   ``scan_out[16]``                            func    ``apb_clk``, its registers     350        0
   ``scan_out[16]``                            shift   ``apb_clk``, its registers     2,000      0
   APB inputs and outputs                      both    ``apb_clk``, its registers     4,500      0
   ``rst_n``, ``apb_rst_n``                    both    none, arrival within 1,000 ps  none       no hold
   ==========================================  ======  =============================  =========  =========

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0. The
top's own chain ends on its registers of ``apb_clk``, so ``scan_out[16]``
counts from their mean arrival. ``ref_clk`` is a clock of 6.4 ns in ``func``
and 10 ns in ``shift``, where ``core_clk`` follows it through the bypass, and
``apb_clk`` one of 10 ns in both. In the 1.125 GHz grade the 143 ``apb_clk``
registers are clocked at a mean of 512.9 ps (SS) and 318.4 ps (FF) after the
``apb_clk`` pin, against 484.2 ps and 323.1 ps for the top's ``core_clk``
registers after ``u_pll/clk_out``, so the grade's APB budgets count from
that much later an edge than release 1.2's (flat timing of the grade's
layout, run record *Paths between core_clk and apb_clk in shift*).

Sign-off of the top met every budget of the table. The worst setup slack of
the whole top was +25.4 ps (``func``, SS) and the worst hold slack +16.9 ps
(``func``, FF). At the output pins the worst setup slack was +228.0 ps
(``scan_out[15]``, ``func``, SS) and the worst hold slack +59.6 ps
(``scan_out[16]``, ``func``, FF). The report gives no separate figure for the
input pins. The 2,194 port registers of ``core_clk`` lay within 9.7 ps of
their mean arrival at SS, against a limit of 50 ps.

4.3 Multiframe start
--------------------

The switch core raises ``mf_start`` in the cycle whose slot is 0. Every armed
partition copies its standby maps into its active maps on ``mf_start`` and
not on the slot number, so a multiframe start on another slot, or in a cycle
with no word, still switches, and only a start on slot 0 keeps the maps in
line with the calendar. The copy is made at the second ``core_clk`` edge
after the one at which the top's edge register samples ``mf_start``. An APB
write to a standby map takes effect at the sixth ``core_clk`` edge after the
``apb_clk`` edge that ends the first cycle of its access phase, or one edge
later in silicon, and it is copied only when it takes effect before the
copy's edge. The interface document gives both edges in sections 2.2 and 4.

5 Partition budgets
===================

Every signal port of ``es_port`` is registered on both sides of the
partition's edge, and the 1.0 ns cycle is split between the top and the
partition, both counted from the mean clock arrival at the partition's port
registers. The budgets handed off are the second revision of the *Duvetyn-ES
design specification*, section 8, which raised the early budget of the scan
and test inputs from 5 to 10 ps and kept the others of the first revision.
The partition's constraints carry them, and its sign-off holds the partition
to them. The top's flow repairs every partition pin to its late budget,
counted from the partition's clock pin and its insertion delay, and keeps
40 ps of it for the partition's own wire between the pin and its first or
last cell, which flat timing counts to the top.

The groups hold the pins of the following table, as the partition's SDC
defines them.

.. table:: Budget groups

   ===============  =================================================================================
   Group            Pins
   ===============  =================================================================================
   Edge inputs      ``ing_valid``, ``ing_slot``, ``ing_data``, ``gnt_valid``, ``gnt_slot``,
                    ``mf_start``
   Edge outputs     ``egr_valid``, ``egr_data``
   Control inputs   ``rst_n``, ``map_arm``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
                    ``seg_empty``, ``seg_gnt``, ``seg_gnt_id``
   Control outputs  ``map_ready``, ``irq``, ``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``seg_req``,
                    ``seg_ret``, ``seg_ret_id``
   Scan inputs      ``scan_in``
   Test controls    ``scan_en``, ``test_mode``
   Scan outputs     ``scan_out``
   ===============  =================================================================================

The following table is the specification's table of the budgets as handed
off. It gives the slack that each side leaves against each budget, late and
early, in both modes, from flat timing (``make flat-timing``) of the routed
layouts of commit d774c6c, each figure the worse of SS and FF. A positive
slack means that the side keeps within its budget. The test controls carry
500 ps in ``func`` and 2,500 ps in ``shift``, with 10 ps early, but both modes
hold them constant by case analysis, so no path through them is timed.

.. include:: generated/port_budgets.rst

Flat timing of the release run gave the same table, figure for figure, so
every side keeps within every budget. The smallest slacks are the
partition's late slack on the control inputs (+8.8 ps at
``u_port6/cfg_wdata[3]``) and its early slack on the scan inputs (+2.0 ps at
``u_port2/scan_in[0]`` in ``shift``). Flat setup across both levels held
with +7.1 ps (``func``, SS), on a path inside the top's free-segment list of
port 0, and flat hold with +10.8 ps (FF).

6 Reset and test-mode exit
==========================

6.1 Power-up and reset
----------------------

Both resets are asserted asynchronously and released through synchronizers.
``PLL_CFG`` and ``PLL_BYPASS`` take their reset values only while ``rst_n``
and ``apb_rst_n`` are both asserted (interface, section 2.3). At power-up they
start arbitrary, as after scan shifting, so the two resets must overlap with
both clocks running, as the interface requires after test mode (section 2.5).
The sequence is given in the following table.

.. table:: Power-up sequence

   ====  ==========================================================  =================================================
   Step  Action                                                      Result
   ====  ==========================================================  =================================================
   1     ``test_mode`` and ``scan_en`` at 0, ``ref_clk`` and         every register at its reset value, ``PLL_CFG``
         ``apb_clk`` running, ``rst_n`` and ``apb_rst_n`` asserted   0x5120, ``PLL_BYPASS`` 0
         together for at least 8 ``apb_clk`` cycles
   2     release ``apb_rst_n``                                       its synchronizer releases the APB domain at the
                                                                     second ``apb_clk`` rising edge after the release
                                                                     (the third in silicon); the first transfer's
                                                                     setup phase ends at the edge after that or
                                                                     later, since one that ends earlier is never
                                                                     answered (interface, section 2.2)
   3     release ``rst_n``                                           the PLL locks 64 ``ref_clk`` cycles after its
                                                                     setting last changed, and the core leaves reset
                                                                     at the third core edge after the later of the
                                                                     release and lock (third or fourth in silicon)
   4     read ``STATUS`` until ``PLL_LOCK`` is 1 and                 core registers can be accessed, and the
         ``CORE_IN_RESET`` is 0                                      partitions leave reset one cycle after the top
   ====  ==========================================================  =================================================

``CORE_IN_RESET`` follows the core's release through a two-stage
synchronizer on ``apb_clk``. A read of ``STATUS`` gives 0 when its setup phase
ends at the third ``apb_clk`` rising edge after the release edge or later, and
in silicon possibly only from the fourth (interface, section 2.3). While the
core is in reset, an access to a core register completes at once with
``apb_pslverr``. A reset of one domain alone has the effects given in the
design specification, section 6.3, and the core domain is also held in reset
while ``CORE_SOFT_RESET`` is set and while the PLL is unlocked outside bypass.
The project's four-state reset check asserted both resets from time 0 for 32
``apb_clk`` cycles with every register unknown, and every control output was
known from 160 ns on.

6.2 Scan and test-mode exit
---------------------------

While ``test_mode`` is 1 the PLL is bypassed, so the core clock is
``ref_clk``, and every reset is held inactive. Scan shift runs with
``scan_en`` and ``test_mode`` at 1 and ``ref_clk`` and ``apb_clk`` together
at 10 ns. The 17 chains are given in the following table, as the scan shift
check traced and shifted them. In release 1.1 each partition chain holds nine
more flops, the new registers of the port, and the spare flops stand in no
chain.

.. table:: Scan chains

   ==========================================  ================  ==========================================
   Chains                                      Flops per chain   Place
   ==========================================  ================  ==========================================
   ``scan_in[0..15]`` to ``scan_out[0..15]``   3,604 (1.0),      two per partition
                                               3,613 (1.1),
                                               3,614 and 3,613
                                               (1.2 and the
                                               1.125 GHz grade)
   ``scan_in[16]`` to ``scan_out[16]``         3,814, 4,486      the top, core flops first, APB flops last
                                               (the grade)
   ==========================================  ================  ==========================================

In ``shift`` both clocks come from the tester together, so every path
between ``core_clk`` and ``apb_clk`` is timed there for setup and hold like a
path within one clock, and the hand-off's ``shift`` SDC of each
configuration carries no exception between the two. The top chain's step
from its last ``core_clk`` flop to its first ``apb_clk`` flop is given in the
following table, from flat timing (run record *Paths between core_clk and
apb_clk in shift*).

.. table:: The top chain's step in ``shift``

   ===============  ==================================================  =============  ============
   Configuration    Step                                                Hold, SS (ps)  Hold, FF (ps)
   ===============  ==================================================  =============  ============
   release 1.2      ``u_free3.free_map[107]`` to                        +448.8         +272.9
                    ``u_bridge.held_wdata[18]``
   1.125 GHz grade  ``u_free3.free_map[84]`` to                         +142.2         +62.7
                    ``u_bridge.held_wdata[23]``
   ===============  ==================================================  =============  ============

Release 1.2's ``apb_clk`` tree is 290 ps (FF) to 440 ps (SS) shorter than its
core tree, so in ``shift`` 53 paths from ``apb_clk`` into ``core_clk`` miss hold
by up to 348.2 ps and the core reset synchronizer's two clears miss removal
by up to 321.5 ps, and release 1.2 is not signed off in ``shift``. The
registers that capture there are the bridge's ``core_clk`` registers, scan
flops that take their scan input while ``scan_en`` is 1, and the first stages
of two synchronizers outside every chain, so by reasoning, and not by any
timing run, the chains still shift as the scan shift check simulated them.
The grade's ``apb_clk`` tree starts with a chain of buffers that brings it to
the core tree's arrival (*Duvetyn-ES design specification*, section 13.1),
and the grade meets every path between the two clocks in ``shift``.

Scan shifting leaves arbitrary bits in ``PLL_CFG`` and ``PLL_BYPASS``, so
leaving test mode needs both resets together. The following table gives the
sequence as the scan exit check simulated it on the routed netlists, where
it passed 20 of 20 checks.

.. table:: Test-mode exit

   ====  ===================================================================  ======================================
   Step  Action                                                               Result at ``u_pll``
   ====  ===================================================================  ======================================
   1     shift with ``test_mode`` and ``scan_en`` at 1, both clocks at 10 ns  ``cfg`` holds shifted data
   2     ``scan_en`` falls, and ``test_mode`` 2 cycles later, both clocks     ``cfg`` unchanged, ``bypass`` 1
         running
   3     ``ref_clk`` at 6.4 ns, ``rst_n`` and ``apb_rst_n`` asserted at the   not checked
         same instant for 8 ``apb_clk`` cycles
   4     both released together, then wait for lock (the check allowed 400    ``cfg`` 0x5120, ``bypass`` 0,
         ``apb_clk`` cycles)                                                  ``lock`` 1
   ====  ===================================================================  ======================================

Either reset asserted alone after the shift leaves ``cfg`` at 0xFFFF and
``bypass`` at 1, as the check's two self-test cases show.

7 PLL
=====

``u_pll`` multiplies ``ref_clk`` (156.25 MHz) up to the core clock. Its
setting comes from the APB-domain register ``PLL_CFG``, whose dividers N, M and
P and reset value are given in the interface document, section 2.3.
``clk_out`` runs at ``ref_clk`` x N / (M x P), and the reset value gives
1.0 GHz. Only that setting is timed, since sign-off constrains ``core_clk`` at
1.0 ns. With ``PLL_BYPASS`` or ``test_mode`` at 1, ``clk_out`` is ``ref_clk``.
``lock`` rises 64 reference cycles after ``cfg`` or ``bypass`` last changed
(409.6 ns at 156.25 MHz) and falls as soon as either changes. Outside bypass
the core domain is held in reset while ``lock`` is low, and a fall of
``lock`` sets ``LOCK_LOST``, which raises ``apb_irq`` when it is enabled.

``PLL_CFG`` and ``PLL_BYPASS`` accept a write only while the core is in
reset, so a new setting is written as the following table gives.

.. table:: Change of the PLL setting

   ====  ===============================================  ====================================================
   Step  Write                                            Effect
   ====  ===============================================  ====================================================
   1     ``CTRL.CORE_SOFT_RESET`` = 1                     the core enters reset, ``CORE_IN_RESET`` reads 1
                                                          from the next access
   2     ``PLL_CFG`` and, if needed, ``PLL_BYPASS``       ``lock`` falls, and outside bypass ``LOCK_LOST`` is
                                                          set
   3     ``CTRL.CORE_SOFT_RESET`` = 0                     the core leaves reset, outside bypass once ``lock``
                                                          is high again
   4     1 to ``IRQ_STATUS`` bit 8                        clears ``LOCK_LOST``
   ====  ===============================================  ====================================================

The PLL's pins are given in the following table, generated from its abstract
(``python3 scripts/pin_table.py views/es_pll.lef``). Positions are in the
PLL's own frame. Its supply pins are M7 stripes of 0.8 x 26 um, seven of
``VDDA`` and eight of VSS, alternating every 2.5 um. The abstract blocks M1 to
M4 and M6 over the whole macro, M5 above its pins and M7 between its supply
stripes.

.. table:: Pins of es_pll, west to east

   =====  ==============  =====  ======  ============  ===========
   Side   Pins            Count  Layers  First x (um)  Last x (um)
   =====  ==============  =====  ======  ============  ===========
   south  ``cfg[0..7]``   8      M5      1.74          15.18
   south  ``bypass``      1      M5      17.1          17.1
   south  ``ref_clk``     1      M5      19.02         19.02
   south  ``clk_out``     1      M5      20.94         20.94
   south  ``lock``        1      M5      22.86         22.86
   south  ``cfg[8..15]``  8      M5      24.78         38.22
   =====  ==============  =====  ======  ============  ===========

The Liberty views give the PLL the figures of the following table at every
corner.

.. table:: PLL timing view

   ===============  =========  ========================  ===================================================
   Pin              Direction  Capacitance (fF)          Timing
   ===============  =========  ========================  ===================================================
   ``ref_clk``      in         1.5                       clock, slew at most 160 ps
   ``cfg``          in         0.8                       none, static, bounded to 10 ns by the SDC
   ``bypass``       in         0.8                       none, static, bounded to 10 ns by the SDC
   ``clk_out``      out        load at most 184.32       one arc from ``ref_clk`` (the bypass path), and the
                                                         SDC defines the locked clock on this pin
   ``lock``         out        load at most 46.08        none, asynchronous, bounded to 1 ns by the SDC
   ===============  =========  ========================  ===================================================

The views draw 3 mW of leakage from ``VDDA`` at every corner. The behavioural
model measures the reference period and divides it as above, stops
``clk_out`` while a divider is 0, and counts 64 reference edges for lock. Its
output loop reads ``cfg`` itself, so ``clk_out`` starts again as soon as
``cfg`` holds three non-zero dividers, whichever process a change of ``cfg``
wakes first; the project also runs the model alone in Icarus Verilog
(own checks, section 8.4). It
models no jitter, duty-cycle error, frequency range or supply dependence. The
30 ps setup uncertainty of every clock includes the PLL's jitter.

8 IR drop and power
===================

The static drop limit of 2.5% on each core rail is shared between the levels,
since their drops add. The partition holds 0.5% and the top 2.0%. ``VDDA``,
which only the top carries, is held to 2.0%. The following table gives the
drops, each from the sign-off drop check of its level at TT (0.70 V) with
the activity of the bench's workload run.

.. table:: Static drop

   ==============  ========  =========  ========  =========  ============================================
   Level           Rail      Limit (%)  Drop (%)  Drop (mV)  Worst point (um)
   ==============  ========  =========  ========  =========  ============================================
   ``es_port``     VDD       0.5        0.36      2.51       (62.991, 65.07) of the partition
   ``es_port``     VSS       0.5        0.41      2.90       (63.045, 68.04) of the partition
   ``duvetyn_es``  VDD       2.0        1.24      8.70       ``u_port5``, (294.408, 128.607)
   ``duvetyn_es``  VSS       2.0        1.62      11.30      clock buffer of port 0's tap, (25.542, 9.18)
   ``duvetyn_es``  ``VDDA``  2.0        0.15      1.04       ``u_pll``, (359.552, 224.76)
   ==============  ========  =========  ========  =========  ============================================

The partition's analysis feeds it at its M6 supply pins as ideal supplies. The
top's feeds the bump points and draws each partition's power as its own run
gave it. Added, the two levels give 1.60% on VDD and 2.03% on VSS. The sum is
a bound rather than a measurement, because the two worst points need not
coincide.

The power of the workload is given in the following table. The partition's
figure comes from its own sign-off run, with the workload's APB clock at 4 ns,
and the top's from the workload at the APB clock's specified 10 ns, both at TT
in ``func``. The activity comes from a simulation without cell delays, so
glitch power is left out.

.. table:: Power of the workload

   ================  ==========  ========================================================
   Part              Power (mW)  Source
   ================  ==========  ========================================================
   One ``es_port``   60.68       partition sign-off, of which the ten memories 55.15
   Eight partitions  485.48      the top's sign-off, each partition at 60.68
   PLL               3.00        the top's sign-off, the leakage on ``VDDA`` of the PLL's
                                 Liberty view
   Top's own cells   9.01        the top's sign-off, per instance
   Top, total        497.49      the top's sign-off
   ================  ==========  ========================================================

9 Hand-off views
================

``make handoff`` writes the hand-off of both levels into ``build/handoff``
from their final databases, with the PLL's committed views and behavioural
model beside them. The layout tool writes every file that describes a layout
from the database, so no sign-off run is needed first. The following table
gives the files of each level and their corners and modes.

.. table:: Hand-off views

   =========================  ==========================================================================
   Files (level L)            Corners, modes and content
   =========================  ==========================================================================
   ``L.odb``, ``L.gds``       final database and merged GDS; in the top's GDS the memories and the PLL
                              are empty cells
   ``L.def``                  DEF of the final database, the top's with the keep-out blockages
   ``L.v``                    routed netlist without taps, fill and decap cells
   ``L.lef``                  abstract with every used layer blocked
   ``L_{ss,tt,ff}.lib``       Liberty at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, one corner
                              a session
   ``L_{SS,TT,FF}.spef``      extraction with each corner's rules
   ``L_{func,shift}.sdc``     each mode's constraints as written on the final layout, with the
                              reference register of every port budget named
   ``es_pll.lef``, ``.lib``   the PLL's abstract and Liberty at SS, TT and FF
   ``es_pll*.sv``             the PLL's behavioural model and its control
   =========================  ==========================================================================

Every rule that writes a file also writes a record with the file's SHA-256,
its make target and the SHA-256 of the database and the other inputs that it
read. ``make handoff`` then times the partition's Liberty views against its
routed layout at each corner, which must agree within 5 ps, and checks the
records. It writes ``MANIFEST.txt`` with the commit and each file's SHA-256,
make target and database only when no view is missing and none was written
from another layout. The rules of both checks are in *Duvetyn-ES own checks*,
section 8. In the release run the views agreed with the layout within 0.8 ps
at every corner (-0.8 ps at SS on ``egr_data[69]``), and the manifest lists
32 files. It marks commit 7e2a2b9 as differing from the working tree, because
``RECORD=1`` had rewritten ``runs/signoff.csv``, the only file changed.

The kit has one set of extraction rules with one model, so the three SPEF
files of a level hold the same extraction. The top's Liberty has arcs only
for the APB ports, the resets, ``scan_en`` and ``scan_out[16]``, all against
``apb_clk``, and the bypass from ``ref_clk`` to ``edge_clk``, because
``core_clk`` is defined at the PLL's output inside the top. Its switch-core
edge is handed off through the netlist, SPEF and SDC. The PLL's views and
model are the project's own stand-ins for the analog PLL.

10 Estimates
============

The memory ``fakeregfile_128x64`` has a typical timing view only, which
sign-off and flat timing derate by a further 10% at every corner. The figures
of the following table rest on it and are estimates.

.. table:: Figures resting on the memories' typical view

   ==============================  ===============  ==========================================================
   Figure                          Value            Why
   ==============================  ===============  ==========================================================
   Partition setup and hold slack  +17.0, +10.5 ps  worst over paths that include those through the memories
   Top setup and hold slack        +25.4, +16.9 ps  the partitions are timed by views written with the
                                                    memory's typical view at every corner
   Flat setup and hold slack       +7.1, +10.8 ps   worst over paths that include those through the memories
   Insertion delay and skew, SS    493.1, 22.0 ps   the memory clock pins are among the sinks, with their load
                                                    from the typical view
   Partition Liberty views         SS, TT, FF       written with the memory's typical view at every corner
   Partition budget slack          section 5        the partition's own paths include the memories
   Partition and top power         section 8        the memories' 55.15 mW comes from the typical view
   Static drop of both levels      section 8        drawn from that power
   ==============================  ===============  ==========================================================

11 Not checked
==============

The following table lists what was not checked, or was checked only in part,
and why.

.. table:: Items not checked

   ==========================================  ==============================================================================
   Item                                        Reason
   ==========================================  ==============================================================================
   The layout flow's own LVS step              Not run, because the sign-off command runs LVS. ASAP7 has no LVS deck, so
                                               that check traces the GDS's metal and vias to the cells' pins and extracts no
                                               device. The memories and the PLL are taken as their LEF pins, and the top
                                               traces the partitions to their pins.
   DRC over the whole die                      The sign-off deck ran on 36 of the partition's 176 windows and 346 of the
                                               top's 1,728. Markers of rules that stock blocks also break (18,190 in 11
                                               rules, 326,732 in 16) are not judged.
   Antennas                                    The kit has no antenna rules, so sign-off's antenna check did not apply.
                                               Neither abstract carries antenna data, so a chip-level antenna check gets
                                               no gate or diffusion areas at the block's pins.
   Noise and current-source models             The Liberty views are NLDM tables only, with no noise or CCS data.
   On-chip variation                           No OCV tables beyond the SDC's flat derates (5%, and 10% more on the memory),
                                               which are already inside the partition's views.
   Power in the partition's views              Its Liberty views hold no power data, so chip power must take the figures
                                               of section 8.
   RC corners and crosstalk                    One set of RC rules serves every corner, so the three SPEF files of a level
                                               are identical. Crosstalk was not analysed.
   Timing view of the top                      Its Liberty has arcs only against ``apb_clk`` and for the bypass (section 9),
                                               so the switch-core edge must be timed from the netlist, SPEF and SDC.
                                               Neither the top's views nor the PLL's are compared with a layout.
   Memory and PLL layouts                      Empty cells in the GDS, to be merged at chip level.
   Reference registers of the budgets          The hand-off SDCs name, with ``-reference_pin``, the register clock pin
                                               nearest the mean arrival, as chosen on the final layout, and need nothing
                                               else. The project's own SDCs choose it with the sign-off command's
                                               procedures, so a changed layout needs those procedures to write new ones.
   ``ref_clk`` bump and via stack              Placed by the chip (section 3). Neither was drawn or checked here.
   Chip wires over the block                   Not planned, since M8 and M9 carry the supply mesh.
   Other PLL settings than 0x5120              Not timed. The PLL itself is a behavioural model.
   Dynamic drop, electromigration, ESD         Not analysed. Only static drop at TT was run.
   Supply order of VDD and ``VDDA``            Not analysed.
   Metal density fill                          Not inserted (the flow's ``USE_FILL`` is not set).
   Partition netlist against the RTL           The final netlist matches the RTL by proof on every output, clock and reset,
                                               but 7,394 of 23,261 compare points, the memories' inputs among them, rest on
                                               64 random runs of 20,000 cycles. Both levels' final netlists are proved equal
                                               to their synthesized ones, and the top's to its RTL, with ``scan_en`` and
                                               ``test_mode`` at 0.
   ==========================================  ==============================================================================
