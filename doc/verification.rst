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
cycle. ``mf_start`` is high once in every 80 cycles, in slot 0 unless a run
moves it to another slot (interface, section 4). On every port, one source
per channel sends words into the slots that the active ingress map gives the
channel, and the grant generator grants every slot unless a run masks or thins
the grants, or makes one cycle of a port quiet, with neither a word nor a
grant.
Inputs, ``rst_n`` included, are driven with nonblocking assignments on the
rising edge of the core clock, and outputs are sampled on the same edge.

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
rules in the following table, which are those of the specification.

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
                                               the cycle in which ``mf_start`` is on the pins,
                                               whatever slot it carries, for the armed ports only.
                                               The word and the grant of that cycle take the new
                                               entries.
   Ramp                                        A growth's ramp starts in the switching cycle
                                               and a shrink's in the cycle that accepts its
                                               command. Each value holds for ``RAMP_INTERVAL``
                                               cycles (specification, sections 4.3 and 4.4).
   Grant decision                              Only as the rate loop of the channel allows,
                                               with the ramp's value of the decision's cycle.
   Grant decision in phase 9 (release 1.2)     A grant of the shrinking channel decided after
                                               its switch reads whenever the channel holds a
                                               word, and the accumulator still takes the sum.
                                               The plain loop decides again once the removal
                                               may have come (section 10.1).
   Open, close                                 An open empties the channel's queue and sets one
                                               segment. A close forgets the queue.
   Core reset                                  Every channel closes, both maps clear and the queues
                                               are emptied.
   Forced overflow                             With no grant pending, a word is dropped when the
                                               queue holds four words for each segment.
   ==========================================  ===================================================

The model follows the rate loop of every channel (specification, section
2.5). The accumulator is not visible at the pins, so the model keeps the range
of accumulator values that the answers so far allow, with the increment stored
for the next grant. Each data or idle answer must be possible for some value
in the range. The range is then cut to those values and advanced by the
increment, and the next increment is formed from the fill after the grant, the
target and the nominal rate of the decision's cycle. The accumulator is 0 when
the channel primes, so the range is a single value from then on, unless an
answer with a fill of 0 or a reset leaves it open, after which the answers
narrow it again. A growth links its segment in at the first crossing of a
segment's end by the writer after the unit holds the segment. The segment
arrives 3 to 6 cycles after the command is accepted, as the free-segment list
answers within 4 cycles, so a crossing in that span gives the model a second
state, one for each possible link. Every answer of every channel is thereby
checked against the cycle of each ramp step, the link and the switch.

The model also checks that every data answer is the right word, that no word
is lost or repeated, and that, once the fill of every channel is at its target
under full load, every grant of an assigned slot carries data, except for a
channel resized since that check last started, whose fill may still be
settling on its new ring.

Sources follow the BWR ramp. A growing channel's source sends, from the switch
on, at the nominal rate of the ramp written into ``RAMP_START``, ``RAMP_STEP``,
``RAMP_COUNT`` and ``RAMP_INTERVAL``. A shrinking channel's source ramps down
from the command on, holds the final rate until the switch, and sends at full
rate into its remaining slots afterwards. After a ramp the runs slow the
resized channel's source to seven words in eight grants for some multiframes
(section 4.2).

3 Checks
========

3.1 Every cycle and every transfer
----------------------------------

The following table lists what is checked in every cycle and on every
transfer, in every run.

.. table:: Checks in every cycle

   ===============================  =======================================================================
   Item                             Check
   ===============================  =======================================================================
   ``egr<p>_valid``                 High only 6 cycles after a grant on the same port, and only for a
                                    grant whose slot is assigned. Low on every port from the fifth cycle
                                    of a ``rst_n`` assertion on.
   ``egr<p>_data``                  The expected word when valid, zero when not valid, and zero from the
                                    fifth cycle of a ``rst_n`` assertion on.
   Word order                       Every data answer is the head of its channel's queue.
   Latency                          Exactly 6 cycles from grant to answer.
   Priming                          No word is read before the channel's fill has reached its target.
   ``apb_pslverr``                  Expected value on every transfer; zero read data with it.
   ``apb_pready``                   Every transfer ends after at most 16 wait states. Low from the third
                                    ``apb_clk`` cycle of an ``apb_rst_n`` assertion on.
   ``apb_irq``                      Low from the fifth ``apb_clk`` cycle after every bit of
                                    ``IRQ_ENABLE`` was written 0 or reset, for as long as they stay 0.
   ===============================  =======================================================================

3.2 Register reads
------------------

The following table lists the checks made on every read of the registers
named.

.. table:: Checks on register reads

   ===============================  =======================================================================
   Register                         Check
   ===============================  =======================================================================
   ``RESIZE_STATUS``                ``BUSY`` is high in every phase but 0, and ``READY`` (``map_ready``)
                                    is high exactly in phases 0, 5 and 8.
   ``RESIZE_STATUS``, end of a      ``PHASE`` reads 6 in a read that starts by the ramp's last cycle, and
   ramp                             0 in a read that ends after it (section 4.2).
   ``STATUS`` after a core release  ``CORE_IN_RESET`` is 1 in a read whose setup phase ends at or before
                                    the second ``apb_clk`` edge after the core's release edge, and 0 from
                                    the third (interface, section 2.3, and section 4.3).
   ``CHAN_STATUS``, traffic         Inactive channel: 0. Open channel that has taken no word since its
   stopped                          open: ``ACTIVE``, ``SEGMENTS``, ``PRIMED`` low and ``FILL`` 0 exactly.
                                    Otherwise ``ACTIVE`` and ``SEGMENTS`` as in the model, ``FILL`` equal
                                    to the model's queue, ``PRIMED`` high after a read and low below the
                                    target. At full load ``FILL`` also lies in the band of section 3.3.
   ``CHAN_STATUS``, traffic         As with traffic stopped, except that ``FILL`` is held to the band of
   running                          section 3.3 only.
   ``FREE_COUNT<p>``                128 less the segments of the port's active channels.
   ===============================  =======================================================================

3.3 Fill band
-------------

At full load every grant of a channel reads a word, so the fill after every
grant is at least the target (specification, section 2.5). The target is twice
the number of segments. A grant is decided in G3 and its slot's word is
counted in W4 one cycle later, so with traffic stopped the fill lies one word
above the target for a channel of scattered slots and two above it for
adjacent slots. The priming overshoot, which the loop cannot remove at full
load, adds up to two more. ``FILL`` is therefore checked from the target to
four words above it, both with traffic stopped and with traffic running, since
a read between a grant and its word's landing sees one word less but never
less than the target. A ring size seen wrongly by the grant path moves the
fill by two words for every segment.

4 Runs
======

The testbench has nine runs, selected by ``+test=NAME``. The following
table lists them, what they check, and the review findings and specification
sections that they cover. The cycle counts are core cycles of simulated time.

.. table:: Runs

   ================  ========================================================================  ================  =======
   Run               Checks                                                                    Covers            Cycles
   ================  ========================================================================  ================  =======
   ``workload``      Every port runs the same steps. Nine spare channels are opened and        R8, R9; spec. 2,  150,300
                     closed. Channel 0 (W) is put on eight slots and grown to 49 segments,     3, 4.2 to 4.5,
                     one switch for each growth, and its ``FILL`` is checked in the band. The  5; interface
                     other 79 channels are opened until the list is empty, so the returned     3.3, 3.4, 4
                     segments 0 to 8 are granted again and all 128 segments have been
                     granted, and a growth is refused with ``ERROR`` 4. The layout is
                     switched in, and W is closed with words in its ring and opened again
                     empty. Nine growth rounds build the shapes (single slots, four adjacent
                     slots, three and two scattered slots, two adjacent slots), each taking a
                     spare's slot, and the spare closes after the switch. Every growth ramps
                     in two steps of one cycle, so each port must read idle at its first
                     status read after the switch. Then come the two measured windows, in
                     which all 80 slots of every port are granted and every grant of a
                     channel that is not resized in them must carry data (section 4.5). The
                     first, of 2,400 cycles at full rate, gives ``FIGURE words_per_kcycle``.
                     In the second every port shrinks X from three slots to two, grows Z into
                     the slot that X left and grows Y into the spare slot that W leaves, each
                     with a ramping source and a switch of its own, and it gives ``FIGURE
                     step_words_per_kword``. Sign-off judges both figures against 999, and
                     the run itself passes below them. The resized channels' sources then
                     slow down for a while (section 4.2). After that W and the spares are
                     opened once more and read empty, all eight ports switch 80 times with
                     the maps unchanged and ``mf_start`` on each slot in turn while every
                     grant must carry data (section 4.1), and ``CHAN_STATUS`` of all 80
                     channels of every port is read. The run checks ``OVERFLOW_COUNT``,
                     ``UNDERFLOW_COUNT``, ``FREE_COUNT``, ``SWITCH_COUNT`` and the fills.
                     Last, one single-slot channel of every port overflows, and
                     ``OVERFLOW_COUNT`` must keep its count through writes to ``IRQ_STATUS``
                     and ``UNDERFLOW_COUNT`` and clear on its own write. The run also prints
                     every port's resize steps with the cycles at which the bench saw them,
                     and its words lost, repeated and checked, and fails unless the first two
                     are 0.
   ``resize``        Port 2: a channel on adjacent slots 31 to 33 after an unassigned slot     R4, R6, R8, S1;   77,900
                     30, the last growth with a ramp of five values 400 cycles apart, the      spec. 2.4, 4.2
                     last clamped, which must keep its length although the ramp registers are  to 4.5, 12.1;
                     rewritten during it; a two-segment channel on slots 50 and 51 shrunk to   interface 3.4, 5
                     one at full rate, which must finish; close and reopen; a forced overflow
                     with the exact drop count; a forced underflow. Then every slot of every
                     port is assigned and fed at full rate, with a ring of 20 segments among
                     the channels. On that load every port grows a channel from slot 79 into
                     slot 0 with a ramp of its own, whose ends are bracketed and whose steps
                     are checked by the answers (section 4.2), and shrinks it back from two
                     segments to one with a ramp from 65536 to 32768, and each shrink must
                     finish within 800 cycles and drop no word. The growths and shrinks of
                     section 10.2 follow, between one and two segments, two and three, three
                     and two, and 19 and 20, most of them back to back.
   ``switch``        Port 1 switches alone during port 0's shrink ramp, and port 0's active    R1, R7;           26,700
                     maps, ``SWITCH_COUNT`` and words stay as they were. Both ramps step       interface 3.4,
                     between the grants of their channel's two adjacent slots. Ports 0, 2, 3   4, 5; spec.
                     and 7 then switch in one cycle; slot 0 and slot 79 of the switching       4.3, 4.4
                     multiframe go through the new maps, and their grants must carry data.
                     Slot 0 goes to channel 79 on port 2 and to channel 48 on port 7, which
                     between them set and clear every bit of a map entry. A second
                     ``MAP_ARM`` write made while the first one's arms are raised switches
                     one multiframe later. Arms of ports 5 and 6 wait while port 5 is not
                     ready, and then switch together. Then ``mf_start`` comes with slots 47,
                     56, 66, 32, 23 and 13, and then 70, and every port changes the entry of
                     the switching slot in each of these switches (section 4.1). Last, ports
                     5 and 6 are armed while port 6 waits for its link, and port 5 takes
                     growths whose writes take effect from one cycle before to two after
                     that link: each is either refused with ``ERROR`` 2 or taken, and a
                     growth taken must hold the arms for two multiframes (section 10.2).
   ``refuse``        Every refusal code: open of an active channel, commands on inactive and   R2; interface     19,700
                     closed channels, shrink of a one-segment ring, growth of an 80-segment    3.4
                     ring, commands during a resize, an empty free-segment list, bad
                     operation and channel numbers, and commands after a core reset.
                     ``ERROR``, ``REFUSED``, ``DONE``, the phase, ``irq`` and ``apb_irq`` are
                     checked, with traffic running on other channels. The growth during which
                     commands are refused ramps between the grants of its two adjacent slots.
                     The 80-segment ring is checked in the fill band.
   ``core_reset``    ``rst_n`` alone in mid-traffic, with a grant, an ingress word and an APB  R3; spec. 6.3,    13,400
                     access right after the release. ``CORE_SOFT_RESET`` in mid-traffic, with  12.1; interface
                     ``STATUS.CORE_IN_RESET`` read in the very next access. ``PLL_CFG`` and    2.3, 2.5
                     ``PLL_BYPASS`` refused while the core runs and accepted in soft reset,
                     the bypass clock's period and its phase against ``ref_clk``,
                     ``LOCK_LOST`` and ``apb_irq``, and ``PLL_CFG`` kept through a core
                     reset. Last, ``rst_n`` in phase 7, 8 and then 9 of a shrink from two
                     segments to one on port 3, each leaving the port idle with its pool
                     full, and a shrink after them that must run to its end.
   ``core_release``  ``rst_n`` is released 64 times at different phases against ``apb_clk``,   spec. 6.3;        9,800
                     with ``STATUS`` read back to back, and ``CORE_IN_RESET`` is checked in    interface 2.3
                     every read against the release edge (section 4.3).
   ``apb_reset``     ``apb_rst_n`` alone in mid-traffic, with core traffic checked word by     R3; spec. 6.3;    8,400
                     word throughout; ``apb_pready`` low and an offered write not taken        interface 2.2,
                     during the reset; an access in the first cycle after the release;         2.3
                     ``PLL_CFG`` written in the access right after ``CORE_SOFT_RESET`` is
                     set; loss of lock from the PLL model; both resets together restoring
                     ``PLL_CFG``.
   ``latency``       Half of the grants at random on ports 5 and 6, ingress only in granted    spec. 2.1;        8,300
                     slots, adjacent slots of different channels, a slot mapped to an          interface 2.1
                     inactive channel. An answer one cycle early or late meets a cycle with
                     no grant.
   ``registers``     Reset values at every edge of every window, unmapped windows and          interface 2.2 to  151,600
                     offsets, writes to read-only registers, read-write masks, the W1C and     3.4, 5; spec.
                     interrupt enables, core registers refused during a core reset. Every      4.1, 4.2, 6.3
                     slot of both standby maps of every port is written with an entry of its
                     own and read back before a switch, while the active copies are still 0,
                     and the active copies of every port are read back after it. One entry of
                     every group of eight, in both maps of every port, is then written so
                     that the write takes effect at the edge of a switch's copy, where it
                     must stay out of the active map, and so that it takes effect one edge
                     earlier, where it must be copied (section 4.4). All 80 channels of every
                     port are opened, closed (64 to 79 first) and opened again, each batch
                     checked for ``DONE`` without ``REFUSED``, and a core reset with every
                     channel open must leave every ``CHAN_STATUS`` at 0.
   ================  ========================================================================  ================  =======

The workload's order of commands also fixes which segments its channels hold,
because the list grants in rotating order (interface, section 3.3). After the
spares have taken and returned segments 0 to 8 and W has taken 9 to 57, the
layout's channels take 58 to 127 and then 0 to 8. Channels B, X and A are
the 46th, 61st and 62nd opened in that step, so their rings start on
segments 103, 118 and 119, and their first growths link those segments to
low-numbered ones. X grows after A, so its link writes reach the group of
eight link-table entries that holds A's link from 119 while A's ring depends
on it. Data therefore passes through every memory pair and through
link-table entries whose values differ in their high bits. The testbench
cannot see segment numbers, so this coverage rests on the rotating order and
is not itself checked.

4.1 Map switch on any slot
--------------------------

The switch follows ``mf_start`` and not the slot number (interface, section
4), and two runs use this for every slot. After the workload's window all
eight ports switch 80 times with the maps unchanged, with ``mf_start`` on each
slot in turn, 57 slots on from the last. The switching cycle takes every
port's entry from the standby copy, so these switches check that look-up for
every slot of every port in both maps, and since every grant must then carry
data, a wrong entry is seen at once. Each slot keeps the entry of the
workload's layout, in which every channel bit is 0 in some slots and 1 in
others on every port.

At the end of the switch run, ``mf_start`` comes with slots 47, 56, 66, 32, 23
and 13 in turn, and each switch changes the entry of its own slot on every
port. Slot 47 takes the channel that leaves slot 72 in the same switch, and
every later slot the channel that left the slot before it, so no channel ever
holds two slots and every word of a moving channel has been counted before it
moves. The grant of the switching cycle must then carry that channel's next
word, and the ingress word of that cycle must join its queue. The following
table gives the channel of each of these slots in the workload's switches on
every slot and after these switches, so that each of these entries is checked
at two values.

.. table:: Channels of the slots switched in the switch run

   ====  ========  ========  ========  ========  ========  ========
   Port  Slot 47   Slot 56   Slot 66   Slot 32   Slot 23   Slot 13
   ====  ========  ========  ========  ========  ========  ========
   0     44, 63    51, 64    60, 40    32, 33    24, 48    16, 8
   1     43, 62    49, 65    14, 41    10, 34    22, 49    8, 9
   2     40, 61    48, 66    55, 42    16, 35    15, 50    78, 10
   3     38, 60    45, 67    54, 43    27, 36    25, 51    76, 11
   4     29, 59    43, 68    51, 44    11, 37    3, 52     74, 12
   5     21, 58    36, 69    49, 45    8, 38     1, 53     72, 13
   6     19, 57    46, 70    43, 46    6, 39     44, 54    70, 14
   7     17, 56    24, 71    33, 47    5, 40     76, 55    68, 15
   ====  ========  ========  ========  ========  ========  ========

A last switch with ``mf_start`` on slot 70 swaps the channels of slots 70 and
71 on every port, and ports 2 and 5 carry neither an ingress word nor a grant
in the switching cycle. On those ports slot 71, one cycle later, is the first
through the new maps, and its grant must carry the new channel's word.

4.2 Ramp steps
--------------

A ramp step shows at the pins only through the answers of the rate loop,
which the model follows (section 2). A step that comes a cycle early or late
changes an answer only if the channel has a grant in that cycle, the
increment of that grant is not clamped at 0 or 65536, and the accumulator then
carries differently. Every run that ramps is laid out for this.

- Every ``RAMP_INTERVAL`` is a whole number of multiframes, and the channel
  holds two adjacent slots on either side of the cycle in which its steps
  fall. A growth switches with ``mf_start`` on the second of them, and a
  shrink's ``CMD`` write is placed so that its first value decides the grant
  of the second (section 5). Each step then changes the rate between the
  grants of those two slots.
- Ramp values are multiples of 8192, mostly from 16384 to 49152, so the
  increment stays clear of the clamps for fills within two words of the
  target, and the accumulator moves on a grid of 8192.
- After each ramp the channel's source sends seven words in eight grants for
  some multiframes, so the loop runs at an increment of 57344 and the
  accumulator steps down one point of the grid at each grant. An accumulator
  left one or more points off by a step in the wrong cycle then gives another
  answer within eight grants.

In the resize run, channel 40 of every port grows from slot 79 into slot 0
with ``RAMP_START`` 16384, ``RAMP_STEP`` 8192 and the count and interval of
the following table, and all eight ports switch in one cycle with
``mf_start`` on slot 0.

.. table:: Ramps of the resize run

   ====  ==============  =================  ======================
   Port  ``RAMP_COUNT``  ``RAMP_INTERVAL``  Length (cycles)
   ====  ==============  =================  ======================
   0     0               160                160
   1     1               160                320
   2     2               160                480
   3     3               160                640
   4     4               160                800
   5     2               320                960
   6     1               560                1,120
   7     3               320                1,280
   ====  ==============  =================  ======================

The ends lie 160 cycles apart, and each port's ``RESIZE_STATUS`` is read back
to back around its own end, each port's reads one APB cycle earlier against
its end than the previous port's. The interface says only that a core access
is answered within its transfer, so a read that returns phase 6 must start by
the ramp's last cycle, M + 2 + (``RAMP_COUNT`` + 1) * ``RAMP_INTERVAL`` for
``mf_start`` in cycle M (specification, section 4.3), and a read that returns
0 must end after it.

Moving any one step of these ramps a cycle early or late in the model, one
step at a time, made its run fail with an answer that the rate loop does not
allow. This was tried for both directions of every step of every ramp of the
workload, resize, switch and refuse runs, 130 steps in all. Three steps of
the resize run are not seen, as section 6.1 expects: two past the clamp at
65536 in the long ramp, which leave the rate at 65536, and the step from 8192
to 0 in the first growth, whose grants all see an increment clamped at 0,
since the source that follows the ramp leaves the fill below the target. The
first value of a shrink was tried by moving the command's acceptance a cycle
either way, which made the resize, switch and workload runs fail, and by
taking the previous command's channel as the same or as another one, which
made the resize and switch runs fail. In the workload, whose shrink starts at
49152, that choice changes no increment, because the first value and the
larger ring's centre give the same sum as 65536 and the smaller one's.

4.3 Core release seen by ``STATUS``
-----------------------------------

The ``core_release`` run releases ``rst_n`` 64 times, each time one core cycle
later against the stream of ``STATUS`` reads than the time before, and reads
``STATUS`` back to back throughout. ``apb_clk`` runs at 10.038 ns in this run,
so its edges move 38 ps against the core edges in every cycle and fall at
every phase against them. For each release the bench takes the third core
edge after ``rst_n`` rises as the release edge, and counts the ``apb_clk``
edges after it as a1, a2 and so on. A read whose setup phase ends at or before
a2 must return ``CORE_IN_RESET`` 1, and a read whose setup phase ends at a3 or
later must return 0 (interface, section 2.3).

A release one core cycle early is seen where an ``apb_clk`` edge falls
between the second and third core edges and a read's setup phase ends at a2,
and a release one cycle late where a1 falls between the third and fourth core
edges and a read's setup phase ends at a3. The run counts both cases and fails
if either never occurs. A release at which an ``apb_clk`` edge falls on one of
the four core edges is a race and is left out. The core clock's phase follows
the time at which the PLL's setting settles, so the bench cannot rule such an
edge out in advance.

4.4 Standby writes at a switch's copy
-------------------------------------

A write to a port register takes effect at the sixth core edge after the
``apb_clk`` edge that ends the first cycle of its access phase, and a switch
copies the standby maps at the third core edge after the one that drives
``mf_start`` onto the pins (interface, sections 2.2 and 4). A standby write
that takes effect at the copy edge reaches the standby map only, and one that
takes effect an edge earlier is copied (interface, section 5). The register
run checks both outcomes on one entry of every group of eight entries, which
share a clock gate, in both maps of every port. Port p writes slot
8k + (p + 3k + m) mod 8 for k = 0 to 9, where m is 0 for the ingress map and 1
for the grant map. Every entry keeps its slot unassigned, and each write
inverts one bit of it.

Each trial moves the next multiframe start 60 cycles away, arms the port,
waits 8 cycles and starts the standby write. The bench notes the core cycle
in which the ``apb_clk`` edge that ends the write's first access cycle falls,
and places ``mf_start`` from it so that the write takes effect exactly at the
copy edge, or one edge before it. After the switch the active entry is read
back. It must keep the old value in the first case and take the new one in
the second. In the first case the standby entry must also read the new value
and ``MAP_ARM`` must read 0, so that a switch that did not take place is not
taken for a write that missed the copy. The 320 trials take about 23,700
cycles.

Because the landing edge is predicted from the interface and not measured on
the design, a group whose entries take a write half a cycle early, a copy one
edge early or late, and a write that lands an edge early or late in every
group each change one of the two outcomes.

4.5 Throughput record
---------------------

The workload run is the acceptance run of the block. It measures two windows
once the layout is built and every slot of every port is assigned and
granted. The first, the full-rate window, lasts 2,400 cycles. In it every
slot of every port is assigned, granted and fed at its channel's full rate,
no channel is resized, and every grant must carry data. Its figure is the
data words delivered per 1,000 cycles, as release 1.0's bench measured it,
and the run fails if any grant, assignment or ingress word of a port is
missing from that window. The second, the step window, starts right after
it and ends when every port's last resize is back at idle, so that it holds
a whole shrink and two whole growths on every port, each from its command to
the unit's return to idle:

- X shrinks from three slots to its two adjacent ones, with ``RAMP_START``
  49152, ``RAMP_STEP`` -8192, ``RAMP_COUNT`` 1 and ``RAMP_INTERVAL`` 160, and
  its third slot is unassigned from the switch on.
- Z grows from its slot into the next one, which X left, with ``RAMP_START``
  32768, ``RAMP_STEP`` 8192, ``RAMP_COUNT`` 2 and ``RAMP_INTERVAL`` 160.
- Y grows in the same way into the spare slot after its own, which W leaves.

The sources of the three channels follow the same ramps. Every port takes
its steps in the same order and switches alone, with ``mf_start`` on the
second of the two slots between which its channel's steps fall. Grants of a
channel that has not been resized in the window must carry data throughout,
and the model checks every answer of the resized channels against their
ramps. The slot that the shrink frees and the ramping sources carry no words
(G.7044), so the step window's figure is the data words delivered per 1,000
words taken in. Its rate per cycle is a property of the traffic and is
printed without a bar. Lost and repeated words are counted over the whole
run in both windows. The following table gives the figures of release 1.2's
bench on the 1.2 RTL.

.. table:: Throughput figures of the workload run

   ========================  ===============================  ==========  =========================
   Figure                    Window                           Least port  Sign-off goal
   ========================  ===============================  ==========  =========================
   ``words_per_kcycle``      full rate, 2,400 cycles          1000.000    at least 999
   ``step_words_per_kword``  steps, 9,706 cycles              999.585     at least 999
   words per 1,000 cycles    steps, 9,706 cycles              991.449     none
   ========================  ===============================  ==========  =========================

In the step window port 0 took in 9,627 words and delivered 9,623, the
difference being the new fill of the resized rings. Its 83 idle answers fall
on the slot that the shrink freed (43), on the shrinking channel while its
source follows the ramp (24) and on the two growing channels (16). Release
1.1's record run gave 991.46 words per 1,000 cycles over the same steps, as
its only figure. The run prints the following lines besides its checks.

.. table:: Record lines of the workload run

   ==============================================  ==============================================================
   Line                                            Content
   ==============================================  ==============================================================
   ``port P grew channel 0 48 times``              For each growth of W, the cycle in which the ``CMD`` write
                                                   was answered and the cycle of the ``MAP_ARM`` read that saw
                                                   the arms clear. These switches are not pinned.
   ``port P steps with command, READY, switch``    For each other growth and the shrink, the command, the
   ``and idle``                                    channel, and the cycles of the ``CMD`` answer, of the status
                                                   read that showed ``READY``, of the switching ``mf_start``
                                                   and of the status read that showed phase 0.
   ``port P full-rate window cycles``              The full-rate window's first and last cycle, and the port's
                                                   words, grants and words entered in it, and its words per
                                                   1,000 cycles.
   ``FIGURE words_per_kcycle``                     The least of the eight ports' full-rate figures, which
                                                   sign-off judges against 999. Below 999 a line also states
                                                   the figure against that limit, and the run passes.
   ``port P window cycles``                        The step window's first and last cycle and its length, and
                                                   the port's words, grants and words entered in it. Then the
                                                   idle answers of unassigned slots, and those of each channel
                                                   with the first and last cycle in which one was seen.
   ``port P steps in the window``                  The steps that lie wholly in the step window, as in the line
                                                   of steps above.
   ``port P idle answers by cause``                The step window's idle answers on the freed slot, on the
                                                   shrinking channel, on the growing channels and on the others,
                                                   which must be 0.
   ``port P delivered``                            The port's words and cycles in the step window, its words per
                                                   1,000 cycles and its words per 1,000 words taken in.
   ``through the steps the least port``            The least port's words per 1,000 cycles in the step window,
                                                   a property of the traffic.
   ``FIGURE step_words_per_kword``                 The least of the eight ports' words per 1,000 words taken in,
                                                   which sign-off judges against 999. Below 999 a line also
                                                   states the figure against that limit, and the run passes.
   ``port P words lost``                           Words lost and repeated over the whole run, which must both
                                                   be 0, and the words checked.
   ==============================================  ==============================================================

A data answer that is a word of the granted channel, but not the head of its
queue, counts the words ahead of it in the queue as lost, and checking goes on
after it. A word that the channel has already delivered counts as repeated.
Either is also an error at the cycle in which it is seen.

5 Bench assumptions
===================

The bench makes the following assumptions of its own. None of them relaxes a
requirement.

- Outside the trials of section 4.4, the switching multiframe is pinned
  from the APB transfer. The ``MAP_ARM`` write takes effect in the core after
  the APB edge that follows its setup phase and before the transfer ends. The
  bench starts the setup phase within one APB cycle before a multiframe start
  and requires the transfer to end before the next one. If it does not, the
  run fails with a message, because the switching multiframe would then be
  unknown. Switches that change no map entry (the growths of W and of the
  refusal run's 80-segment ring) are not pinned, and the bench only waits for
  ``MAP_ARM`` to read 0.
- The bench powers up in test mode: ``test_mode`` is high at time zero, which
  holds every reset released, and 1 ps later it falls as ``rst_n`` and
  ``apb_rst_n`` are asserted, before any clock edge. A simulator models an
  asynchronous clear as a falling edge, so a reset that is low from time zero
  would leave the reset registers (the partitions' above all, whose input
  settles low at time zero from a random start) at their start value until
  their first clock edge. Both resets then stay asserted for 10 ``apb_clk``
  cycles, as the interface requires after test mode.
- After a core reset, the APB side sees the release through a synchronizer.
  An access made in the first cycle after the core's own release may end with
  ``apb_pslverr``; the bench accepts that outcome or the correct reset value,
  and requires the first access after ``STATUS.CORE_IN_RESET`` reads 0 to be
  taken.
- After an APB reset, the first transfer's setup phase is driven at the edge
  at which the two-stage synchronizer releases the slave.
- ``CORE_SOFT_RESET`` counts as core reset on the APB side from the write that
  sets it, because ``PLL_CFG`` accepts writes only while ``CORE_IN_RESET`` is 1
  and software may write it whenever ``CORE_SOFT_RESET`` is 1.
- Both resets are used synchronously after their synchronizers, so the
  checks of section 3.1 give ``apb_rst_n`` two ``apb_clk`` cycles and
  ``rst_n`` four core cycles to reach the outputs.
- Every run except ``apb_reset`` and ``core_release`` clocks APB faster than
  specified to shorten its configuration, which is APB-bound: ``registers``
  and, from release 1.2, ``resize`` at 2 ns and the others at 4 ns. ``apb_reset`` uses the specified 10 ns, and
  ``core_release`` 10.038 ns, so that its edges move against the core's. The
  design's APB and core clocks are asynchronous, so the ratio changes no
  function, and a core access still ends well within its 16 wait states.
- Where a run moves ``mf_start`` to another slot, the distance between two
  multiframe starts differs from 80 cycles once, and in every trial of
  section 4.4. The interface ties the switch to ``mf_start`` alone and gives
  no rule for that distance.
- A ``CMD`` write is accepted two cycles after it takes effect
  (specification, section 4.4), and the bench takes the write's first access
  edge as the one that it drove. To place a shrink's first value on a chosen
  slot, the bench posts the write when that edge falls in the right core
  cycle, and stretches one low phase of ``apb_clk`` by one to three core
  periods when no edge of the running clock does. The clocks are
  asynchronous, so the stretch changes no function, and it keeps the edges
  of both clocks apart.
- A port-register write takes effect at the first of the two edges that the
  interface allows, since in a zero-delay simulation the request's
  synchronizer never misses an edge. The bench counts the core edges from the
  ``apb_clk`` edge that it drove, and an ``apb_clk`` edge within 10 ps of a
  core edge would make the count a race, so it fails the run. In the
  register run the two clocks' edges lie 0.5 ns apart from a zero start.
- Both clocks' periods are whole nanoseconds in every run but
  ``core_release``, so from a random start, where the PLL's dividers take
  their reset value at some moment of their own, every ``apb_clk`` edge can
  fall on a core edge or a few picoseconds from one. From release 1.2 the
  bench moves an ``apb_clk`` rising edge that would fall within 0.1 ns of a
  core edge 0.3 ns later, so that the race check above never meets one, and
  the run states how many edges it moved. A command placed on a slot is
  posted only once the edge that it needs lies clear. ``core_release``
  sweeps its APB edges across the core's on purpose and leaves its races
  out (section 4.3), so it moves none.
- In the trials of section 4.4 the ``MAP_ARM`` write ends at least 8 cycles
  before the standby write starts, with no multiframe start between them, and
  the bench takes the arm as raised by the time the placed ``mf_start``
  reaches W2. The trials write standby entries of an armed port, which
  section 4.2 of the specification forbids software to do, to check the
  outcome that the interface gives.
- The register run fills the maps with entries that leave every slot
  unassigned (``VALID`` clear, or a channel of 80 or more), all 160 of a
  port different from each other and from 0. Channels can then be opened and
  closed without a switch, as section 4.2 of the specification requires of a
  close.

6 What is not checked
=====================

6.1 Items left out
------------------

The following items are left out. They are covered elsewhere or remain open.

- Scan shift and ``test_mode`` beyond their inactive levels. Scan chains have
  their own simulation.
- The look-up in the switching cycle of an entry written at the copy edge.
  The register run's entries leave every slot unassigned, so only the
  read-back of both copies is checked (section 4.4).
- A write that takes effect one edge late, which the interface allows in
  silicon and a zero-delay simulation never shows.
- ``PLL_BYPASS`` kept through a reset of one domain; ``PLL_CFG`` is checked.
- A read of the write-only ``CMD`` register, whose outcome the interface does
  not give.
- An open that fails to clear the counts is seen only for W and the nine
  spares of each port, the channels that are opened again after carrying
  words. The register run opens and closes all 80 channels of every port,
  but without words.
- A ramp step that leaves the rate as it was, as a step past a clamp does,
  changes no answer, and neither does a step whose grants all see an
  increment clamped by the fill. Three steps of the resize run, whose ramps
  also cover the clamps, are of these kinds (section 4.2).
- The cycle in which a growth links its segment in is placed only to one of
  two crossings when a crossing falls in the span in which the segment can
  arrive (section 2). The interface gives that span, not the cycle.
- The cycle within an access at which a status read samples the core, which
  the interface does not give, so the end of a ramp's phase is checked to
  within one status read (section 4.2).
- A shrink from two segments to one whose ramp ends off 32768. Section 12.1
  of the specification requires a shrink's ramp to end at the new rate, so
  the resize run's two-to-one ramps all end there, and only its shrink from
  three segments to two has ramps that end a step of 8192 off it.
- The old channel's side of a command that follows a command on another
  channel. The grant path decides the old channel's grant in the cycle after
  the acceptance as the new channel's, and section 4.4 of the specification
  gives only the new channel's side. The model decides that grant by the old
  channel's own loop. The resize run's ``large_shrink`` places such a grant
  with a ramp that starts at 65536, and the answers agreed on every port.
- A shrink of a channel that has not yet primed.
- Four-state values: the runs use a two-state simulator. A four-state run of
  one test is available (section 8).

6.2 Behaviour not visible at the pins
-------------------------------------

Some internal behaviour changes no output under any input that the interface
allows, so no test at the pins can check it. The following table lists the
cases found, with the reason.

.. table:: Behaviour not visible at the pins

   ============================================  ===================================================================
   Behaviour                                     Reason
   ============================================  ===================================================================
   Exact cycle in which the arms fall            Only a command or ``MAP_ARM`` write landing in those few cycles
                                                 would differ, and the interface gives no cycle in which an access
                                                 lands in the core.
   Value of the arm release count between        The count is loaded whenever a release starts, so its value while
   switches                                      no release runs is never used.
   An open that takes its segment in the cycle   The reset clears the channel one cycle later only if the open
   in which a core reset begins                  meets the reset's first cycle, which the bench cannot place,
                                                 because the segment grant's cycle is not visible.
   Data memory read enable held high             The extra reads are not selected into the output register.
   ``PRIMED`` left set by a close, or not        An open clears it, and ``PRIMED`` is always clear when an open
   cleared by an open                            finds its channel closed. ``CHAN_STATUS`` of an inactive channel
                                                 reads 0, and an inactive channel neither reads nor primes.
   Which free segment is granted                 Segment numbers are not visible; only a segment lost from the
                                                 list is, when the list runs empty.
   ============================================  ===================================================================

7 Mutants
=========

The sign-off command's mutant check runs the same runs at the top level and
at the level of ``es_port``, where only ``dut.u_port0`` is mutated. The
top-level draw puts a mutant in any of the eight ports, so the map read-back,
the switch on every slot, the channel commands, the reset checks, the ramps
and the overflow count run on every port. With the runs of section 4 the
partition's draw catches 29 of 30 mutants (one set aside by the command's own
rule for a clock gate's test pin) and its control draw 19 of 20. The top
level's draw catches 26 of 30 and its control draw 18 of 20, one more in each
being proved equivalent. Both levels meet the bar of 26 and 14. These figures
come from the mutant checks run at both levels on the bench of the commit
that adds this section, and the sign-off record gives those of the release.
Release 1.2's draws are given in section 10.5.

The following table gives every survivor of the two levels' draws since the
first full draw, and how each was answered. The mutants are named as the
command names them. Where a survivor is left, sign-off's own proof of
equivalence was left undecided on it: its proof log is empty at the end of
the proof's time limit.

.. table:: Mutant survivors

   =====  ========================================================  ================================================
   Level  Mutant                                                    Status
   =====  ========================================================  ================================================
   port   ``es_slot_map.sv:117`` slot decode of the ingress map's   Caught by ``registers`` (standby read-back of
          read, address bit 1 inverted for slot 23                  every slot)
   port   ``es_chan_state.sv:81`` close decode of channel 4, bit 6  Caught by ``registers`` (closing 68 makes the
          of the channel stuck at 0                                 later close of 4 a refusal)
   port   ``es_resize.sv:160`` bit 14 of the ramp interval          Caught by ``workload`` (two-cycle ramps)
          inverted
   port   ``es_slot_map.sv:104`` standby look-up of slots 56 and    Caught by ``workload`` and ``switch`` (the switch
          66 in the switching cycle                                 on every slot, section 4.1)
   port   ``es_port_cfg.sv:301`` decode of ``OVERFLOW_COUNT``       Caught by ``workload`` (count kept through other
          inverted (control)                                        writes)
   port   ``es_chan_state.sv:75`` reset inverted for the close of   Caught by ``registers`` (the reopen is refused)
          channel 52 (control)
   port   ``es_chan_state.sv:75`` reset no longer overrides the     Left: acts only on an open whose segment arrives
          open of a channel in ``ACTIVE``                           in the reset's first cycle, and the segment
                                                                    grant's cycle is not visible at the pins
   port   ``es_resize.sv:254`` ``command_pending`` lost from        Left: shows only with a ``MAP_ARM`` write ahead
          ``READY`` (control)                                       of a ``CMD`` write, which specification section
                                                                    4.2 forbids
   top    ``es_clkrst.sv:46`` core release one core cycle early,    Caught by ``core_release`` (``CORE_IN_RESET`` at
          as the APB status sees it                                 the early edge of its window)
   top    ``es_slot_map.sv:104`` standby look-up of one slot of     Caught by ``switch`` (the switch on every slot,
          port 4's grant map in the switching cycle                 each changing its own slot's entry)
   top    ``es_clock_gate.sv:12`` clock inverted at the gate of     Caught by ``registers`` (standby writes that meet
          one standby-map group, port 1                             a switch's copy, every eighth of both maps)
   top    ``es_switchover.sv:64`` release count after a release     Left: equivalent, because the count is reloaded
                                                                    at every release start. Switches on every slot
                                                                    at every phase of ``mf_start`` did not show it
   top    ``es_chan_state.sv`` ``PRIMED`` set by the close of a     Left: a closed channel's ``CHAN_STATUS`` reads 0
          channel, port 4, and ``PRIMED`` of a channel of port 5    and an open clears ``PRIMED``. Reopens after
          (control, two mutants)                                    closes, read back, did not show them
   top    ``es_free_list.sv:88`` search start of port 7's list      Left: which free segment is granted is not
                                                                    visible, only a segment lost when the list runs
                                                                    empty, which the refusal runs check
   top    ``es_rd_path.sv:230`` read enable of one memory pair      Left: the extra reads are never selected into the
          held high, port 3                                         output register, which is zero in every cycle
                                                                    without a word
   =====  ========================================================  ================================================

8 Running
=========

``make bench`` builds the testbench once and runs every run, four at a time,
and fails if any run fails. A run passes when its last line is ``BENCH PASS``
and no error was printed. ``make bench-one RUN=NAME SEED=N`` runs one test in
the four-state simulator. Each run stops at its twentieth error and has a
watchdog in simulated time. ``make eco12-src eco12-bench`` runs release 1.2's
bench on the 1.2 copy in the same way (section 10).

9 Release 1.1
=============

The testbench and model of release 1.1 are a patch in ``eco/`` that the
build applies to a copy of the sources with the RTL's (specification,
section 11). The model adds ``REVISION``, bit 6 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` and ``MF_SLIP_COUNT`` to its register map, and the slips of
every port. A multiframe start in a cycle with an ingress word of a slot
other than 0 is counted at the edge that ends the second cycle after it, as
the partition judges it in W2, and a write clears at the edge at which it
takes effect (section 5). ``MF_SLIP_COUNT`` and ``MF_SLIP`` are read against
the model at any edge of the read. The following table gives what each run
adds.

.. table:: Checks of release 1.1

   ================  ========================================================================
   Run               Checks
   ================  ========================================================================
   ``registers``     ``REVISION`` reads 0x0000_0101 and refuses a write, and offset 0xC2C of
                     every port reads 0 and takes writes, both through the reset-value and
                     write checks of the register map. While the maps are written and read
                     back, ``mf_start`` is high in every cycle but around the switch, so
                     every port counts about 68,000 slips, on every slot but 0, and every
                     count must read 0xFFFF. ``PORT_IRQ`` of each port stays 0 while bit 6
                     of its ``IRQ_ENABLE`` is clear and is 1 while it is set, and
                     ``apb_irq`` follows through the top's enable until ``MF_SLIP`` is
                     cleared. A write of any value clears every count. Then, on every port,
                     a clear of ``MF_SLIP_COUNT`` and one of ``MF_SLIP`` take effect at the
                     edge that counts a placed slip, where the count reads 1 and the bit
                     stays set, and one edge after it, where both read 0.
   ``workload``      Every switch with ``mf_start`` away from slot 0 slips on every port, and
                     each port's count and ``MF_SLIP`` are read at the end of the run.
   ``switch``        The switches on slots 47, 56, 66, 32, 23, 13 and 70 slip, except on
                     ports 2 and 5 in the last, whose switching cycle carries no ingress
                     word. Starts on slot 0 never count.
   ================  ========================================================================

Moving the model's slip an edge early or late, letting its count pass
0xFFFF, and counting starts without a word or on slot 0 each made these runs
fail.

10 Release 1.2
==============

The testbench and model of release 1.2 are a second patch in ``eco/`` that
the build applies after release 1.1's, to the copy of the sources that holds
the 1.2 RTL (specification, section 12). ``make eco12-src eco12-bench``
builds that copy's bench and runs every run. ``REVISION`` reads 0x0000_0102
in the register run's reset-value and write checks.

10.1 Model
----------

The model follows the two rules of section 12.1 of the specification. Each
decision of the shrinking channel after its switch, in phase 9, reads a word
whenever the channel's fill before the grant is above 0, whatever the
accumulator and the stored increment give, and the accumulator still takes
the sum and the increment is formed as before. The removal ends phase 9, and
the pins do not show it. It can come only at a segment end after the
channel's first decision in phase 9, and only where the fill and the
channel's words in W3 and W4 leave four words of the larger ring free. The
model works this out for each of the channel's segment ends, from the words
that entered by two cycles before the segment end and the reads of the
grants before it. From the first segment end that allows the removal on,
it also keeps, beside each accumulator state of phase 9, one in which the
unit is idle again and the plain loop decides, and an answer that a state
does not allow drops that state, as for the link of a growth (section 2).

Release 1.1's model on the 1.2 RTL fails the resize run at the first grant
after the switch of each shrink from two segments to one, port 2's channel 6
and then channel 40 of every port, which the 1.2 RTL answers with data where
the old loop gives idle. The 1.2 model fails the resize run on the RTL
of releases 1.0 and 1.1 (section 10.3).

10.2 Resize cases at full load
------------------------------

From release 1.2 the resize run assigns every slot of every port before
its shrinks and growths. A single-slot channel takes each slot that no
channel under test holds, and each channel under test takes its new slots
from a spare at its growth's switch and gives the freed ones to a spare at
its shrink's. Every grant of a channel that is not resized must then carry
data. A ring of 20 segments is grown on one slot before its other 19 slots
are mapped, and TRIPLE is grown to two segments in the same way, because a
ring with more slots than segments would overflow. Both are grown at the
start of the run, and the map writes and opens of the other ports are made
in the idle cycles of port 2's steps, since a port's standby entries take
effect only at its own switch. On some ports TRIPLE and SPLIT take their
grants one slot after or before their words, so that the word of a slot is
counted before its grant or after it. Traffic stops and resumes at slot 0
for the status reads, so that these channels keep their words in step with
their grants. Each case prints its name and verdict in a line ``resize:
case NAME passed`` or ``failed with N errors``. The following table gives
the cases in their order on every port.

.. table:: Resize cases of release 1.2

   ==========================  ======================================================================
   Case                        Steps
   ==========================  ======================================================================
   ``one_to_two_ramps``        Channel 40 grows from slot 79 into slot 0, with the ramps of section
                               4.2 and all ports switching with ``mf_start`` on slot 0.
   ``two_to_one_full_rate``    Release 1.1's failing case. Channel 40 shrinks from slots 79 and 0
                               to slot 79 with a ramp from 65536 to 32768 in 1, 2, 4 or 8 steps of
                               80 or 160 cycles, and all ports switch on slot 0 with every slot fed
                               at full rate.
   ``one_to_two_again``        Channel 40 grows back into slot 0, its ramp ending at 65536 on even
                               ports and one step short of it, at 57344, on odd ones.
   ``two_to_one_keep_slot_0``  At once, channel 40 shrinks to slot 0 and gives slot 79 back, on the
                               normal ramp, a one-step ramp or a single value of 32768. The arms
                               wait 200 cycles after the last ``READY``. Ports 3 and 4 switch with
                               ``mf_start`` on slots 1 and 79, and the others on slot 0, where the
                               removed slot lies just before the switching one. Ports 6 and 7 slow
                               the channel's source from the switch to the removal.
   ``two_to_three``            TRIPLE grows from slots 20 and 21 into slot 22 on even ports and
                               slot 24 on odd ones, its grants with its words on ports 0 to 2, one
                               slot after them on ports 3 to 5 and one slot before them on ports 6
                               and 7.
   ``large_shrink``            At once, the ring of 20 segments shrinks to 19, its command placed
                               so that TRIPLE's grant comes in the cycle in which it takes effect.
   ``large_grow``              At once, the ring grows back to 20 segments into the slot it gave up.
   ``three_to_two``            At once, TRIPLE shrinks to two slots, freeing its middle slot on even
                               ports and its third on odd ones, with ramps that end at 43690, at
                               40960 or at 49152.
   ``two_to_one_after_three``  At once, TRIPLE shrinks from two slots to one on the normal ramp.
   ``split_grow``              At once, SPLIT grows from ingress slot 47 into 46, with its grant
                               slots one after them on even ports and one before them on odd ones.
   ``split_shrink``            At once, SPLIT shrinks back to ingress slot 47, switching with
                               ``mf_start`` on it, so that the grant it keeps comes one slot after
                               its word on even ports and one slot before it on odd ones.
   ==========================  ======================================================================

Every case is checked by the model's exact rate loop, and the run then reads
every channel under test in the fill band, with ``OVERFLOW_COUNT``,
``UNDERFLOW_COUNT`` and ``FREE_COUNT``. The ramps of the two-to-one shrinks
end at 32768, as section 12.1 requires, and only the shrink from three
segments to two has ramps that end a step of 8192 off the new rate. The
core reset run adds a shrink from two segments to one that ``rst_n`` meets
in phase 7, 8 and 9, and one that runs to its end after them.

The switch run adds trials in which a command meets an arm (interface,
section 3.4). Ports 5 and 6 are armed together while port 6 waits for its
writer to link a segment in, and port 5 takes a growth whose write takes
effect from one cycle before that link to two cycles after it. Port 5's
source is held, so a growth that it takes waits in phase 4. A growth that
the port decodes after port 6 has become ready is refused with ``ERROR`` 2,
because the arms were raised on the old ``READY``, and one decoded before it
is taken, and the arms must then stay raised for two multiframes, because
port 5 is not ready. The sweep must see both outcomes. These trials write
commands to an armed port on purpose, against section 4.2 of the
specification, to check the outcome that the interface gives. Holding
``READY`` high until the command starts, as a scratch copy of the RTL did,
made the switch run fail with ``MAP_ARM`` read as 0 where the arms had to
stay raised.

10.3 Releases 1.0 and 1.1
-------------------------

Release 1.2's bench was built against the RTL of releases 1.0 and 1.1 with
the same options as ``make eco12-bench``. Release 1.0's package lacks the
offsets of ``MF_SLIP_COUNT`` and ``REVISION``, so for 1.0 it was built with
release 1.1's package, which adds only those two constants. On both, the
resize run fails first in port 2's shrink of channel 6 from two segments to
one, whose first grant after the switch is answered idle where the fill is
2 and the model expects a word. In ``two_to_one_full_rate`` every port's
first grant after the switch is answered idle in the same way, ports 0, 1,
2, 5 and 6 then stay in phase 9 for 800 cycles, and port 4 loses a word,
which ``OVERFLOW_COUNT`` reads as 1. The run stops at its twentieth error.
On release 1.1 the register run also fails, since ``REVISION`` reads
0x0000_0101.

10.4 Gate level from random starts
----------------------------------

From one random start of the clocks in each configuration, seed 2 of the
partition's sign-off and seed 3 of the top's, release 1.1's gate-level runs
stopped on the race check of section 5, because every ``apb_clk`` edge fell
4 ps from a core edge or on one. With the move of section 5, every
gate-level run of release 1.2's bench passed at both levels, on the
synthesized and the final netlists, from all three random starts and from
all ones. At seed 2 of the partition the bench moved one edge in the
workload, switch, refuse and latency runs and two in the core reset run. At
seed 3 of the top it moved one edge in every run but ``core_release``, two
in the core reset run, and none in the register and resize runs on the
final netlist, whose 2 ns APB clock came up clear of the core edges. A
scratch copy of the bench without the move stopped the partition's switch
run at seed 2 again with ``APB edge at 1754.000 ns is 0.004 ns from a core
edge: the command's acceptance is a race``.

10.5 Coverage and mutants
-------------------------

The sign-off command's coverage and mutant checks were run on the 1.2 copy at
both levels with release 1.2's bench. The following table gives the figures.

.. table:: Coverage and mutants of release 1.2

   =================  ==========  ==========  ===============  ================
   Level              Lines       Branches    Mutants caught   Control caught
   =================  ==========  ==========  ===============  ================
   ``es_port``        99.5%       99.6%       29 of 30         20 of 20
   ``duvetyn_es``     99.7%       99.7%       26 of 30         18 of 20
   =================  ==========  ==========  ===============  ================

The partition's draw also set one mutant aside by the command's own rule for
a clock gate's test pin, and the top's had two more proved equivalent, one in
each draw. Its control survivor of release 1.0, ``READY``
held high from a ``CMD`` write's decode until the command starts, is caught
by the switch run's trials of section 10.2. The following table gives the
survivors that remain. Each changes no output under any input that the
interface allows, so no test at the pins can catch it, and sign-off's proof
was left undecided on each.

.. table:: Mutant survivors of release 1.2

   =====  ========================================================  ================================================
   Level  Mutant                                                    Reason
   =====  ========================================================  ================================================
   port   ``es_chan_state.sv:75`` reset no longer overrides the     The open can meet only the reset's first edge,
          open of channel 32 in ``ACTIVE``                          and the second clears ``ACTIVE``, since a reset
                                                                    spans at least two edges (interface, section
                                                                    3.2)
   top    ``es_switchover.sv:64`` bit 1 of the release count        The count is read only while the arms are being
          inverted at a release                                     released and is loaded at every release start
   top    ``es_chan_state.sv`` ``PRIMED`` set by the close of       ``PRIMED`` is read only while the channel is
          channel 19 of port 4, not cleared by the close of         active. The close, the core reset and the open
          channel 45 of port 5, and not cleared by the open of      each clear it, and each mutant loses one of
          channel 53 of port 5 (one draw and two control)           the three, so every open still finds it clear
   top    ``es_free_list.sv:88`` search start of one segment in     Only which free segment is granted changes, and
          port 7's list                                             a segment left out of the search is still found
                                                                    as the first free one. Segment numbers are not
                                                                    visible at the pins
   top    ``es_rd_path.sv:252`` read enable of memory pair 0        The extra reads are never selected into the
          held high, port 3                                         output register. The partition's draw sets
                                                                    such mutants aside by rule, which the top's
                                                                    analysis did not reach
   =====  ========================================================  ================================================


11 The 1.125 GHz grade
======================

The grade's bench is release 1.2's with ``eco/bench_1125.patch``, which make
applies to the grade's copy alone (specification, section 13.4). Its runs,
their arguments and their time are release 1.2's, and the grade's
configurations add ``+pll_cfg=5124`` to each run and to the top's power
workload. The argument sets the reference to 6.4 ns at both levels, and the
bench then writes the setting with the core held in soft reset, releases the
core after lock, clears ``LOCK_LOST`` and checks ``edge_clk``'s period. Where
a run returns ``PLL_CFG`` to its reset value or changes it for its own
checks, the run brings the grade's setting back in the same way before its
traffic. At a partition's sign-off a period that the setting does not make
from 6.4 ns stops the run at once.

A placed write finds a time in the core cycle asked for from the core edges'
times, so any ratio of the APB and core periods works, and keeps its access
edge and the two rising edges before it 10 ps beyond the clock's 0.1 ns
guard. Periods measured after a change of ``PLL_CFG`` are checked within 1%
against ref_clk x M x P / N of the setting in force, with the half period
rounded to the picosecond as the PLL rounds it, and against ref_clk in
bypass.

``make g1125-bench-matrix`` runs every run of both configurations on release
1.2's RTL at 1.0 ns without the argument, and on release 1.2's and the
grade's RTL at 0.888 ns with it. ``make g1125-bench-selftest`` builds a copy
of the grade's bench with each case of ``tests/cases/bench_1125/faults.sed``
behind a plusarg of its own, and needs every case to end in ``BENCH FAIL``
with its own message: writes placed one core cycle late at ratios of 2.0,
2.25, 4.0 and 4.5, ``PLL_CFG`` settings other than those that the period
checks expect, a wrong reference in bypass, periods and references that the
setting does not make, ``LOCK_LOST`` set or cleared wrongly, the setting
written without the soft reset, and the kept and reset values taken from the
wrong setting. The review findings are in the design review, section 7, and
the runs in the run record *The 1.125 GHz grade*, section 6.
