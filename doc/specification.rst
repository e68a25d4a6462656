.. ======================================================================
.. specification.rst: Duvetyn-ES design specification
.. ======================================================================

===============================
Duvetyn-ES design specification
===============================

1 Overview
==========

Duvetyn-ES is the elastic store that carries eight ODU4 ports of the switch
chip through hitless ODUflex resizing. Each port is served by one hardened
partition, ``es_port``, placed eight times as ``u_port0`` to ``u_port7`` in the
top level ``duvetyn_es``. The top also holds the APB registers and the bridge to
the core clock, one free-segment list for each port, the map switchover, the
edge retiming registers, and the clock and reset unit with the PLL ``u_pll``.
The kit is ASAP7 and the core clock is 1.0 GHz. Pins and registers are given in
the interface document, *Duvetyn-ES interface*.

Every cycle each port takes one 128-bit ingress word tagged with its calendar
slot and one fabric grant naming an egress slot, at 128 Gb/s in each
direction. A port has 80 slots and up to 80 channels. A channel owns a ring of
64-byte segments (four words each), one segment for each slot that it holds,
taken from a pool of 128 segments per port. The remaining segments are spare
for make-before-break growth.

2 Pipeline
==========

2.1 Stages
----------

Each stage ends on a rising edge of ``core_clk``. The following table gives the
work of each stage. W is the write path and G the grant path.

.. table:: Pipeline stages

   =======  ===========  ========================================================================
   Stage    Level        Work
   =======  ===========  ========================================================================
   W0, G0   top          edge register captures the pins (with ``mf_start``)
   W1, G1   ``es_port``  input register at the partition's south edge
   W2, G2   ``es_port``  active slot map lookup, context memory read address
   W3       ``es_port``  write context out, bypass, overflow check, pointer advance with link
                         lookup and relink, context write-back, data memory write address and data
   G3       ``es_port``  read context out, bypass, accumulator add, data or idle decision,
                         pointer advance with link lookup, write-back, data memory read address
   W4       ``es_port``  data memory write lands, write count of the channel updated
   G4       ``es_port``  data memory read, pair select into the output register
   G5       ``es_port``  output register drives the partition's egress port
   G6       top          edge register drives the pins
   =======  ===========  ========================================================================

A grant on the pins in cycle 0 is looked up in cycle 2, decided in cycle 3 and
answered on the pins in cycle 6. The limit is 8 cycles, and the two spare
cycles are held in reserve for a register that a timing report calls for.

2.2 Slot maps
-------------

Each port has an ingress map and a grant map, each with an active and a
standby copy of 80 entries (``VALID`` and a 7-bit channel). W2 and G2 look up
the active copies. Software writes only the standby copies. A map switch copies
both standby maps into the active maps at once (section 5), so after a switch
the standby copies equal the active ones. A slot whose entry is not valid, or
names an inactive channel, is unassigned: an ingress word in it is dropped
without a count, and a grant in it is answered idle.

2.3 Contexts and bypass
-----------------------

Two memories hold the per-channel contexts, at the channel's number. The write
context holds the write segment and the word offset. The read context holds the
read segment, the word offset, the 16-bit rate accumulator and the 17-bit rate
increment for the channel's next grant.

Both context stages read, modify and write one memory entry in one cycle. A
channel that holds adjacent slots is looked up in consecutive cycles, while the
memory still holds the old entry, because the read of the second look-up and
the write of the first fall on the same edge. W3 and G3 therefore compare their
channel with the address of the previous cycle's write to their context
memory, whatever its source, and take that write's data from a bypass register
when they match.

An open writes no context. A channel's first W3 after the open, and each G3
until the channel is primed, start from the anchor segment with offset 0 and a
clear accumulator, whatever the memory holds. A command's context write would
need a cycle in which the stage writes nothing, and with every slot carrying an
open channel that cycle never comes, so the open would wait for ever.

2.4 Counts, fill and order of data
----------------------------------

Each channel has a 9-bit write count and a 9-bit read count in flops, which is
enough because the fill never exceeds 320 words. W4 adds one to the write count
when a word's data memory write has landed, and G3 adds one to the read count
when it decides to read a word. The fill is the write count less the read
count, modulo 512. A word can be read only once it
is counted, so a read never meets a write to the same address in the same
cycle.

The write path drops a word when the channel's ring has no free place, that is
when the fill plus the channel's word still in W4 equals the ring size (four
words for each segment). The drop is counted in ``OVERFLOW_COUNT``. The
grant path answers idle, and counts an underflow, when the accumulator carries
on a primed channel whose fill is 0. Neither event occurs in normal operation.

A segment ``s`` lies in data memory pair ``s / 32``, rows ``(s % 32) * 4`` to
``(s % 32) * 4 + 3``, one row per word. Each pair is two memories side by side
that hold bits 63:0 and 127:64 of a word. The pointer advance moves the offset
from 0 to 3 and then follows the link table to the next segment of the ring.

2.5 Rate loop
-------------

The grant path reads at most one word for each grant of a channel. The
decision in G3 adds the stored increment to the accumulator. A carry out of 16
bits reads a word, provided the channel is primed and its fill is above 0. The
increment for the next grant is then computed from the fill after this grant:

``increment = clamp(nominal + 8192 * (fill - target), 0, 65536)``

where ``target`` is twice the number of segments in the ring, the centre of the
ring in words, and during a shrink's rate ramp the centre of the ring after
the shrink. The nominal rate is 65536 except for the channel of a running
resize, whose nominal rate follows that resize's ramp (section 4). With a
nominal rate of 65536 and every slot carrying data, every grant reads a word
once the fill is at its target. At full load the fill, with traffic stopped,
lies from the target to four words above it, because a slot's word is counted
in W4 one cycle after its grant is decided in G3 and the loop cannot lower a
priming overshoot.

A channel is primed when its fill first reaches its target after the channel
was opened. Until then its grants are answered idle and count no underflow,
so a new channel starts half full. The grant that primes the channel is also
answered idle. It leaves the accumulator at 0 and stores the increment that
its fill gives, as every grant does, for the channel's next grant.

3 Memories
==========

Every memory is a ``fakeregfile_128x64`` (one read port and one write port, 128
words of 64 bits, 8.36 x 33.6 um, pins on its left edge in M4), instantiated
through the wrapper ``es_sram_1r1w``. The read data follows the read clock edge
that captured the address, 218 ps later at the typical corner. A read and a
write of one address at the same edge return the old word. The following table
lists the memories of one partition.

.. table:: Memories of a partition

   ===============  =====  ===================  =========================================
   Group            Count  Instances            Content
   ===============  =====  ===================  =========================================
   Data pairs       8      ``u_data<k>``        two memories per pair hold one 128-bit word
   Write context    1      ``u_wr_ctx``         write segment and offset, per channel
   Read context     1      ``u_rd_ctx``         read segment, offset, accumulator, increment
   ===============  =====  ===================  =========================================

The memory's only timing view is typical, so every figure that rests on it is
an estimate, and sign-off derates those instances by 10%. Their inputs need 50
ps of hold at every corner. The pool size ``N_SEG`` (96, 128, 160 or 192, one
pair of memories a step) is decided in section 9.

4 Channels and resizing
=======================

4.1 Channel state
-----------------

The core reset clears the state of every channel held in flops: active,
primed, the number of segments, the first segment of the ring (its anchor), and
the counts. The contexts in memory cannot be cleared and are ignored while a
channel is inactive. The link table (128 entries of 7 bits) is in flops.

4.2 Commands
------------

A write to ``CMD`` starts one command. One command runs at a time in a
partition, and the following table lists them.

.. table:: Commands

   =======  ==========================================================================================
   Command  Action
   =======  ==========================================================================================
   Open     Takes one free segment, links it to itself, makes it the anchor, clears the counts, and sets
            the channel active with one segment, unprimed, from the cycle in which ``PHASE`` returns to 0.
            It writes no context (section 2.3).
   Close    Clears the channel's active bit, then returns its segments one a cycle, walking the ring
            from the anchor.
   Grow     Adds one segment to the ring, reports ready, and after the map switch ramps the nominal
            rate.
   Shrink   Ramps the nominal rate down, drains the fill to the smaller ring's centre, reports ready,
            and after the map switch removes one segment and returns it.
   =======  ==========================================================================================

A command is refused, with ``REFUSED`` and the code in ``ERROR``, for an open of
an active channel or another command on an inactive one (1), while a command
runs or ``map_arm`` is high (2), for a shrink of a one-segment ring or a growth
of an 80-segment one (3), and for an open or a growth while ``seg_empty`` is 1
(4). Where several reasons apply, the code is the first of 5, 2, 1, 3 and 4. A
refused command changes nothing else. A finished command sets ``DONE``.

A switch copies every standby entry of the port, so after writing a port's
``MAP_ARM`` bit software writes none of that port's standby entries and issues
no command to it until ``SWITCHED``. A command taken while the arm is raised
would otherwise meet the switch in mid-command, and a shrink would then never
drain.

Software opens a channel, writes its slot into both standby maps and switches
them. It closes a channel only after a switch has removed it from both active
maps. Either order of the two maps' entries in one switch is safe, because a
word or grant of an unassigned slot is ignored.

4.3 Growth: LCR, then BWR
-------------------------

The unit requests a free segment from the top and hands it to the write path,
which can link it in from the first cycle in which ``PHASE`` reads 4. The
write path links it in at the next point where the writer leaves a segment
``A``: the writer moves to the new segment ``S`` instead of ``A``'s successor
``B``, and the link table takes ``A -> S`` at that edge and ``S -> B`` one cycle
later, because the table has one write port. No reader can reach the end of
``S`` within that cycle. The write context keeps each segment's successor, so a
crossing needs no look-up and a removal needs one. The
ring then has one segment more, and the target fill rises by two words. The
unit then reports ready (``READY``, ``map_ready``). After the map switch it
ramps the nominal rate from ``RAMP_START`` by ``RAMP_STEP`` every
``RAMP_INTERVAL`` cycles for ``RAMP_COUNT`` steps, and then returns the nominal
rate to 65536 and finishes. Each value is held for ``RAMP_INTERVAL`` cycles
(0 means 65536), so a ramp lasts ``(RAMP_COUNT + 1) * RAMP_INTERVAL`` cycles, and
the rate is clamped to 0 to 65536 after each step. The ramp starts in the
switching cycle, two cycles after ``mf_start`` on the pins, so its first value
decides the grant that came with ``mf_start``. With ``mf_start`` on the pins in
cycle M, the grants of cycles M + k * ``RAMP_INTERVAL`` to
M + (k + 1) * ``RAMP_INTERVAL`` - 1 are decided at the k-th value, the grant of
cycle M + (``RAMP_COUNT`` + 1) * ``RAMP_INTERVAL`` is the first at 65536 again,
and ``PHASE`` reads 6 from cycle M + 3 to cycle
M + 2 + (``RAMP_COUNT`` + 1) * ``RAMP_INTERVAL``. For a channel growing from n
to n + 1 slots,
software sets ``RAMP_START`` to about 65536 * n / (n + 1) and the steps to end
at 65536. The ingress source follows the same G.7044 BWR ramp, so part of its
slots carry no word until the ramp ends.

4.4 Shrink: BWR, then LCR
-------------------------

The unit ramps the nominal rate from ``RAMP_START`` by ``RAMP_STEP`` for
``RAMP_COUNT`` steps, normally from 65536 down to about 65536 * (n - 1) / n,
while the rate loop aims at the centre of the smaller ring. The unit accepts a
command two cycles after its ``CMD`` write takes effect (interface, section
2.2), and a shrink's ramp starts in that cycle. With the write taking effect at
the edge that ends cycle W, the grants of cycles W + k * ``RAMP_INTERVAL`` to
W + (k + 1) * ``RAMP_INTERVAL`` - 1 are decided at the k-th value and against
the smaller ring's centre, and ``PHASE`` reads 7 from cycle W + 3. The grant
of cycle W is the exception when the unit's previous command named another
channel. It is still decided at 65536 and against the larger ring's centre,
because the grant path compares each grant's channel with the unit's in G2,
one cycle before the decision, and the unit takes a command's channel when it
accepts it. The last value holds until the switch, and the grant that comes
with the switching ``mf_start`` is the first decided at 65536 again. The unit
reports ready at the first grant of the channel, from the grant of cycle
W + (``RAMP_COUNT`` + 1) * ``RAMP_INTERVAL`` on, whose fill before its own read
is no greater than the smaller ring's centre. After the switch the channel's
grants only match its words, so the fill cannot fall, and the drain must be
complete before it. Releases 1.0 and 1.1 relied on the ramp's spare grants
for that, which a ramp that ends exactly at the new rate does not give, and
release 1.2 corrects the decision of the grants in phase 9 (section 12.1). After the switch the nominal rate returns to 65536, and the
write path removes the segment ``B`` that follows the writer's segment ``A``
at the next point where the writer leaves ``A``, provided the fill plus the
channel's words in W3 (the word that leaves ``A``) and W4 is at most four words
less than the ring. The writer moves
to ``B``'s successor, the link table takes ``A`` past ``B``, and the unit returns
``B`` to the top and finishes. If ``B`` is the anchor, the anchor moves to its
successor.

4.5 The relink rule
-------------------

A link may change only where no unread word depends on it. Unread words lie
from the reader's position to the writer's, in data order, counting words still
in W3, W4 and G3 to G4. The write path changes links only as its writer leaves
a segment, which is the writer's end of that span: the link that it changes
has not yet been followed by any word, and the reader reaches it only after
every earlier word. A removal also needs the span to stay clear of the removed
segment, which the condition in 4.4 gives. A one-segment ring whose reader and
writer are in different laps of the same segment, which breaks a naive insert
after the writer's segment at an arbitrary time, is safe here because the insert
happens only at the moment that the writer leaves it. The link table is written
by the write path and by the unit (open), never both in one cycle.

A growth or a shrink waits for its writer to cross a segment boundary, so a
channel whose source sends no words does not complete a resize.

4.6 Phases
----------

``PHASE`` reads as in the following table. The ramp's nominal rate applies in
phases 6 to 8, and the smaller ring's centre in phases 7 to 9.

.. table:: Resize phases

   =====  ================================================
   Value  Phase
   =====  ================================================
   0      idle
   1      open: waiting for a segment
   2      close: returning segments
   3      grow: waiting for a segment
   4      grow: waiting for the writer to link it in
   5      grow: ready, waiting for the switch
   6      grow: ramp after the switch
   7      shrink: ramp and drain
   8      shrink: ready, waiting for the switch
   9      shrink: waiting for the writer to unlink
   =====  ================================================

5 Map switch
============

Software arms a port's switch once its partition reports ready. A partition
reports ready while no command runs, and in phases 5 and 8. The top raises the
``map_arm`` level of every armed partition in the same cycle, once every armed
partition is ready and in a cycle in which its own ``mf_start`` register is
low, and releases the arms together 4 cycles after the next multiframe start
has passed that register. Each armed partition copies both standby maps into
the active maps in the cycle in which the retimed ``mf_start`` is in W2, so
slot 0 is the first slot through the new maps in every armed partition, looked
up two cycles after ``mf_start`` on the pins, against a limit of 5. A partition
that is not armed keeps its maps, so a switch on one port never disturbs a
resize on another. The switch follows the retimed ``mf_start`` and not the
slot number: a multiframe start on another slot switches in the same way, and
the word and the grant that came with it are the first through the new maps.

6 Clocks, modes and resets
==========================

6.1 Clocks
----------

The clocks are given in the following table. The names are used by the
constraints and must not change.

.. table:: Clocks

   ============  ==========================================  ========  ==========================
   Clock         Source                                      ``func``  ``shift``
   ============  ==========================================  ========  ==========================
   ``core_clk``  ``u_pll/clk_out`` at the top, ``clk`` at    1.0 ns    10.0 ns, ``ref_clk``
                 ``es_port``                                           through the PLL bypass
   ``ref_clk``   port ``ref_clk``                            6.4 ns    10.0 ns
   ``apb_clk``   port ``apb_clk``                            10.0 ns   10.0 ns
   ============  ==========================================  ========  ==========================

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. In ``func``
``apb_clk`` is asynchronous to the others. Signals cross between ``apb_clk``
and ``core_clk`` only through ``es_sync`` synchronizers, as a request and
acknowledge toggle pair in the bridge with its address and data held
stable, and as status levels, so the paths between the two clocks are
bounded to one period of the capturing clock and have no hold check. In
``shift`` the tester drives ``ref_clk`` and ``apb_clk`` together, so
``core_clk`` and ``apb_clk`` are related there, and every path between them
is timed for setup and hold like a path within one clock. The PLL lock is
asynchronous to both.

Clock gates are ICGx1 cells behind the wrapper ``es_clock_gate``, with the test
enable on ``scan_en``. They gate the slot map copies, the link table, the count
arrays and the per-channel state.

The top's tree is balanced so that its own registers are clocked at the same
time as the partitions' registers, not at the partitions' ``clk`` pins. With up
to 250 ps inside a partition and 300 ps to its pin, top registers aim at up to
550 ps, and the 100 ps skew limit holds across both levels, as flat timing
measures it. ``edge_clk`` is taken from the tree at the mean arrival of the
edge registers.

6.2 Modes
---------

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. The mode ``shift``
holds both at 1, which forces the PLL bypass and holds every reset inactive.
Full scan covers every flop except the synchronizers' first stages.

6.3 Resets
----------

The core domain is reset by ``rst_n`` and the APB domain by ``apb_rst_n``. Each
is asserted asynchronously, synchronized at the top, and used as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Only the
synchronizers' flops and each partition's reset register, which passes the
core reset into the partition and is cleared as soon as it is asserted, keep
an asynchronous clear, and none of them is in a scan chain. The following table
gives what a reset of one domain alone does.

.. table:: Reset of one domain

   ==========  ==============================================================================
   Domain      Effect
   ==========  ==============================================================================
   Core        Ingress words are dropped, grants are answered idle (``egr<p>_valid`` low),
               every channel closes, every free-segment list is full again, and an APB access
               to a core register completes with ``apb_pslverr``. APB-domain registers keep
               their values. A grant in the first cycle after the release is answered idle.
   APB         ``apb_pready`` is low and no access is taken. The APB-domain registers other
               than ``PLL_CFG`` and ``PLL_BYPASS`` return to reset. The core keeps running,
               and its traffic is undisturbed.
   ==========  ==============================================================================

The core leaves reset at the third rising edge of the core clock after
``rst_n`` rises, two for its synchronizer and one for the release register
that drives the reset tree. In silicon the synchronizer may take one more
edge, so the release comes at the third or fourth edge and never earlier.
``CORE_IN_RESET`` in ``STATUS`` follows the release through a second
synchronizer on ``apb_clk``, with the timing in ``apb_clk`` edges that the
interface gives in section 2.3.

The core reset is also held while ``CORE_SOFT_RESET`` is set and while the PLL
is unlocked outside bypass, and a loss of lock asserts it again. ``PLL_CFG``
and ``PLL_BYPASS`` return to their reset values only while both domains are in
reset, and accept writes only while the core is in reset, so the core clock
never changes under a running core. Leaving test mode needs both resets
together, because scan shifting leaves arbitrary bits in those two registers.

6.4 PLL
-------

``u_pll`` is a 40 x 30 um black box, ``es_pll``, centred on the north edge with
a 5 um keep-out free of cells and of M1 to M4 signal shapes. It is on its own
supply ``VDDA`` at core voltage, fed from two bumps. Its pins are ``ref_clk``,
``clk_out``, ``lock``, ``bypass`` and ``cfg[15:0]``. With ``bypass`` high,
``clk_out`` is ``ref_clk``. Otherwise ``clk_out`` runs at ``ref_clk`` x N / (M x
P) and ``lock`` rises 64 reference cycles after ``cfg`` last changed. The project
writes its LEF, Liberty for SS, TT and FF with the bypass arc, and a
behavioural model.

7 Floorplan
===========

The die is a 3:1 rectangle with every interface pin on its south edge, in the
switch core's order: ports 0, 4, 1, 5, the shared pins, ports 2, 6, 3, 7, and
within a port the control pins (``ing_valid``, ``ing_slot``, ``gnt_valid``,
``gnt_slot``, ``egr_valid``) before the data, bits ascending. A south band holds
each port's edge registers directly above its pins. The eight partitions stand
in one row above the band, each over its own pin group, so no port's wires
cross another partition. The centre column holds the PLL on the north edge,
the clock trunk below it, the APB registers, the bridge, the free-segment lists
and the switchover. Plain channels between partitions are at most 10 um.

Each partition is 74.736 x 218.43 um, the outline that gives 52%
utilization (cells, taps and memories over the core) after global placement of
the RTL with group clock gating, and keeps the die at 3:1, so the die is
719.28 x 239.76 um with channels of 9.46 um in the plan. Placed on the
placement grid, the partitions stand 9.504 um apart, and the centre column is
55.728 um wide. The outline follows,
to within a micron, from ``8 W + 120 = 3 (H + 21)``, where W and H are the
partition's width and height in um, 120 um is the centre column and the
channels, and 21 um the band. The first outline, 72.576 x 212.49 um, was drawn
from the trial synthesis and gave 55.1% once the clock gating had added about
5,000 cells per partition (section 9). Its ten memories stand
in two columns of five against its west and east edges, the west column
mirrored so that every memory's pins face the logic between them. The context
memories take the lowest row, next to the pins, and the data pairs the four
rows above, each pair split across the two columns at one height. Partitions
route on M1 to M6, and the top on M1 to M7, with its M8 and M9 mesh carrying
power to the partitions' M6 pins.

8 Budgets
=========

The following table gives the main budgets of the plan. Figures measured on
the design are in the README, each with its run.

.. table:: Budgets

   ==============================  ==========================================
   Item                            Budget
   ==============================  ==========================================
   Grant to data                   6 cycles, limit 8
   Slot-map switch                 slot 0 looked up 2 cycles after ``mf_start``, limit 5
   Insertion delay, SS             300 ps top, 250 ps partition, limit 600
   Skew, both levels               100 ps
   Static IR drop                  0.5% partition, 2.0% top and ``VDDA``
   SLVT share                      32% of cells
   Partition utilization           52%
   ==============================  ==========================================

Every signal port of a partition is registered on both sides of its edge,
so the 1.0 ns cycle is split between the top's wire and register and the
partition's own path, both counted from the mean clock arrival at the
partition's port registers. The first budgets gave each side half of the
cycle. Flat timing across both levels, with extracted parasitics on the routed
layouts of commit 2ffe3ae, measured what each side takes, and the first
revision, given in the following table, moved each budget that left less than
100 ps late or 20 ps early on either side to the middle of the window that
both sides left.

.. table:: Partition port budgets, first revision

   ====================  ===========  ==============  ===========  =========  ============
   Pins                  First (ps)   Top late (ps)   Room (ps)    Revised    Revised min
   ====================  ===========  ==============  ===========  =========  ============
   Edge inputs           500, min 0   342             723          500        0
   Edge outputs          500, min 0   407             693          550        -15
   Control inputs        500, min 0   690             717          700        0
   Control outputs       500, min 0   618             631          625        -20
   Scan inputs, func     500, min 0   599             745          670        5
   Scan outputs, func    500, min 0   596             728          660        -15
   Scan, shift           2000         2,251           9,743        2,500      as in func
   ====================  ===========  ==============  ===========  =========  ============

On the layouts rebuilt with the outline of section 7, the top took 675 ps of
the control outputs' 625 ps and 674 ps of the scan inputs' 670 ps, because the
top's flow timed each partition by its real view, whose outputs come well
inside their budgets, and stopped repairing the long wires to the outer
partitions once their slack was positive. The top's flow now also holds every
partition pin to its late budget, counted from the partition's clock pin and
its insertion delay, with 40 ps in hand for the partition's own wire between
the pin and its first or last cell, which flat timing counts to the top. With
those repairs the top drives the scan inputs harder than the ``BUFx2`` that the
partition's constraints assume, so the partition's first cells there needed
6.1 ps early against a budget of 5. The second revision therefore raises the
early budget of the scan and test inputs to 10 ps, and leaves the others.

The following table gives the budgets as handed off, and the slack that each
side leaves against each of them, late and early, in both modes. It is
generated from flat timing (``make flat-timing``) of the routed layouts of
commit d774c6c, built from nothing, and every figure is the worse of the SS
and FF corners. The release build of commit 7e2a2b9 gave the same top
database and the same figures. A positive slack means that the side keeps within the budget.
The partition's late slack in ``shift`` is large because the shift clock's
period is 10 ns.

.. include:: generated/port_budgets.rst

9 Sizing
========

``N_SEG`` is set from the first synthesis, to the value that brings the design
nearest its planned size of 192,000 cells and 80 memories by the sum of both
relative errors. The trial synthesis of the RTL as it stood at the first
placement gave 29,248 cells for a partition and 14,008 for the top with the
partitions as black boxes, 247,992 in all. The following table gives the
partition's cells by unit, from a synthesis that kept the hierarchy and
optimized across it, so a unit's figure is approximate.

.. table:: Cells of one partition by unit, N_SEG = 128

   ======================  ========  ===========  ======================================================================
   Unit                    Cells     Area (um2)   Content
   ======================  ========  ===========  ======================================================================
   es_chan_state           7,900     1,304        flags, ring size, anchor and counts of 80 channels, three read ports
   es_port (own logic)     7,424     902          input and output registers, memory buses, pair select
   es_slot_map (two)       4,860     941          standby and active copies of both maps, look-up and read
   es_port_cfg             3,268     453          register decode and read multiplexer, counters
   es_link_table           2,791     389          128 links, three read ports
   es_resize               1,463     201          command sequencer and ramp
   es_wr_path              678       138          W2 to W4
   es_rd_path              671       127          G2 to G5 and the rate loop
   clock gates             73        12           28 gates
   memories                10        2,752        ten fakeregfile_128x64
   ======================  ========  ===========  ======================================================================

The following table compares the pool sizes. A step changes the memories by
20% and, by the plan's estimate, the cells by about 5%.

.. table:: Pool size against the planned size

   ======  =========  =================  =============  ===========  =====
   N_SEG   Memories   Cells (estimate)   Memory error   Cell error   Sum
   ======  =========  =================  =============  ===========  =====
   96      64         about 236,000      -20%           +23%         43%
   128     80         247,992            0%             +29%         29%
   160     96         about 260,000      +20%           +36%         56%
   ======  =========  =================  =============  ===========  =====

``N_SEG`` stays at 128. The cell count is 29% over the plan: the partition is
about 29,000 cells against 22,000 and the top 14,000 against 16,000. Three
parts of the partition carry the difference. The per-channel state is read by
three ports (write path, grant path and status) of 80 entries each. Both maps
hold a standby and an active copy with an 80-way look-up and a configuration
read. The register arrays are clock gated per group of eight entries, with a
load enable per entry, which costs about 5,000 cells against a gate per entry
but keeps 74 gated clocks per partition instead of 548, which both the clock
tree and simulation need (the top-level bench ran 11 times faster). Nothing was
added to reach a size, and no function was cut. The frozen RTL (section 10)
gives 29,276 cells per partition and 18,216 at the top by the sign-off
command's count, 252,333 in all, 31% over the planned size.

10 RTL freeze
=============

The RTL is frozen after the first full pass of both levels through layout,
sign-off in both modes and flat timing. The last changes before the freeze came
from those runs: the partition's reset register clears as soon as the core
reset is asserted, which the gate simulation from random starts called for,
and the free-segment lists grant in rotating order, which the workload's use of
the memory pairs called for. The freeze covers every file of the design's RTL
and the wrappers. From the freeze on, a change to the RTL needs a reason from a
sign-off or run report, a review finding or a failing test, and its commit
states that reason.

11 Release 1.1
==============

Release 1.1 is made as an ECO on the routed databases of release 1.0, the
change that a released block meets first. The RTL, scripts and settings of
1.0 stay as they are, so the build rebuilds the 1.0 databases exactly. The
RTL, testbench and model changes of 1.1 are patches (``eco/``) that the build
applies to a copy of the sources, and each level's ECO script edits the 1.0
routed database: new cells go into free space with every 1.0 cell fixed, new
flops are scan flops stitched into a chain, the spare cells are placed at the
same time, and the changed nets are routed again. The base layers are opened
once for this release, so that later changes can be made in metal alone.

11.1 Multiframe slip
--------------------

Interface section 4 lets the switch core raise ``mf_start`` in a cycle whose
slot is not 0, which switches every armed port and leaves its maps out of line
with the calendar until the next switch. Software could not tell such a slipped
calendar from a misprogrammed map, so the partition reports it. A multiframe
start that comes in a cycle with an ingress word of a slot other than 0 is a
slip. It sets ``MF_SLIP`` (``IRQ_STATUS`` bit 6) and adds one to
``MF_SLIP_COUNT``. A start in a cycle with no ingress word is not judged,
since no slot number comes with it, and a start with slot 0 is no slip. The
port's arming plays no part, and the switch itself is unchanged.

The partition judges the start in W2, where the retimed ``mf_start`` stands
beside the W2 copy of the ingress word's valid bit and slot. Detection therefore
needs no new register. The change adds 18 flops to each partition
(``MF_SLIP``, its enable and the 16-bit count), and its other logic is a
saturating incrementer, two address decodes and an OR term on each read-data
bit that the new fields drive.

11.2 Revision register
----------------------

The top's ``REVISION`` register reads the release as major and minor numbers,
so that software can tell 1.0, whose ``ID`` holds no revision, from 1.1 and
later. Each of its 16 bits is driven by its own tie cell, a TIEHI for a 1 and
a TIELO for a 0, instantiated in the RTL through the wrapper ``es_revision``
and kept by the flow. A later metal-only change sets another value by moving
a bit's read-data input to a tie cell of the other value, which every spare
group holds (section 11.3).

11.3 Spare cells
----------------

After tape-out a change can be made in metal alone only with cells that are
already on the die. Both levels therefore carry groups of spare cells, placed
on a grid over the standard-cell area, so that a fix anywhere finds gates close
to the nets it changes. A group is enough for a few gates and one counter bit.
The following table gives its cells. The library has no mux cell, so an AO22
with one of the inverters serves as a 2:1 mux.

.. table:: Cells of one spare group

   ================  =====  ===========================================
   Cell              Count  Use
   ================  =====  ===========================================
   TIELOx1           1      ties the group's inputs low
   TIEHIx1           1      a 1 for a changed input or a revision bit
   INVx1             2      inverters, mux select
   BUFx2             1      buffer
   NAND2x1           2      gates
   NOR2x1            2      gates
   AO21x1            1      and-or
   OA21x2            1      or-and
   AO22x1            1      2:1 mux with an inverter
   XOR2x1            1      counter bit, compare
   SDFHx1            1      scan flop of a new register bit
   ================  =====  ===========================================

Every input of a spare cell is tied to the group's TIELO, the flop's clock
too, and every output is left open, so a spare draws only leakage and needs no
timing. Spare instances are named ``spare_`` followed by the group and cell,
and their count and area are reported apart from the function's cells. The
groups stand on a grid whose pitch is 20 um across and 21.6 um (80 rows) up,
starting half a pitch from the core's corner, at every grid point whose
neighbourhood holds standard-cell rows. A grid point on a macro or off the
rows moves to the nearest free point within half a pitch. A point of the
standard-cell area therefore lies within about 10 um across and 10.8 um up
of a group, about 15 um in a straight line, which is a short wire for a
metal-only fix at 1.0 GHz. At the top the grid covers the band and the
centre column and skips the partitions and the PLL's keep-out. The ECO's
report gives the largest distance from a row to its nearest group: 14.9 um
in the partition and 15.0 um at the top.

11.4 ECO limits
---------------

Each level's ECO is judged by its own sign-off configuration, with the locked
limits of that level and a frozen comparison against the 1.0 routed database.
No 1.0 cell may move or be removed (filler cells excepted, since new cells take
their place), and pins, pin order and outline stay as they are. The cells that
the ECO adds, fillers aside, are bounded by its own goals: 800 in the
partition, where the change with its scan links, clock buffer and repair
comes to about 175 cells and 40 spare groups to 560, and 1,200 at the top,
where the change is 40 cells and 72 spare groups come to 1,008. A 1.0 cell
may change its threshold voltage in place, which keeps its footprint and
wires, where a path through the change needs it.

12 Release 1.2
==============

Release 1.2 fixes a fault of the resize unit that has been in the RTL since
release 1.0, as a metal-only ECO on the routed databases of release 1.1. Its
RTL change is a patch that the build applies after those of release 1.1, to a
copy of its own, so that releases 1.0 and 1.1 still build exactly as before.

12.1 Grants in phase 9
----------------------

A shrink of a two-segment channel to one at full load, on the normal ramp
from 65536 to 32768, hangs in phase 9 on some ports and loses a word on
others. The cause is the increment that the channel's first grant after the
switch adds to its accumulator. That increment was computed at the channel's
previous grant, before the switch, from the ramp's last value, which for a
channel of two slots is 32768. After the switch the channel has one slot, its
source sends a word in every slot, and the nominal rate is 65536 again. A
grant that the old increment leaves idle therefore raises the fill by one
word, and no later grant can take it back. The removal needs the fill plus the
channel's words in W3 and W4 to be at most four words less than the ring
(section 4.4), that is at most 4 for a two-segment ring, where the smaller
ring's centre is 2. With the fill at 3 before the switch, the idle grant
leaves it at 4 at every segment end, and the removal never comes. Where the
removal comes at a segment end before that grant, the one-segment ring holds
4 words after the idle grant, and the next word is dropped and counted in
``OVERFLOW_COUNT``. Which of the two a port meets depends on the order of its
ingress and grant slots and on the phase of its writer's segment end against
the switch.

From release 1.2 two rules apply to the resizing channel.

- In phase 9, each grant of the channel reads a word whenever the channel
  holds one (its fill before the grant is above 0), whatever its accumulator
  and stored increment give. The accumulator and the increment for the next
  grant are computed as before. The underflow count still follows the
  accumulator's own carry, for a grant that finds no word.
- The write path holds the removal until the channel's first grant after the
  switch has been decided. A flag is set in phase 8 and cleared at the edge
  that ends the G3 cycle of the first grant of the channel decided outside
  phase 8. W2 registers with each word whether the flag is clear, and W3
  removes a segment only at a word that W2 looked up with the flag clear, so
  the first word that can remove is one in W3 two or more cycles after that
  grant's G3 cycle. The core reset clears the flag.

The first grant after the switch therefore reads the word that the old
increment would have left, and the removal comes only after it. A grant reads
only a word that is counted, so the relink rule of section 4.5 is unchanged.
Phase 9 now ends at the first segment end with room whose word leaving the
segment is in W3 two or more cycles after that grant's G3 cycle; a segment end
whose word is in W3 in the cycle just after that G3 cycle passes without a
removal.
At full load the added reads take only the word that the old increment left,
and the fill then holds. A source that sends fewer words than the channel
has grants in phase 9, which a G.7044 ramp never does, is read down to an
empty ring, and the grants that then find no word count underflows where the
accumulator carries, more often than in release 1.1. A shrink now needs the
channel's grants as well as its words after the switch: a channel whose
grant slot stays silent keeps the unit in phase 9, as one whose source sends
no word does (section 4.5), until its grants resume or a core reset.

The fill at the switch must still allow the removal, which two conditions on
a shrink's ramp give. The ramp must end at the new rate, 65536 * (n - 1) / n
for n slots, as the G.7044 BWR ramp does: a ramp that ends above or below it
leaves the loop an offset of its difference over 8192 words, which a
two-segment ring, with one word of room for the removal, cannot absorb. And
each value must hold for at least one multiframe (``RAMP_INTERVAL`` of 80 or
more), as G.7044's values do for many: with shorter steps the loop can reach
phase 8 with the fill two words above the smaller ring's centre, and the
removal finds no room. A shrink that breaks either condition can stay in
phase 9 until a core reset, and drops no word.

The models of the resize protocol and the pipeline (*Duvetyn-ES resize and
pipeline models*) did not find the fault in releases 1.0 and 1.1. The
pipeline model chose every grant's carry freely and left out the
accumulator, the stored increment, the slot maps, the ramp and the switch, so
a grant decided by an increment stored before the switch was one free choice
that a later free carry could always make up, while in the design the grants
after the switch only match the words. The message model took the drain as
one event, with no fill. Neither could show the fill rising by one word for
good, nor that the removal has one word of room at two segments. The
pipeline model now holds a two-segment channel at full load through its
ramp, switch and removal, and fails with the rule of release 1.1.

12.2 Revision register
----------------------

``REVISION`` reads 0x0102 from release 1.2. Bits 0 and 1 change, and each
moves, in metal alone, from its own tie cell to a spare tie cell of the new
value (section 11.2). The two tie cells of release 1.1 stay in place with
their outputs open.

12.3 Metal-only ECO
-------------------

Release 1.2 changes no cell of release 1.1's layouts. Its gates are spare
cells of section 11.3, wired in metal with their places and the base layers
unchanged, and the new register is a spare flop, joined to a clock leaf, the
scan enable and a scan chain by metal. Synthesis leaves the nets that the
change joins unnamed, so the ECO finds them in release 1.1's final netlist by
the function that each must carry. The read decision is the partition's
path with the least slack, so the read carry is built to pass the late
carry of the accumulator's adder through one gate, in place of the XOR of
its last bit. A stored increment is at most 65536, so the sum's top bit
equals the OR of the increment's bit 16 and the carry out of the lower 16
bits, and the RTL states the carry in that form.

12.4 Throughput figures
-----------------------

The bench gives two throughput figures of a port, each taken over its least
port. ``words_per_kcycle`` is the data words delivered per 1,000 cycles in a
window where every slot of every port is assigned, granted and fed at its
channel's full rate, as release 1.0 measured it, and must be at least 999.
``step_words_per_kword`` is the data words delivered per 1,000 words taken in
over a window of full load that holds a whole grow and a whole shrink
sequence on every port, from command to idle, and must be at least 999. The
slot that a shrink frees and the slots of ramping sources carry no data
(G.7044), so the words per 1,000 cycles through the steps are a property of
the traffic, which the bench prints apart from both figures.


13 The 1.125 GHz grade
======================

The 1.125 GHz grade runs release 1.2's function at a core period of
0.888 ns, for a switch core clocked at 1.125 GHz. It replaces release 1.2 in
the chip as it stands: every pin and register does the same thing in the same
cycle, and the top keeps release 1.2's outline, pins and pin order. Its RTL
change is a patch that the build applies after release 1.2's, to a copy of its
own, so that releases 1.0 to 1.2 still build exactly as before. Its layouts of
both levels are built anew from synthesis at 0.888 ns.

13.1 Clock
----------

The PLL gives 1.125 GHz from the 156.25 MHz reference with N 36, M 1 and P 5,
``PLL_CFG`` 0x0000_5124. The register still resets to 0x0000_5120, and
software writes the grade's setting while the core is held in soft reset
(interface, section 2.3). ``core_clk`` has a period of 0.888 ns in ``func``,
1.125 GHz rounded down to the picosecond. Every other target stands as for
1.0 GHz, and the set_max_delay bounds of one core period across the clock
domains, on the reset inputs and on the PLL's lock become 888 ps.

The core tree reaches the top's registers at the partitions' insertion,
about 510 ps at SS, and ``apb_clk``'s own tree only about 105 ps, so in
``shift`` the bridge's paths from ``apb_clk`` into ``core_clk`` would need
some 300 ps of padding at FF, which at SS leaves them no room within their
888 ps bound in ``func``. The grade's clock tree stage therefore puts a
chain of SLVT buffers, the flavour of the core tree, between the
``apb_clk`` port and its tree, as many as bring the mean arrival of the
top's ``apb_clk`` registers to that of its ``core_clk`` registers (29 in
the grade's layout). The two trees then track over the corners, and the
paths between them in ``shift`` need only the padding of paths within one
clock. In ``func`` the chain moves the reference of the APB pin budgets,
which count from the mean arrival of the ``apb_clk`` registers, and nothing
else. Release 1.2 keeps its short ``apb_clk`` tree.

13.2 Pipeline
-------------

The partition's pipeline is that of section 2, stage for stage. At 0.888 ns
the read context's read, modify and write still fits one cycle, since
synthesis at the shorter period builds its decision and pointer logic from
faster cells, and the context memories, the bypass registers and the rate
loop are unchanged. A grant on the pins in cycle 0 returns its word in cycle
6, and the map switch's first lookup comes two cycles after ``mf_start``.

At the top, each port's free-segment list searched its 128 segments in
rotating order in one cycle, 20 cells deep. In the grade the search is split
across two cycles without changing its answer. Registers beside the free map
hold, for each group of eight segments, whether it has a free segment and
which is its first, which groups lie after the start's group, and the first
free segment at or after the start within its own group. They are formed from
the map's and the start's next values and load on the same gated clock as
the map, so in every cycle they describe the map and the start that the
registers hold. The choice then takes the start's own group, else the first
group after it, else the first group from segment 0, and the list grants the
same segment in the same cycle as release 1.2's. A proof by induction shows
the two lists equal at every output (section 13.4).

13.3 Budgets
------------

The partition's port budgets of the grade are given in the following table,
in ps after the mean clock arrival at the port registers. On the switch-core
edge the top keeps its 1.0 GHz budgets, since its wires there are short, and
the partition takes the shorter cycle. On the centre column the top gives up
part of its share, where its wires had over 130 ps to spare at global
routing.

.. table:: Partition budgets of the grade

   ==============================  ===============  ===============
   Pins                            1.0 GHz, max     1.125 GHz, max
   ==============================  ===============  ===============
   Edge inputs                     500              500
   Edge outputs                    550              550
   Control inputs                  700              600
   Control outputs                 625              590
   Scan inputs in ``func``         670              640
   ==============================  ===============  ===============

The minima stand as for 1.0 GHz. At 650 ps the control inputs left no room
for the fast corner's hold buffers beside their setup, since ``seg_gnt_id``
passes a multiplexer before its register.

In the flow's own mode, where ``scan_en`` is free so that its tree is built
fast, the top's external delay on ``scan_en`` is 112 ps shorter, so that
the tree keeps the bound of 1.0 GHz. Sign-off holds ``scan_en`` at 0 in
``func`` and times it at 10 ns in ``shift``, so the change touches no
sign-off path.

13.4 Verification
-----------------

The grade's bench is release 1.2's with a patch of its own, which changes it
only where it assumed a 1.0 ns core period. It places a configuration write
at the core cycle asked for at any ratio of the APB and core periods, and
expects ``edge_clk``'s period from the reference and the ``PLL_CFG`` setting
in force. With the grade's argument it runs as the grade's software does, at
a 6.4 ns reference, with ``PLL_CFG`` 0x0000_5124 written while the core is
held in soft reset and the core released after lock, so that every run,
gate-level run and power workload of both levels runs the core at 0.888 ns.
The reset value 0x0000_5120 is read at every power-up and after both resets.

The free list's change is proved equal to release 1.2's list at every output, in every
cycle after reset, by k-induction over both modules, with ``seg_gnt_id``
compared from the first grant on, since neither version resets it; a broken
copy that gives the later groups priority over the start's own group fails
the proof with a counterexample.
