.. ======================================================================
.. verification.rst: test plan of the top-level testbench
.. ======================================================================

=============================
Duvetyn-ES verification plan
=============================

1 Testbench
===========

The design is verified at its top level, ``duvetyn_es``, by one
self-checking testbench, ``duvetyn_es_tb``. The eight partitions are tested
where they stand, through the top's pins, so every copy of ``es_port`` is
driven and checked. The testbench and its reference model were written from
the *Duvetyn-ES design specification* and the *Duvetyn-ES interface*, without
reference to the RTL, and they do not reach inside the design.

The testbench drives ``ref_clk`` and ``apb_clk`` and takes the core clock from
``edge_clk``. A calendar counter steps through slots 0 to 79 on the core clock
and gives every port the same slot on its ingress and grant pins in each
cycle, with ``mf_start`` high in slot 0. On every port, one source per channel
sends words into the slots that the active ingress map gives the channel, and
the grant generator grants every slot unless a run masks or thins the grants.
Inputs are driven with nonblocking assignments on the rising edge of the core
clock, and outputs are sampled on the same edge.

Every word carries a tag of 32 bits (port, channel and a sequence number) in
bits 31:0 and a hash of the tag in bits 127:32. A word that is corrupted,
lost, repeated, delivered out of order or delivered on another channel differs
from the expected one. Sequence numbers start at a different value on every
channel, so that the high tag bits take both values. A slot that no channel
holds carries words of channel 127, which must never come out.

APB transfers are made by a driver process in the testbench module. The test
program posts each transfer and checks its ``apb_pslverr`` and read data. The
driver samples ``apb_pready`` on the falling edge of ``apb_clk`` and starts the
next transfer directly after the last one.

2 Reference model
=================

The model holds, for each port, the standby and active copies of both slot
maps and, for each channel, its state (active, number of segments), the queue
of words that were accepted and not yet read, and its source. It applies the
following rules, which are those of the specification.

.. table:: Rules of the reference model

   ==========================================  ===================================================
   Event                                       Model
   ==========================================  ===================================================
   Ingress word in cycle t, slot s             Accepted into the queue of the channel that the
                                               active ingress map gives slot s in cycle t, if that
                                               channel is active. Otherwise dropped.
   Grant in cycle g, slot s                    Answered in cycle g + 6 by the channel that the
                                               active grant map gives slot s in cycle g, or idle.
   Data answer                                 Equals the head of that channel's queue. The word
                                               entered the pins in cycle g - 2 or earlier. The
                                               first word of a channel is read only once the
                                               words that entered by cycle g - 2 reach its target.
   Idle answer                                 ``egr<p>_data`` is zero. On an unassigned slot the
                                               answer must be idle.
   Map switch                                  Both standby maps are copied to the active maps in
                                               the cycle in which ``mf_start`` and slot 0 are on the
                                               pins, for the armed ports only.
   Core reset                                  Every channel closes, both maps clear and the queues
                                               are emptied.
   Forced overflow                             With no grant pending, a word is dropped when the
                                               queue holds four words for each segment.
   ==========================================  ===================================================

The model does not predict which grant of a channel carries data, because the
rate loop's state is not visible at the pins. It checks instead that every data
answer is the right word, that no word is lost or repeated, and that, once the
fill of every channel is at its target under full load, every grant carries
data (specification, section 2.5).

Sources follow the BWR ramp. A growing channel's source sends, from the switch
on, at the nominal rate of the ramp written into ``RAMP_START``, ``RAMP_STEP``,
``RAMP_COUNT`` and ``RAMP_INTERVAL``. A shrinking channel's source ramps down
from the command on, holds the final rate until the switch, and sends at full
rate into its remaining slots afterwards.

3 Checks in every cycle
=======================

The following table lists what is checked at every cycle and on every
register read, in every run.

.. table:: Checks in every cycle

   ===============================  =======================================================================
   Item                             Check
   ===============================  =======================================================================
   ``egr<p>_valid``                 High only 6 cycles after a grant on the same port, and only for a
                                    grant whose slot is assigned.
   ``egr<p>_data``                  The expected word when valid, zero when not valid.
   Word order                       Every data answer is the head of its channel's queue.
   Latency                          Exactly 6 cycles from grant to answer.
   Priming                          No word is read before the channel's fill has reached its target.
   ``apb_pslverr``                  Expected value on every transfer; zero read data with it.
   ``apb_pready``                   Every transfer ends within 40 ``apb_clk`` cycles.
   ``RESIZE_STATUS``                ``BUSY`` is high in every phase but 0, and ``READY`` (``map_ready``)
                                    is high exactly in phases 0, 5 and 8, on every read.
   ``CHAN_STATUS``                  With traffic stopped: ``ACTIVE`` and ``SEGMENTS`` as in the model,
                                    ``FILL`` equal to the model's queue, ``PRIMED`` high after a read and
                                    low below the target.
   ``FREE_COUNT<p>``                128 less the segments of the port's active channels.
   ===============================  =======================================================================

4 Runs
======

The testbench has eight runs, selected by ``+test=NAME``. The following
table lists them, what they check, and the review findings and specification
sections that they cover. The cycle counts are core cycles of simulated time.

.. table:: Runs

   ==============  ========================================================================  ================  ======
   Run             Checks                                                                    Covers            Cycles
   ==============  ========================================================================  ================  ======
   ``workload``    Opens 70 channels on every port: single slots, four adjacent slots,       R9; spec. 2,      92,000
                   three and two scattered slots, two adjacent slots. Builds them with nine  4.3, 4.4, 5
                   growth rounds, then shrinks one channel and grows two on every port with
                   ramping sources, all eight ports switching in the same cycle. Then
                   20,000 cycles in which all 80 slots of every port carry data and are
                   granted, and every grant must carry data. Prints ``FIGURE
                   words_per_kcycle``, the least number of words per 1,000 cycles over the
                   ports. Ends with ``OVERFLOW_COUNT``, ``UNDERFLOW_COUNT``,
                   ``FREE_COUNT``, ``SWITCH_COUNT`` and the fills.
   ``resize``      Port 2: a channel on adjacent slots 31 to 33 after an unassigned slot     R4, R6, R8;       16,000
                   30, the last growth with a 48-step ramp, which must keep its length       spec. 2.4, 4.2
                   although the ramp registers are rewritten during it; a two-segment        to 4.5;
                   channel on slots 50 and 51 shrunk to one at full rate, which must         interface 5
                   finish; close and reopen; a forced overflow with the exact drop count; a
                   forced underflow.
   ``switch``      Port 1 switches alone during port 0's shrink ramp, and port 0's active    R1, R7;           14,000
                   maps, ``SWITCH_COUNT`` and words stay as they were. Ports 0, 2 and 3      interface 4, 5
                   then switch in one cycle; slot 0 and slot 79 of the switching multiframe
                   go through the new maps, and their grants must carry data. A second
                   ``MAP_ARM`` write made while the first one's arms are raised switches
                   one multiframe later. Arms of ports 5 and 6 wait while port 5 is not
                   ready, and then switch together.
   ``refuse``      Every refusal code: open of an active channel, commands on inactive and   R2; interface     25,000
                   closed channels, shrink of a one-segment ring, growth of an 80-segment    3.4
                   ring, commands during a resize, an empty free-segment list, bad
                   operation and channel numbers, and commands after a core reset.
                   ``ERROR``, ``REFUSED``, ``DONE``, the phase, ``irq`` and ``apb_irq`` are
                   checked, with traffic running on other channels.
   ``core_reset``  ``rst_n`` alone in mid-traffic, with a grant, an ingress word and an APB  R3; spec. 6.3;     9,400
                   access right after the release. ``CORE_SOFT_RESET`` in mid-traffic.       interface 2.5
                   ``PLL_CFG`` and ``PLL_BYPASS`` refused while the core runs and accepted
                   in soft reset, the bypass clock period, ``LOCK_LOST`` and ``apb_irq``,
                   and ``PLL_CFG`` kept through a core reset.
   ``apb_reset``   ``apb_rst_n`` alone in mid-traffic, with core traffic checked word by     R3; spec. 6.3;     8,400
                   word throughout; ``apb_pready`` low and an offered write not taken        interface 2.2
                   during the reset; an access in the first cycle after the release; loss
                   of lock from the PLL model; both resets together restoring ``PLL_CFG``.
   ``latency``     Half of the grants at random on ports 5 and 6, ingress only in granted    spec. 2.1;        11,600
                   slots, adjacent slots of different channels, a slot mapped to an          interface 2.1
                   inactive channel. An answer one cycle early or late meets a cycle with
                   no grant.
   ``registers``   Reset values at every edge of every window, unmapped windows and          interface 2.2 to  33,000
                   offsets, writes to read-only registers, read-write masks, map copies at   3.4
                   a switch, the W1C and interrupt enables, core registers refused during a
                   core reset.
   ==============  ========================================================================  ================  ======

5 Bench assumptions
===================

The bench makes the following assumptions of its own. None of them relaxes a
requirement.

- The switching multiframe is pinned from the APB transfer. The ``MAP_ARM``
  write takes effect in the core after the APB edge that follows its setup
  phase and before the transfer ends. The bench starts the setup phase within
  one APB cycle before a multiframe start and requires the transfer to end
  before the next one. If it does not, the run fails with a message, because
  the switching multiframe would then be unknown.
- After a core reset, the APB side sees the release through a synchronizer.
  An access made in the first cycle after the core's own release may end with
  ``apb_pslverr``; the bench accepts that outcome or the correct reset value,
  and requires the first access after ``STATUS.CORE_IN_RESET`` reads 0 to be
  taken.
- After an APB reset, the first transfer's setup phase is driven at the edge
  at which the two-stage synchronizer releases the slave.
- A fill counts as centred when it lies from two words below to four words
  above its target, read with traffic stopped. Words in flight and the
  overshoot when a channel primes account for the margin.
- The runs ``workload`` and ``refuse`` clock APB at 4 ns to shorten their
  configuration, which is APB-bound; every other run uses the specified
  10 ns. The design's APB and core clocks are asynchronous, so the ratio
  changes no function.

6 What is not checked
=====================

The following items are left out. They are covered elsewhere or remain open.

- Scan shift and ``test_mode`` beyond their inactive levels. Scan chains have
  their own simulation.
- The exact grant that carries each word during a ramp, because the rate
  loop's accumulator is not visible at the pins.
- An APB write to a standby map in the switching cycle (interface, section
  5), because the bench cannot place an APB write in a given core cycle.
- ``PLL_BYPASS`` kept through a reset of one domain; ``PLL_CFG`` is checked.
- A read of the write-only ``CMD`` register, whose outcome the interface does
  not give.
- Four-state values: the runs use a two-state simulator. A four-state run of
  one test is available (section 7).

7 Running
=========

``make bench`` builds the testbench once and runs every run, three at a time,
and fails if any run fails. A run passes when its last line is ``BENCH PASS``
and no error was printed. ``make bench-one RUN=NAME SEED=N`` runs one test in
the four-state simulator. Each run stops at its twentieth error and has a
watchdog in simulated time.
