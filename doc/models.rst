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
table.

Both models are taken at the smallest size at which requests meet: two
channels, three segments and rings of at most two segments. Two partitions
are needed for the map switch, and two-word segments keep every segment-end
case of the pipeline while halving its data memory. Fields that hold nothing
(a closed channel's context entries, an empty pipeline register, the
resize unit's registers while it is idle) are undefined, so they do not
multiply the states, and reading one by mistake stops the run with an error.

``make model`` generates each verifier with Rumur, compiles it with
``gcc -O2 -mcx16`` and runs it on 2 threads (``MODEL_THREADS``) with a limit
of 300 s (``MODEL_LIMIT``). A run passes only when it ends within the limit
with no error. An unreached cover statement also counts as an error. The
following table gives the results of the last run, with Rumur 2025.02.02 and
GCC 12.4.

.. table:: Model runs

   ===================  ============================  ========  ============  ====
   Model                Size                          States    Rules fired   Time
   ===================  ============================  ========  ============  ====
   ``resize_messages``  2 partitions, 2 channels,     718,971   9,535,796     83 s
                        3 segments, rings up to 2,
                        1 ramp step
   ``pipeline``         2 channels, 3 segments of     750,561   12,242,732    88 s
                        2 words, rings up to 2,
                        sequence numbers modulo 4
   ===================  ============================  ========  ============  ====

Each time includes the liveness pass.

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

One step is one rising edge of the clock. The environment chooses, for each
edge, the channel looked up in W2 (or none), the channel looked up in G2 (or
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
from the anchor. A grow or a shrink waits only for its relink. The ramps, the
drain and the map switch are in the message model.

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
   Every command ends.                                 liveness, and Rumur's deadlock check
   ==================================================  ===================================

Cover statements show that the run reaches an insert into a one-segment ring,
an insert and a removal with unread words in the ring, a removal that moves
the anchor, an overflow drop, and W3 and G3 taking the bypass across a
segment end.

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

3.4 Left out
------------

The model leaves out the accumulator, the increment and the priming rule (the
carry is chosen freely, which includes every rate), the slot maps and their
switch (any channel may be looked up in any cycle, including a closed one),
the segment request latency, the ramps and the drain of a shrink, the
underflow count, W0, W1 and G4 to G6, which only delay, and resets. The
contexts hold only the segment and the offset.

4 Counterexamples
=================

Each counterexample found while the models were written is listed below with
its outcome. ``make model-variants`` runs the models with the constants that
produce them and passes only when each run fails with the expected error, or
passes where the fix is applied. The following table gives the results of the
last run. A run that stops at its first error reports a number of states that
depends on the order of its two threads, so only its time is given.

.. table:: Variants

   ===============================  ===============================================  =============================================  ==================
   Variant                          Setting                                          Result                                         States, time
   ===============================  ===============================================  =============================================  ==================
   ``messages_no_switch_wait``      ``WAIT_FOR_SWITCH`` false                        a channel has more slots than segments         under 1 s
   ``messages_switch_mid_command``  ``WAIT_FOR_SWITCH``, ``REFUSE_WHILE_ARMED``,     an armed partition switches while not ready    under 1 s
                                    ``MAPS_BEFORE_COMMAND`` false
   ``pipeline_bypass_omitted``      ``BYPASS_COMMAND_WRITES`` false                  W3 takes a closed channel's context entry      under 1 s
   ``pipeline_open_starved``        ``FULL_GRANTS`` true                             liveness: an open never ends                   273,725, 21 s
   ``pipeline_open_from_flops``     ``FULL_GRANTS``, ``OPEN_FROM_FLOPS`` true        passes                                         335,929, 28 s
   ===============================  ===============================================  =============================================  ==================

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
   ====================  ==========================================================================  ==========================================================
