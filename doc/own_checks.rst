.. ======================================================================
.. own_checks.rst: checks of the project beside sign-off
.. ======================================================================

=======================
Duvetyn-ES own checks
=======================

1 Checks
========

The sign-off command judges each level on its own. Five checks of the
project cover what it leaves out: a scan shift through every chain, the exit
from scan test, a four-state simulation of the reset, timing across both
levels at once, and the targets of the *Duvetyn-ES design specification*
(section 8) that no level can measure alone. Each check reads the saved layouts of the partition
and the top without building them, and fails when an input is missing, a
tool ends with an error, a run takes too long or a report holds a line that
the check does not recognize. A figure that was not measured is never
reported as passed.

The checks are listed in the following table. ``make check-own`` runs all five
and reports every failure.

.. table:: Own checks

   ===================  =====================================================  ===========================================
   Rule                 Check                                                  Input
   ===================  =====================================================  ===========================================
   ``check-scan``       a pattern through each of the 17 scan chains           netlists of both levels at a saved stage
   ``check-scan-exit``  PLL setting and registers after leaving scan test      netlists of both levels at a saved stage
   ``check-reset-x``    control outputs known after reset, starting from X     RTL, with the PLL's behavioural model
   ``flat-timing``      slack, insertion delay and skew over both levels,      netlists and SPEF of both levels
                        port budgets across the partitions' boundary
   ``check-targets``    SLVT share, flat timing figures, floorplan targets     netlists, flat timing summaries, final DEF
   ===================  =====================================================  ===========================================

The stage that the checks read is ``6_final`` for both levels unless
``CHECK_PORT_STAGE`` or ``CHECK_TOP_STAGE`` names another saved stage. Each
run writes its netlists afresh from the layout databases.
``check-scan-es_port`` shifts through the partition's two chains alone, from
its own pins, at a stage that the top has not reached.

2 Scan shift
============

The whole design is simulated from the netlists of both levels, with the
kit's cell models and the behavioural models of the memory and the PLL. The
simulator runs in four states, so an unknown value that reaches a scan
output fails the compare. ``test_mode`` and ``scan_en`` are held at 1, both
resets inactive, every other input at 0, and ``ref_clk`` and ``apb_clk`` run
together at 10 ns. The PLL passes ``ref_clk`` in bypass, so one run covers the
16 chains of the partitions, which reach the top's pins through
``u_port0`` to ``u_port7``, and the top's own chain from ``scan_in[16]`` to
``scan_out[16]``.

Each chain is first traced in the netlist from its ``scan_in`` pin, through
buffers, inverters and partition ports, to find its flops and inversions.
Every ASAP7 scan flop drives only ``QN``, so a chain of N flops and K
inverters returns the pattern N cycles later, inverted N + K times. Each chain
gets a pattern of its own, 64 bits longer than the longest chain, and the run
lasts until the whole pattern has left every chain. The following table gives
what makes a chain fail.

.. table:: Scan failures

   ===============================================  =========================================
   Finding                                          Result
   ===============================================  =========================================
   a chain that is not stitched, forks or loops     failed as not simulated, never as passed
   a chain that ends at another ``scan_out`` bit    failed
   any output bit that differs from the pattern     failed, with the first cycle in error
   flops in chains fewer than scan flops placed     failed
   ===============================================  =========================================

The cell models have no delays. Each flop and latch output is given 0.1 ns
in the run-time copy of the models, so that a zero-delay clock tree of
uneven depth cannot pass a bit through two flops in one edge. The kit ships
RVT models alone, so the LVT and SLVT cells are copies of them under their
own names. Timing of the shift path is left to flat timing and sign-off, and
capture cycles, memory contents and the functional paths are not simulated.

3 Scan exit
===========

Scan shifting leaves arbitrary bits in ``PLL_CFG`` and ``PLL_BYPASS``, and
only ``rst_n`` and ``apb_rst_n`` asserted together after ``test_mode`` falls
return them to their reset values (*Duvetyn-ES interface*, section 2.5). The
check simulates that sequence on the same netlists, cell models and
behavioural models as the scan shift. The chains are traced as for the shift,
and the bits shifted in are chosen from each flop's position and inversions
so that every scan flop holds 1 when the shift ends. That sets every bit of
``PLL_CFG``, ``PLL_BYPASS`` and ``CORE_SOFT_RESET``. A chain that is not whole
fails the check, because its flops cannot be set.

The run follows the steps in the following table. The PLL's pins are read at
``u_pll``, the inputs of the black box in the top's netlist.

.. table:: Steps of the scan exit

   =============  ====================================================================  =====================================
   Step           Stimulus                                                              Check at ``u_pll``
   =============  ====================================================================  =====================================
   Shift          ``test_mode`` and ``scan_en`` at 1, both resets inactive,             ``cfg`` known and not 0x5120
                  ``ref_clk`` and ``apb_clk`` together at 10 ns, one cycle for each
                  flop of the longest chain
   Test mode off  ``scan_en`` falls, and ``test_mode`` 2 cycles later, with both        ``cfg`` known and not 0x5120,
                  clocks running                                                        ``bypass`` 1
   Reset          ``ref_clk`` at 6.4 ns, ``rst_n`` and ``apb_rst_n`` asserted at the    none
                  same instant for 8 ``apb_clk`` cycles and released together
   Release        until ``lock`` rises, at most 400 ``apb_clk`` cycles, then 16         ``cfg`` 0x5120, ``bypass`` 0,
                  cycles more                                                           ``lock`` 1
   Reads          the registers of the next table over APB, one at a time               values of the next table
   =============  ====================================================================  =====================================

Each read must complete within 40 ``apb_clk`` cycles of its access phase,
without ``apb_pslverr``, and return the value given in the following table.
The reads of the core registers also show that the bridge and every partition
have left the shifted state.

.. table:: Reads after the scan exit

   ========================  ====================  ============
   Register                  Address               Value
   ========================  ====================  ============
   ``ID``                    0x0000                0x4445_5331
   ``CTRL``                  0x0004                0x0000_0000
   ``PLL_CFG``               0x0008                0x0000_5120
   ``PLL_BYPASS``            0x000C                0x0000_0000
   ``STATUS``                0x0010                0x0000_0001
   ``IRQ_STATUS``            0x0014                0x0000_0000
   ``MAP_ARM``               0x0100                0x0000_0000
   ``RESIZE_STATUS`` of p    0x1C04 + 0x1000 p     0x0000_0002
   ========================  ====================  ============

An unknown value at any checked pin or in any read fails the check. The cell
models have no delays, as in the scan shift. Capture cycles other than the
two between ``scan_en`` and ``test_mode``, memory contents, traffic after the
exit and a reset shorter than 8 ``apb_clk`` cycles are not simulated.

4 Four-state reset
==================

The testbench drives the top's pins only. Every register starts unknown,
``rst_n`` and ``apb_rst_n`` are asserted from time 0 for 32 ``apb_clk``
cycles and then released, ``ref_clk`` runs at 6.4 ns, and the calendar runs
on ``edge_clk`` with a grant and an ingress word of unknown data in every
slot, none of them assigned to a channel. After the PLL has locked, five APB
reads reach the top's registers in both domains and two ports. The control
outputs are ``egr<p>_valid``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``,
``scan_out`` and ``edge_clk``, and the data outputs are ``egr<p>_data`` and
``apb_prdata``. The following table gives the rules.

.. table:: Rules of the reset check

   ================  ==============================================================
   Outputs           Rule
   ================  ==============================================================
   control           0 or 1 from 16 ``apb_clk`` cycles after the assertion to the end
   data              reported, may stay unknown
   every APB read    answered within 40 ``apb_clk`` cycles
   ================  ==============================================================

Outputs are sampled between the edges of ``ref_clk``, ``apb_clk`` and
``edge_clk``. The run lasts about 3.3 us of simulated time. It leaves out the
assertions of the RTL, because those of the partition fire at the first clock
edge, while the partition's own reset register is still unknown. A reset of
one domain alone, resets in mid-traffic and the netlists are not covered here.

5 Flat timing
=============

Both levels' netlists are read and linked at the top, the top's SPEF is read
for the top, and the partition's SPEF for each of ``u_port0`` to ``u_port7``.
The top's SDC is read in the mode ``func`` or ``shift``, with the clocks
propagated, and each mode is timed at SS and at FF in a session of its own. The
SDC's derates apply throughout, and the memory keeps the further 10% that
each level's sign-off gives its typical-only view, so every figure that
passes through a memory is an estimate.

The figures are defined in the following table. Latencies are the late
rising arrivals of ``core_clk`` at one corner less the arrival at
``u_pll/clk_out``.

.. table:: Flat timing figures

   ==================  =====================================================================
   Figure              Definition
   ==================  =====================================================================
   Annotation          nets with a load but no parasitics, tie cells left out
   Setup, hold         worst slack and total negative slack of the whole design
   Insertion delay     greatest latency at a flop clock pin or a memory clock pin
   Skew                greatest less least of those latencies, over both levels
   OCV spread          latest late arrival less earliest early arrival, for reference
   ``edge_clk``        latency at the ``edge_clk`` pin less the mean over the edge registers
   ==================  =====================================================================

Each session writes a summary of one figure a line, the latency of every
sink, and a report of the worst paths and the tree. Without SPEF a level fails with a message. For a trial,
``FLAT_PARASITICS=estimated`` takes each level's parasitics from the
placement in its DEF, and every summary is then marked as estimated.
Crosstalk, IR drop and the clock tree inside the memory are left out.

Each session also reports the port budgets of ``es_port`` as the whole design
sees them. The pins of every instance are taken in the six groups of the
partition's SDC, each with the late budget that the SDC gives it in the
session's mode (500 ps, and 2000 ps for the scan pins in ``shift``) and an
early budget of 0. Times are in ps from the instance's reference, the mean
arrival of ``core_clk`` at its registers midway between early and late, which
is the mean that ``at_mean_arrival`` takes. Only paths launched by
``core_clk`` count. An input is read at the partition's first cells and an
output at the cell that drives it, so the short wire inside the pin counts as
outside the partition. The figures are defined in the following table, where
the period is that of ``core_clk`` in the mode.

.. table:: Port budget figures

   ======  ==============================  ====================================  ===============================================
   Figure  Input pins                      Output pins                           Meaning
   ======  ==============================  ====================================  ===============================================
   late    latest arrival                  period less 30 ps less the earliest   time that the top takes, against the late budget
                                           setup required time
   room    earliest setup required time    period less 30 ps less the latest     largest late budget that the partition's own
                                           arrival                               paths allow
   early   earliest arrival                8 ps less the latest hold required    least time that the top takes, against the
                                           time                                  early budget
   need    latest hold required time       8 ps less the earliest arrival        smallest early budget that the partition's hold
                                                                                 paths allow
   ======  ==============================  ====================================  ===============================================

The summary gives one line for each group, ``boundary_<group>``, with the
worst instance and pin of each figure and whether the present budget holds,
and by how much. A budget holds on the late side when late is no greater than
it, and on the early side when early is no less than it. The report lists the
same figures for every instance, with the number of pins timed. Pins that no
path of ``core_clk`` reaches, such as ``scan_en`` and ``test_mode`` under case
analysis, unused configuration bits and tied read bits, are left out of the
figures. These figures are reported and not judged, because sign-off holds
each level to its own budgets. The partition's SDC counts input setup and
output hold from the late arrival of its reference register and the other two
from the early one, so a budget judged against the midpoint keeps about half
of the partition's own spread between early and late in hand. A group pattern
that matches no pin of an instance, or a pin other than ``clk`` outside every
group, stops the session.

6 Targets
=========

The following table gives the targets and where each figure comes from.

.. table:: Targets

   ===========================  =======================  ============================================
   Target                       Limit                    Figure
   ===========================  =======================  ============================================
   SLVT share                   at most 32% of cells     cells of both netlists, a partition counted
                                                         once for each instance, fill, decap and tap
                                                         cells left out
   Setup                        slack of at least 0      flat timing, SS, both modes
   Hold                         slack of at least 0      flat timing, SS and FF, both modes
   Insertion delay              at most 600 ps           flat timing, every corner and mode
   Skew over both levels        at most 100 ps           flat timing, every corner and mode
   ``edge_clk`` offset          within 100 ps            flat timing, against the edge registers'
                                                         mean, as one more leaf of the tree
   Partition utilization        52%, with the floorplan  floorplan checker on the final layout
                                targets' tolerance
   Channels between partitions  at most 10 um            floorplan checker on the final layout
   Pin order                    the switch core's order  floorplan checker on the final layout
   PLL keep-out                 5 um, no cell or M1-M4   floorplan checker on the final layout
   ===========================  =======================  ============================================

Flat timing must cover all eight partitions, at least one flop and one memory
clock pin, and both modes at both corners, with parasitics on every net that
has a load. A summary from estimated parasitics always fails, and ``--trial``
shows its figures against the limits.

7 Bad inputs
============

Each check has been seen to fail on inputs made to break it, which
``make check-own-selftest`` runs again. The following table lists them. Scan
cases edit a copy of the stage's netlists, and reset cases patch a copy of
the RTL.

.. table:: Bad inputs

   ==============  ===============================================  ==========================================
   Check           Input                                            Failure
   ==============  ===============================================  ==========================================
   Scan shift      scan input of a flop of chain 16 tied to 0       chain 16 compares wrong bits
   Scan shift      scan inputs of two flops of the partition's      the second chain of every partition
                   second chain swapped                             compares wrong bits
   Scan shift      chain 16 left as before stitching                chain 16 failed as not simulated
   Reset           the APB ready register without its reset         ``apb_pready`` unknown after the release
   Targets         skew, insertion delay, setup, hold or            that figure failed
                   ``edge_clk`` beyond its limit
   Targets         loaded nets without parasitics                   that figure failed
   Targets         estimated parasitics, an unknown line, a         the check fails without judging
                   missing corner
   Targets         a block with 4 of 10 cells SLVT                  SLVT share of 40.9% failed
   Scan exit       ``rst_n`` asserted alone after the shift         ``cfg`` 0xffff and ``bypass`` 1 at
                                                                    ``u_pll`` after the reset, and wrong
                                                                    reads of the top's registers
   Scan exit       ``apb_rst_n`` asserted alone after the shift     ``cfg`` 0xffff and ``bypass`` 1 at
                                                                    ``u_pll`` after the reset, and wrong
                                                                    reads of ``PLL_CFG`` and ``PLL_BYPASS``
   ==============  ===============================================  ==========================================

The scan exit's cases are listed in ``tests/cases/scan_exit`` and run by
``make check-scan-exit-selftest``, each as a whole simulation of the
netlists.
