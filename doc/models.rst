.. ======================================================================
.. models.rst: model checking of the resize protocol and pipeline
.. ======================================================================

=====================================
Duvetyn-ES resize and pipeline models
=====================================

1 Models
========

The resize protocol of a partition and the pipeline that reads and writes its
state are checked with two Murphi models, verified with Rumur before
``es_resize`` and ``es_link_table`` are written. Phases and commands are those
of the *Duvetyn-ES design specification*, called the design specification
below. The message model, ``model/murphi/resize_messages.m``, follows the
commands between software, the resize unit, the top's free-segment list and
the map switch. The pipeline model, ``model/murphi/pipeline.m``, follows the
write path W2 to W4 and the grant path G2 to G4 of one partition, one clock
edge per step, with its context memories, bypass registers, counts and link
table. It also follows a shrink from two segments to one at full load, with
the rate loop, the slot maps, the ramp, the drain and the map switch.

Both models are taken at the smallest size at which requests meet: two
channels, three segments and rings of at most two segments. Two partitions
are needed for the map switch, and two-word segments keep every segment-end
case of the pipeline while halving its data memory. The shrink at full load
needs four-word segments, the design's size, for the reason given in 3.3.
Fields that hold nothing
(a closed channel's context entries, an empty pipeline register, the
resize unit's registers while it is idle) are undefined, so they do not
multiply the states, and reading one by mistake stops the run with an error.

``make model`` generates each verifier with Rumur, compiles it with
``gcc -O2 -mcx16`` and runs it on 2 threads (``MODEL_THREADS``) with a limit
of 300 s (``MODEL_LIMIT``). A run passes only when it ends within the limit
with no error. An unreached cover statement also counts as an error. The
following table gives the results of the last run, with Rumur 2025.02.02
(Debian package 2025.02.02-1) and GCC 12.4.0.

.. table:: Model runs

   ===================  ==============================  =========  ============  =====
   Model                Size                            States     Rules fired   Time
   ===================  ==============================  =========  ============  =====
   ``resize_messages``  2 partitions, 2 channels,       718,971    9,535,796     85 s
                        3 segments, rings up to 2,
                        1 ramp step
   ``pipeline``         2 channels, 3 segments of 2     1,570,765  13,138,160    130 s
                        words, rings up to 2, sequence
                        numbers modulo 4. At full
                        load, segments of 4 words,
                        3 slots, rates in units of
                        8192, ramps of 1 to 4 steps,
                        the last slot kept
   ===================  ==============================  =========  ============  =====

Each time includes the liveness pass. Of the pipeline model's states, 750,561
follow from the reset start and 820,204 from the start at full load.

2 Message model
===============

2.1 Contents
------------

Each partition holds its channels (active, segments, anchor, the writer's
segment, and its slot count in the active and standby maps), its link table,
its free-segment list and its resize unit, which runs the phases of section
4.6 of the design specification. Software on each port runs one procedure at
a time, in the order that the design specification gives. Open is followed by
a standby write and an arm.
A close is preceded by a standby write, an arm and the switch. A grow or
shrink writes its standby entry, commands, arms once the unit is ready, and
waits for completion. A second agent writes ``CMD`` at any time while the
unit is busy or the port's ``map_arm`` is high, to exercise the refusals.

The top grants the lowest free segment to a pending request and takes back
returned segments. It raises the arms of every armed port once every armed
port is ready. A multiframe start then switches every raised port together.
The write path appears only as the moment when a channel's writer leaves its
segment, which is where a grow links its segment in and a shrink unlinks one.
A shrink can drain to the smaller centre only while its channel still has one
slot for each segment, because after the switch its grants only match its
words.

2.2 Checks
----------

The model checks the following properties.

.. table:: Message model checks

   ==================================================  ===================================
   Property                                            Where
   ==================================================  ===================================
   A segment is free at the top or owned by one        invariants, return and grant
   channel or the unit, never two. A returned
   segment was owned. Each ring closes on its
   anchor after exactly its own segments.
   A message in a phase that does not expect it        segment grant, map switch
   (a grant, a switch) is an error.
   Every armed partition is ready when it switches.    multiframe start
   A refused command leaves the partition unchanged,   every ``CMD`` write
   and a command is refused while another runs.
   A channel never has more slots in the active        invariant
   maps than segments in its ring.
   Every command and every software procedure ends.    liveness, and Rumur's deadlock check
   ==================================================  ===================================

Cover statements show that the run reaches each refusal code 1 to 4, a
refusal while ``map_arm`` is high, two partitions switching together, a
resize switching beside an idle partition, an unlink that moves the anchor
and a close that walks past the anchor.

2.3 Decisions
-------------

The following points are not fixed by the specification, and the model takes
them as stated here.

- Refusal codes are tested in the order busy (2), channel state (1), limit
  (3) and empty list (4), so a command on an inactive channel while another
  runs is refused with code 2.
- A ``CMD`` write is answered at once with its refusal, as a configuration
  access, so software knows whether its command was taken.
- After a refused grow or shrink, software restores the standby entry that it
  wrote for it.
- Software waits for the port's switch after each arm before it issues
  another command or writes another standby entry (``WAIT_FOR_SWITCH``), and
  the partition refuses a command with code 2 while its ``map_arm`` is high
  (``REFUSE_WHILE_ARMED``). The counterexamples of 4.1 and 4.2 below call
  for both.

2.4 Left out
------------

The model leaves out the slot numbers and the order of slots in the maps
(each map is a slot count for each channel), the data, the fill and the
rate loop (the drain is one event), the ramp's arithmetic (one step), the
cycle timing of the request, grant and arm signals, refusal code 5, resets
and the configuration bus. The pipeline model covers the relink itself.

3 Pipeline model
================

3.1 Contents
------------

One step is one rising edge of the clock. From the reset start, the
environment chooses, for each edge, the channel looked up in W2 (or none), the channel looked up in G2 (or
none), and whether the accumulator of the grant in G3 carries. Software
writes ``CMD`` between two edges.

W2 and G2 present the channel to their context memory, which returns the entry
as it stood before the edge, even when the same edge writes it. W3 and G3
take the context from their bypass register when it holds the previous
cycle's write to the same channel, from whatever source, and from the memory
read data otherwise. The bypass register is loaded by every write to the
memory: the stage's own write-back and an open's context write.

W3 drops a word when the channel's fill plus its word in W4 equals the ring
size. Otherwise it writes the word at its pointer and advances the pointer.
At a segment end it follows the link table, and it performs the relink of
sections 4.3 and 4.4 of the design specification as the writer leaves segment
``A``.

- A grow links its segment ``S`` in, so ``A -> S`` and ``S -> B`` are written
  at the same edge and the writer moves to ``S``.
- A shrink removes ``B``, the successor of ``A``, provided the fill plus the
  channel's words in W3 and W4 is at least one segment less than the ring. The
  writer moves to ``B``'s successor, ``A`` is linked past ``B``, the anchor
  moves off ``B``, and ``B`` is returned.

W4 writes the data memory and adds one to the write count. G3 reads a word
when its accumulator carries and the fill is above 0, adds one to the read
count, advances the read pointer through the link table as it stood before
the edge, and writes the read context back for every grant of an open
channel. The data memory is read at the same edge, before W4's write of that
edge lands.

An open takes the lowest free segment and writes the write context and the
read context, each in the first cycle in which its stage writes nothing to
that memory. At the edge of the later write it links the segment to itself,
clears the counts and sets the channel active. A close clears the channel's
active bit, abandons its unread words, and returns one segment each cycle
from the anchor. A grow waits only for its relink, and so does a shrink from
the reset start. Their ramps, drains and map switches are in the message
model.

A second start state holds one channel at full load in place of the empty
partition. Its ring has two segments of four words, and its fill stands at
the larger ring's centre (4 words), where the loop at 65536 holds it. A
calendar of three slots stands for the 80 of a port. Before the switch the
channel holds slots 2 and 0 of both maps, which are adjacent only across the
multiframe boundary, as slots 79 and 0 are in a port. The shrink keeps either
slot of the grant map and the slots of the ingress map that ``KEEP_LAST_SLOT``
and ``KEEP_SLOT_ZERO`` allow, each offered by the start, and the freed slot is
unassigned. The grant calendar runs 0, 1 or 2 slots ahead of the ingress
calendar, whose slot 0 comes with each multiframe start. From there the
environment chooses only the cycle of the shrink's ``CMD`` write and the
multiframe start that switches the maps once the unit has been ready for one
edge.

The source sends a word in one of the channel's ingress slots when its own
accumulator carries after adding the unit's nominal rate, so it follows the
ramp exactly and fills every slot at 65536. Rates are counted in units of
8192, so 65536 is 8, both accumulators count modulo 8, and the loop gain is
one unit for each word. The ramp's values and every loop correction are
multiples of 8192, so each carry falls on the same grant as with the 16-bit
accumulator.

The channel's read context holds the accumulator and the increment. G3 adds
them, reads on a carry when the fill is above 0, and computes the increment
for the next grant from the fill after this one, with the target and nominal
rate of section 2.5 of the design specification. A shrink ramps the nominal
rate from 65536 to 32768 in 1, 2 or 4 steps, each held for 1 to 4 cycles
(``RAMP_INTERVAL_MIN`` to ``RAMP_INTERVAL``), as chosen with the start state
(phase 7). The unit reports ready (phase 8) once
the ramp is over and a grant of the channel sees a fill no greater than the
smaller ring's centre (2 words), and the last ramp value holds until the
switch. The multiframe start switches both maps for the look-ups of its own
cycle and moves the unit to phase 9, where the nominal rate is 65536 again
and W3 removes the segment by the rule above. After the removal the channel
runs on at full load in its one slot.

``PHASE9_CATCH_UP`` applies the two rules of release 1.2 (design
specification, section 12.1), and with it false the model follows releases
1.0 and 1.1. A grant of the channel that G3 decides in phase 9 reads whenever
the fill is above 0, whatever its carry. Its accumulator and the increment for
the next grant are computed as before. The flag ``unlink_wait`` is registered
at every edge as true while the unit is in phase 8, and otherwise as its own
value unless G3 holds a grant of the channel. W2 registers with each word
whether the flag was clear (``w3_resize``), and W3 removes a segment only at
a word that W2 looked up with the flag clear. The first W3 that can remove is
therefore two cycles after the G3 cycle of the channel's first grant decided
outside phase 8. ``UNLINK_WAIT`` false leaves the flag out and keeps the
first rule alone.

3.2 Checks
----------

Words carry a sequence number modulo 4, given when W3 takes them. The data
memory holds the number of each unread word and nothing once it is read. The
model checks the following properties.

.. table:: Pipeline model checks

   ==================================================  ===================================
   Property                                            Where
   ==================================================  ===================================
   Each word taken is read exactly once and in order:  G3 read, W4 write
   a read finds an unread word with the expected
   number, and a write never lands on an unread word.
   A word is written and read only inside its own      W3, W4, G3
   channel's ring.
   No segment is in two rings, and each ring closes    every relink, open and close
   on its anchor after exactly its own segments. A
   free segment holds no unread word.
   A removed segment holds no unread word and no       shrink relink
   write in flight.
   A dropped word had no place: the fill equals the    overflow drop
   channel's unread words.
   A context is never taken from a closed channel's    W3, G3
   entry.
   No word of the channel at full load is dropped.     overflow drop
   Every command ends, including the shrink at full    liveness, and Rumur's deadlock check
   load with its drain and removal.
   ==================================================  ===================================

Cover statements show that the run reaches an insert into a one-segment ring,
an insert and a removal with unread words in the ring, a removal that moves
the anchor, an overflow drop, W3 and G3 taking the bypass across a segment
end, a removal at full load, a grant in phase 9 that reads without a carry,
and a segment end in phase 9 with room at which the flag holds the removal
back.

3.3 Decisions
-------------

The following points are not fixed by the specification, and the model takes
them as stated here.

- W2 and G2 look up the map only. W3 and G3 test the channel's active bit,
  so a look-up made in the cycle in which an open completes is served by the
  bypass register. This is the arrangement in which an open's context write
  needs the bypass (the case of finding R4 of the design review).
- An open sets the channel active at the edge of its later context write.
- The overflow test counts the fill and the channel's word in W4, and not the
  word in W3 itself. The removal test of a shrink counts the word in W3, which
  is the last word of ``A``.
- A close is issued only while no word or grant of its channel is in W3, W4
  or G3. Software closes a channel only after a switch has removed it from
  both maps, which leaves at least one configuration access between the last
  look-up and the close.
- The shrink at full load uses four-word segments and sequence numbers
  modulo 8, while the rest of the model keeps two words and modulo 4. The
  removal needs the fill plus the words in W3 and W4 to be at most one
  segment, so the fill may stand at most one segment less one word above 0,
  which is one word above the smaller ring's centre with four-word segments
  and none with two. With two-word segments a fill one word above the
  centre at the segment end, which the loop leaves whenever the grant is
  decided at the same edge as the word, would hold the removal back with
  either rule. A trial run with two-word segments also dropped words at
  65536 before the shrink started, because the loop's level does not fit
  the two-segment ring.
- G3 takes the unit's phase, its nominal rate and the ring size as they
  stood before the edge, as the registers do, also when W3 removes the
  segment at the same edge. The grant path takes the channel of the running
  command in G2, so the grant in G3 when the command is taken is still
  decided at 65536 and against the larger centre.
- The multiframe start may come with any slot 0 once the unit has spent one
  edge in phase 8 (``READY_EDGES``), so that the W2 look-up of the switch's
  cycle sees the flag set. In the design at least three edges pass, because
  the unit's ready register, its copy at the top, the raised ``map_arm`` and
  its register in the partition all come before ``switch_now``. A switch in
  the first cycle of phase 8 loses a word even with both rules (4.7). The arm,
  its raise and its release are otherwise one event.
- The flag is cleared by any grant of the channel that G3 holds outside phase
  8, also one looked up at the edge of the removal, because the design
  compares the channel number alone.
- ``make model`` runs the shrink that keeps the slot before the multiframe
  boundary in the ingress map, as the testbench's shrink from slots 79 and 0
  to slot 79 does. Keeping slot 0 fails the liveness check with the rules of
  release 1.2 (4.8 below), and that run is kept as a variant.

3.4 Left out
------------

From the reset start the model leaves out the accumulator, the increment and
the priming rule (the carry is chosen freely, which includes every rate), the
slot maps and their switch (any channel may be looked up in any cycle,
including a closed one), the segment request latency, the ramps and the
drain of a shrink, the underflow count, W0, W1 and G4 to G6, which only
delay, and resets. The contexts hold only the segment and the offset.

At full load it leaves out the other channels and their slots, opens,
closes and growths (with the ramp of phase 6), the priming rule and a fill
other than the larger ring's centre at the start, the underflow count (which
keeps the accumulator's own carry in phase 9), a ramp of finer steps than
8192 or with steps held longer than 4 cycles, calendars of more than three
slots, channels whose two slots are not adjacent across the multiframe
boundary, and the cycles between the ready and the switch beyond the one
edge that the flag needs. A
shrink from the reset start still passes its ramp, drain and switch at the
command.

3.5 The 1.125 GHz grade
-----------------------

The 1.125 GHz grade keeps the partition's pipeline, its context memories and
its bypass registers as section 3.1 gives them (design specification,
section 13.2), so the pipeline model stands for the grade as it is. The
grade's only RTL change is in the top's free-segment lists, which no model
here holds; a proof by induction covers it instead.

4 Counterexamples
=================

Each counterexample found while the models were written is listed below with
its outcome. ``make model-variants`` runs the models with the constants that
produce them and passes only when each run fails with the expected error, or
passes where the fix is applied. The last variant fails with the rules of
release 1.2 in place, with ramp steps shorter than a round of the calendar,
which the design specification now excludes. The following
table gives the results of the last run. A run that stops at its first error
reports a number of states that depends on the order of its two threads, so
only its time is given.

.. table:: Variants

   ==========================================  ============================================  ===========================================  ====================
   Variant                                     Setting                                       Result                                       States, time
   ==========================================  ============================================  ===========================================  ====================
   ``messages_no_switch_wait``                 ``WAIT_FOR_SWITCH`` false                     a channel has more slots than segments       under 1 s
   ``messages_switch_mid_command``             ``WAIT_FOR_SWITCH``, ``REFUSE_WHILE_ARMED``,  an armed partition switches while not ready  under 1 s
                                               ``MAPS_BEFORE_COMMAND`` false
   ``pipeline_bypass_omitted``                 ``BYPASS_COMMAND_WRITES`` false               W3 takes a closed channel's context entry    under 1 s
   ``pipeline_open_starved``                   ``FULL_GRANTS`` true                          liveness: an open never ends                 1,093,929, 49 s
   ``pipeline_open_from_flops``                ``FULL_GRANTS``, ``OPEN_FROM_FLOPS`` true     passes                                       1,156,133, 53 s
   ``pipeline_phase9_stale_increment``         ``PHASE9_CATCH_UP`` false (release 1.0)       a word dropped at full load (4.6)            4 s
   ``pipeline_phase9_stale_increment_slot_0``  ``PHASE9_CATCH_UP`` false (release 1.0),      a word dropped at full load (4.7)            4 s
                                               slot 0 kept
   ``pipeline_catch_up_without_wait``          ``UNLINK_WAIT`` false, slot 0 kept            a word dropped at full load (4.7)            4 s
   ``pipeline_switch_at_ready``                ``READY_EDGES`` 0, slot 0 kept                a word dropped at full load (4.7)            3 s
   ``pipeline_slot_0_slow_ramp``               ``RAMP_INTERVAL_MIN`` 3, slot 0 kept          passes (4.8)                                 1,202,563, 118 s
   ``pipeline_shrink_keeps_slot_0``            slot 0 kept (release 1.2), ramp steps of 1    liveness: phase 9 never ends (4.8), with     1,543,747, 125 s
                                               to 4 cycles                                   steps below a round
   ==========================================  ============================================  ===========================================  ====================

The states of the runs that reach the liveness pass include those of the
start at full load. "Slot 0 kept" stands for ``KEEP_SLOT_ZERO`` true and
``KEEP_LAST_SLOT`` false.

4.1 A standby entry switched before its resize
----------------------------------------------

Port 1 opens channel 1, writes its standby entry and arms, and software goes
on without waiting for the switch. It writes the standby entry of a growth of
channel 0 and then its command. The pending arm is raised, because port 1 is
idle and so ready, and the next multiframe start switches the growth's slot
into the active maps before any segment has been linked for it. The channel
then has more slots than segments. For a shrink the same sequence removes the
slot before the drain, which then cannot finish. A switch copies every
standby entry of the port, so any entry written while an arm is pending
travels with that arm.

The model's software therefore waits for the switch after each arm before it
writes another standby entry or issues another command. Section 4.2 of the
design specification needs that rule.

4.2 A command taken while the switch is raised
----------------------------------------------

Port 1 opens channel 1 and arms. The top raises ``map_arm`` because port 1 is
idle. Before the multiframe start, software commands an open of channel 0,
which is taken, and the switch then reaches a partition in phase 1. Had the
command been a grow, the growth's slot could be switched before its segment
is linked. Had it been a shrink, the switch would come during the ramp and
the drain would never finish, so the port's resize unit would stay busy.

The model therefore refuses a command with code 2 while the port's
``map_arm`` is high, and its software also follows the rule of 4.1 above. The
refusal codes of the *Duvetyn-ES interface*, section 3.4, and its table of
conflicting requests, section 5, need that refusal.

4.3 An open's context write missed by the bypass (R4)
------------------------------------------------------

Channel 1 is closed but named by the maps, which the specification allows
(its slots are unassigned). An open of channel 1 writes both contexts in a
cycle in which W3 and G3 write nothing, and in the same cycle W2 and G2 look
up channel 1. At the next edge the channel is active. If the bypass register
holds only the stage's own write-back, W3 takes the memory's read data, which
is the closed channel's old entry, and writes the word outside the ring.

The bypass register therefore takes every write to the memory, as section
2.3 of the design specification requires (``BYPASS_COMMAND_WRITES`` true).
The variant shows that the check catches the omission.

4.4 An open that never finds a free cycle
-----------------------------------------

An open writes the read context in a cycle in which G3 writes nothing, and G3
writes the read context for every grant of an open channel, carried or not.
When every grant goes to an open channel (all 80 slots of the grant map
assigned and granted), that cycle never comes. The open stays in phase 1, and
every later command is refused with code 2, including the shrink that would
free a slot.

The model passes with the arbitrary environment, in which some cycle always
lacks a grant, and fails with ``FULL_GRANTS``. The fix that
``OPEN_FROM_FLOPS`` checks is an open that writes no context at all. A flop
for each channel and path marks the channel as fresh, and the channel's
first W3 and first G3 then start at the anchor with offset 0 (and, in the
read context, accumulator and increment 0) in place of the memory data, and
clear the flop with their write-back. The open completes in one cycle, and no
context write of a command remains for the bypass to carry. Sections 2.3 and
4.2 of the design specification need this change, or else a rule that keeps
one slot of the grant map unassigned while a channel is opened.

4.5 Relink mutants
------------------

Two wrong relinks were tried once, in copies of the pipeline model that are
not kept. A grow that links its segment in at any write, not only as the
writer leaves its segment, fails in 9 steps with a read of a word not
written, because the reader follows the new link ahead of the writer. A
shrink that omits the span condition fails in 8 steps with an unread word in
the removed segment. The relink rule of section 4.5 of the design
specification gave no counterexample at this size.

4.6 A stale increment after a shrink's switch
---------------------------------------------

The channel at full load holds slots 2 and 0, the shrink keeps slot 2 in
both maps, and the grant calendar runs in step with the ingress calendar. The
ramp takes two steps (65536, 49152 and 32768) of three cycles each. Once it
is over, a grant of slot 0 sees a fill of 2 and the unit reports ready. The
channel's last grant before the switch, in slot 2, finds a fill of 3 and a
carry. It reads, and because its fill after the read is the smaller ring's
centre and its nominal rate is the ramp's last value, it stores an increment
of 32768 with the accumulator at 0. The next multiframe start switches both
maps, and slot 0 leaves the channel.

In the next round the word of slot 2 is the last word of the writer's
segment. At the same edge W3 finds a fill of 3 and no word in W4, so it
removes the segment (3 + 1 is at most 4), and G3 decides the channel's first
grant after the switch, also with a fill of 3. With the rule of release 1.0
the stale 32768 leaves the accumulator at 32768 without a carry, and the
grant is answered idle although three words are stored. Once the removal's
word lands, the one-segment ring holds 4 words, and the next word of slot 2
is dropped (``pipeline_phase9_stale_increment``). This is the loss of
section 12.1 of the design specification.

The run stops at this drop. With the drop check taken out of a copy of the
model, the same rule also fails the liveness check: the last grant before
the switch leaves the accumulator at 8192 with an increment of 32768, the
first grant after it is answered idle with a fill of 3, and from then on the
fill stands at 4 whenever the writer leaves a segment, because the grant of
each round is decided at the same edge as its word. The removal needs at
most 3 there, so phase 9 never ends. With the rules of release 1.2 both first
grants read, because the channel holds words, and the model passes. The first
rule alone also passes this arrangement, in a run that is not kept, because
here no segment end with room comes before the channel's first grant after
the switch.

4.7 A removal before the first grant after the switch
-----------------------------------------------------

Where the ingress map keeps slot 0, the channel's last word before the switch
comes in slot 2 and its first after it in slot 0, in consecutive cycles. In
the trace of ``pipeline_catch_up_without_wait`` the grant calendar runs in
step with the ingress calendar, the grant map keeps slot 2, and the ramp
takes two steps of three cycles each. The channel's last grant before the
switch, decided in the switch's cycle, reads at a fill of 3 and stores an
increment of 32768 with the accumulator at 0. In the next cycle, the first of
phase 9, W3 holds the slot 0 word, which is the last of the writer's segment,
with a fill of 2 and the slot 2 word in W4. The segment is removed (3 + 1 is
at most 4), and the unit leaves phase 9 before the channel's first grant
after the switch, which G3 decides two cycles later in phase 0. The first
rule no longer applies there, so the stale increment leaves the grant idle
with a fill of 4, the one-segment ring is full, and the next word is dropped.
The rule of release 1.0 fails in the same trace with the grant map keeping
slot 0 (``pipeline_phase9_stale_increment_slot_0``), where the first grant
after the switch is decided idle at the edge of the removal itself.

With the flag, the W2 look-up of the switch's cycle sees it set, so that
segment end passes without a removal. The first grant after the switch reads
in phase 9 and clears the flag, and the segment is removed at the next
segment end with room. The flag must be set by the switch's cycle. With the
multiframe start allowed in the first cycle of phase 8 (``READY_EDGES`` 0),
the W2 look-up of that cycle still sees the flag clear, and
``pipeline_switch_at_ready`` drops a word as above. The design's three edges
between the ready and ``switch_now`` exclude that case, but the design
specification does not state it as a requirement.

4.8 A fill at the switch that leaves no room
--------------------------------------------

With slot 0 kept in the ingress map and the rules of release 1.2, the model
fails the liveness check (``pipeline_shrink_keeps_slot_0``) when the ramp's
values hold for less than a round of the calendar. In the trace found, the grant calendar runs two slots ahead of
the ingress calendar, the grant map keeps slot 0, and the ramp takes four
steps of one cycle each. The unit reports ready two rounds of the calendar
after the command, at a grant that sees a fill of 2 while the next word is in
W4, and the multiframe start comes with the next slot 0 that may carry it,
three cycles later. At the switch the channel holds 4 words, a fill of 3 and
a word in W3, which is two above the smaller ring's centre, with an
increment of 40960 and an accumulator of 40960 stored. The first grant after
the switch reads at a fill of 4 and clears the flag. From then on each round
brings one word and one grant, which reads, so the fill at each of the
writer's segment ends stays at 4 with no word in W4. The removal needs at
most 3, and the unit stays in phase 9. Every grant of that trace after the
switch carries in any case, so the rules of releases 1.0 and 1.1 would hang
in the same way. The fault lies in the fill that phase 8 hands to the
switch, not in the new rules.

The same arrangement passes when each ramp value holds for at least 3
cycles, one round of the model's calendar (``pipeline_slot_0_slow_ramp``).
Runs of the slot 0 start alone fail with values held for 1 or 2 cycles. A
G.7044 ramp holds each value for many rounds of the 80-slot calendar, so the
fault needs a ramp interval shorter than a round, which software can
program. Section 12.1 of the design specification therefore requires a
shrink's ramp to hold each value for at least one multiframe, and the run
stays as the variant that shows why.

5 Bench cases
=============

Each counterexample becomes a directed case of the top-level testbench,
described in the following table. Every case also runs the testbench's
word-by-word check of every channel.

.. table:: Bench cases from the models

   ====================  ==========================================================================  ==========================================================
   Case                  Stimulus                                                                    Expected
   ====================  ==========================================================================  ==========================================================
   Arm, then command     Port 0 idle with channel 5 open. Write channel 5's slot into both standby   The command is refused with ``ERROR`` 2 and changes
                         maps, set ``MAP_ARM`` bit 0, wait until ``map_arm`` is raised, then write   nothing. Slot 0 of the next multiframe is the first slot
                         ``CMD`` grow of channel 6 before the multiframe start.                      through the new maps. The same command after
                                                                                                     ``SWITCHED`` is taken.
   Slots against         Through every open, grow, shrink and close of the workload, compare each    At every switch, no channel has more slots in either
   segments              channel's slots in the active maps with ``SEGMENTS`` in ``CHAN_STATUS``.    active map than ``SEGMENTS``.
   Open into mapped      Switch channel 3 into all 80 slots of both maps while it is closed, run     Channel 3's words are delivered from its first word taken
   slots                 full traffic, then open channel 3.                                          after the open, once and in order. Other ports and
                                                                                                     channels are undisturbed.
   Open in a full        Assign all 80 slots of both maps to open channels and grant every slot,     ``DONE`` follows. With the specification as written,
   grant calendar        then open another channel.                                                  ``BUSY`` stays 1 in phase 1.
   Grow a one-segment    Grow a one-segment channel under full traffic, with 1 to 3 unread words     Every word is delivered once and in order across the
   ring                  when its writer leaves the segment.                                         insert.
   Shrink off the        Shrink a two-segment channel whose removed segment is its anchor, then      The close returns exactly the remaining segment, and the
   anchor                close it.                                                                   free list counts 128 again.
   Shrink to slot 79     Shrink a two-segment channel at full load from slots 79 and 0 to slot 79,   Every shrink finishes and drops no word. Releases 1.0 and
   at full load          ramp 65536 to 32768, with every slot fed at full rate (4.6).                1.1 hang in phase 9 or drop a word.
   Shrink to slot 0      The same shrink keeping slot 0 in the ingress map, with grants in step      Every shrink finishes and drops no word. Not yet in the
   at full load          and two slots ahead of the words, and with ramp values held for less and    testbench. The model passes with release 1.2 where each
                         more than one round of the calendar (4.7, 4.8).                             ramp value holds for a round, and hangs in phase 9 with
                                                                                                     shorter values.
   ====================  ==========================================================================  ==========================================================
