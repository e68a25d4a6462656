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

Two more checks, of the partition's timing views and of the hand-off, run
under rules of their own (section 8), as does the self-test of the script
that prints the integration notes' pin tables (section 8.3) and the check
of the PLL's behavioural model (section 8.4).

The stage that the checks read is ``6_final`` for both levels unless
``CHECK_PORT_STAGE`` or ``CHECK_TOP_STAGE`` names another saved stage. Each
run writes its netlists afresh from the layout databases. ``make
check-own-eco`` runs the same checks on the ECO'd layouts of release 1.1,
with their views and the patched RTL, and ``make check-own-eco12`` on those
of release 1.2, which ``make signoff`` runs. Every step reads the layouts of
the release that it judges, the floorplan checker of the targets step
included.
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
``scan_out[16]``. The chains must hold every scan flop of the netlists but
the spare flops of release 1.1 (``spare_*``), whose inputs are tied low. A
spare flop whose D a later metal-only change joined to logic is a register
again, and its chain must hold it, as the floorplan checker requires too.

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

In ``shift`` a session also finds the top chain's step from its last
``core_clk`` flop to its first ``apb_clk`` flop, the one ``apb_clk`` scan
flop whose scan input a ``core_clk`` flop drives, and gives the step's setup
and hold slack (``chain_step``), or ``untimed`` where no constrained path
reaches it. The session stops unless it finds exactly one such step. Its
report adds the step's two paths in full and the worst paths between the
two clocks both ways.

Each session writes a summary of one figure a line, the latency of every
sink, and a report of the worst paths and the tree. Without SPEF a level fails with a message. For a trial,
``FLAT_PARASITICS=estimated`` takes each level's parasitics from the
placement in its DEF, and every summary is then marked as estimated.
Crosstalk, IR drop and the clock tree inside the memory are left out.

Each session also reports the port budgets of ``es_port`` as the whole design
sees them. The pins of every instance are taken in the six groups of the
partition's SDC, each with the late and early budgets that the SDC gives it
in the session's mode, as the *Duvetyn-ES design specification* lists them in
section 8. Times are in ps from the instance's reference, the mean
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
each level to its own budgets. ``scripts/budget_table.py`` turns the four
summaries into the specification's table of both sides' slack against every
budget, and stops on a summary or a group line that is missing or that it
cannot read. The partition's SDC counts input setup and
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
   Top chain's step in          timed, slack of at       flat timing in ``shift``: setup at SS, hold
   ``shift``                    least 0                  at SS and FF; no such figure in ``func``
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
   Scan shift      a spare pattern that names the chained           the chains hold more flops than the
                   ``irq_status`` flops                             netlist's count
   Reset           the APB ready register without its reset         ``apb_pready`` unknown after the release
   Targets         skew, insertion delay, setup, hold or            that figure failed
                   ``edge_clk`` beyond its limit
   Targets         loaded nets without parasitics                   that figure failed
   Targets         estimated parasitics, an unknown line, a         the check fails without judging
                   missing corner
   Targets         a block with 4 of 10 cells SLVT                  SLVT share of 40.9% failed
   Targets         the top chain's step untimed for hold, missing   the step's figure failed
                   hold by 40.1 ps, or given no figure in
                   ``shift``; a step figure in ``func``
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

Two checks of release 1.2 run under rules of their own. ``make
check-find-nets-selftest`` takes the driver of the carry away from a copy of
release 1.1's netlist, and the ECO's net search must then fail and name the
carry. ``make eco12-resize-older`` runs release 1.2's resize run on the RTL
of releases 1.1 and 1.0, where it must fail on the two-to-one shrink with a
phase-9 hang or a dropped word; with release 1.2's RTL in place of 1.1's it
was seen to fail as it should, since the run then passes.

8 Partition view and hand-off
=============================

8.1 Partition view against its layout
-------------------------------------

The top is timed by the partition's Liberty views, and sign-off does not
compare those views with the partition's layout. ``make check-abstract``
does, at SS, TT and FF, for the views that the top reads (the folder that
``ABSTRACT_VIEWS`` names, ``build/es_port/views`` unless set). Each corner is
timed in two sessions that load that corner's cell libraries alone. Both read
the views' own SDC, which is the partition's SDC without its
``set_driving_cell`` lines in the layout flow's mode, with the clocks
propagated and a source latency of 0, as the views are written. The first
session times the routed partition with its hand-off SPEF of the corner. The
second times the view itself, as one cell inside a wrapper with the
partition's ports. Each session lists, for every port other than ``clk``, the
early and late times of both transitions for the rising edge of ``core_clk``,
as given in the following table.

.. table:: Figures of the view check

   ============  =================================  =====================================
   Ports         Early                              Late
   ============  =================================  =====================================
   Inputs        hold required time                 setup required time
   Outputs       earliest clock-to-output arrival   latest clock-to-output arrival
   ============  =================================  =====================================

The timer applies the view's conventions as the top applies them. The view's
arcs leave out the SDC's derates, which the parent adds, its setup and hold
values include them, and neither includes the clock uncertainty. The check
fails when a figure differs between the two sessions by more than 5 ps, when
a port or a figure is timed on one side only, and when a session fails or
prints a line that the check does not recognize. Each corner reports its
worst difference and the pin where it occurs.

The tolerance of 5 ps is a sixth of the setup uncertainty and less than half
of the 13 ps that the revised budgets leave on the control outputs
(*Duvetyn-ES design specification*, section 8), so a view within it cannot
move a boundary path across that margin. A good view differs by less than a
picosecond, which is interpolation in the view's tables, while the worst
figure of a view of an earlier stage or of another corner is off by 82 ps or
more. The following table gives the result for the views and the routed
partition of the clean ``make signoff`` run of commit 7ebf622, with 1,430
figures of 380 ports compared at each corner.

.. table:: View check on commit 7ebf622

   ======  ================  ===========================================
   Corner  Worst difference  Figure
   ======  ================  ===========================================
   SS      -0.7 ps           ``cfg_rdata[7]``, clock to output, rise, early
   TT      -0.5 ps           ``cfg_rdata[7]``, clock to output, rise, late
   FF      +0.3 ps           ``map_ready``, clock to output, fall, late
   ======  ================  ===========================================

``make check-abstract-selftest`` times the views listed in
``tests/cases/abstract``, each of which must give the result in the following
table.

.. table:: Bad views of the view check

   ===========================================  =======  ============================================
   View                                         Corner   Result
   ===========================================  =======  ============================================
   ``6_final``, SS                              SS       passes
   ``6_final``, FF                              SS       fails, worst -200.1 ps at ``map_ready``
   ``4_cts``, SS, estimated wires               SS       fails, worst +82.1 ps at ``seg_empty``
   ``3_place``, SS, ideal clock                 SS       fails, worst -235.1 ps at ``irq``
   ===========================================  =======  ============================================

The check leaves out the view's clock tree arcs, which give the top's tree the
partition's insertion delay, its minimum period and pulse width, its pin
capacitances and limits, and every load other than the SDC's 4 fF. The ports
that no path of ``core_clk`` reaches on either side are counted and not
compared: ``cfg_rdata[31:25]``, ``cfg_wdata[31:18]``, ``test_mode`` and the
falling ``rst_n``. The modes ``func`` and ``shift`` are not timed, because the
views are written in the layout flow's mode.

8.2 Hand-off manifest
---------------------

``make handoff`` writes the hand-off of both levels into ``build/handoff``
from their final databases, and the PLL's committed views and behavioural
model beside them. The following table lists the files of each level. The
layout tool writes every file that describes a layout from the database, so
no sign-off run is needed first.

.. table:: Hand-off files of a level

   ======================  ==================================================================
   File                    Content
   ======================  ==================================================================
   ``L.odb``, ``L.gds``    final database and the flow's merged GDS
   ``L.def``               DEF of the final database
   ``L.v``                 netlist without taps, fill and decap cells
   ``L.lef``               abstract with every used layer blocked
   ``L_{ss,tt,ff}.lib``    Liberty of one corner, written as the partition's views are, the
                           top with the partition's and the PLL's views of the same corner
   ``L_{SS,TT,FF}.spef``   extraction with the corner's rules
   ``L_{func,shift}.sdc``  the mode's constraints as the timer writes them after reading the
                           level's SDC on the final layout at SS, with the budgets' reference
                           registers named
   ======================  ==================================================================

The kit has a single set of extraction rules with one model, so the three
SPEF files of a level hold the same extraction. The top's Liberty has arcs
only for the APB ports, the resets, ``scan_en`` against ``apb_clk``,
``scan_out[16]`` and the bypass from
``ref_clk`` to ``edge_clk``, because ``core_clk`` is defined at the PLL's
output inside the top. Its switch-core edge is handed off through the
netlist, SPEF and SDC.

Every rule that writes a file also writes a record of it, which holds the
file's SHA-256, its make target, the SHA-256 of the database that it read
and that of every other input. ``make handoff`` times the partition's
hand-off views against its layout as in section 8.1, and then runs
``make check-handoff``, which fails on any of the faults in the following
table and writes ``MANIFEST.txt`` only when it finds none. The manifest
gives the commit, marked when the working tree differs from it, the SHA-256
of both levels' databases, and for each file its SHA-256, make target and
the database that it describes.

.. table:: Faults of the hand-off

   ==========================================================  ==========================================
   Fault                                                       Example
   ==========================================================  ==========================================
   a file missing or empty                                     a corner's SPEF not written
   a file that no rule writes                                  a view left from an earlier run
   a file without a record, or not the file that it records    one mode's SDC copied over another
   a file written from another database than the level's       a view written from ``4_cts.odb``
   a file that read another input than the one handed off      the top's Liberty read another partition
                                                               view
   an input that has changed or gone since it was read         the level's SDC edited after the hand-off
   a GDS whose top cell, outline or count of each placed cell  the top's GDS in place of the partition's
   differs from the level's DEF
   ==========================================================  ==========================================

The top's record also holds the partition's abstract and GDS that the top's
flow reads, and both must be the ones handed off.
``make check-handoff-selftest`` edits a copy of the hand-off and its records
for each line of ``tests/cases/handoff``, and each must fail with its message,
or pass where nothing is edited. Its cases are a deleted SPEF, a deleted
record, the partition's SS view written from ``4_cts.odb``, the top's GDS in
place of the partition's, the ``shift`` SDC over the ``func`` SDC, and a file
that no rule writes.

The check judges where each file came from, and the GDS by its cells, not
what the views say. Timing of the partition's views is judged by the view
check above, and the top's views and the PLL's committed views are judged by
nothing here. The records of the top's database hold the partition's abstract
and GDS as they stand when the hand-off is made, not as the top's flow read
them.

8.3 Pin tables of the integration notes
---------------------------------------

``scripts/pin_table.py`` prints the generated pin, outline and supply tables
of the integration notes from the top's DEF and from the LEF abstracts. It
stops with a message, and prints no table, when a layout does not fit the
tables: a macro without a size, a pin without a shape or placement, a turned
macro or pin, a missing row, a count of pins that differs from the ``PINS``
statement, a pin group split along its edge, a port group whose pins stand
in another order than the other ports', or a macro's signal pins on more
than one side. ``make check-pin-table-selftest``, which ``make test`` runs,
tabulates two small layouts in ``tests/cases/pin_table`` (a top with two
partitions and an abstract) and compares the output with the committed
tables, whose figures were compared with those layouts when they were
written, and runs one layout with each fault above, each of which must fail
with its own message. A changed figure in a committed table was seen to fail
the check. The check says nothing of the real layouts' tables beyond what
the script reads.

8.4 PLL model in an event-driven simulator
------------------------------------------

The PLL's behavioural model goes to chip integration with the hand-off, so
it must behave the same in any simulator. ``make check-pll-model``, which
``make test`` runs, simulates the model alone in Icarus Verilog
(``tb/pll_model_tb.sv``), with a 6.4 ns reference and ``bypass`` at 0, and
counts the rising edges of ``clk_out`` in the 100 ns after each of three
changes of ``cfg``: from unknown, as at power-up, to 0x5120 (1.0 GHz, 99 to
101 edges), from 0x0000 to 0x5120 (the same), and from 0x5120 to 0x5124
(1.125 GHz, 112 or 113 edges). It also requires ``clk_out`` at 0 while
``cfg`` is 0x0000, and passes only on the bench's closing ``PLL MODEL PASS``
line with all three windows passed. ``make check-pll-model-selftest`` runs
the same bench on a copy of the model patched by
``tests/cases/pll_model/stale_cfg_wait.patch``, whose output loop waits on
``cfg`` and then reads continuous assignments of ``cfg``'s fields; Icarus
Verilog resumes the loop before it updates them, so the clock stays stopped,
and the self-test requires both of the first two windows to fail with no
edge. The check covers these three changes and the bench's reference
period only; it does not run the model with ``bypass`` at 1 or measure its
lock time.

