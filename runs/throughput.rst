.. ======================================================================
.. throughput.rst: the workload run as the acceptance run
.. ======================================================================

=====================
Throughput run record
=====================

1 The run
=========

The testbench's ``workload`` run is the block's acceptance run. It fills
every port with 80 open channels, grows one channel of each port to 49
segments, and builds a layout of channels of different sizes in which every
slot of every port is assigned. It then measures the delivered words over a
window of full load, with every slot of every port granted, that holds a
whole shrink and two whole growths on every port, each from its command to
the unit's return to idle. The reference model checks every word that
leaves the block, on every port, from the first cycle to the last, and every
answer of a resized channel against its ramp, cycle by cycle.

The figures of this record were printed by the ``workload`` run of the
sign-off command's bench check in the record run of release 1.1 (``make
signoff RECORD=1`` on a clean clone of commit c3bccd0, partition
configuration ``es_port_eco``), at ``ref_clk`` 6.4 ns and ``apb_clk`` 4 ns,
seed 1. The run of release 1.0's bench on the same commit prints the same
window, steps and figures, since the 1.1 patch adds register checks alone.

2 The window
============

The window starts once the layout is built, every slot of every port is
assigned and every channel's fill has settled, and it ends in the cycle in
which the last port's last resize is seen back at idle. Inside it every port
takes the following steps, one after the other, on channels of its own.

.. table:: Steps in the window

   ======  =======  =================================  =========================================================
   Step    Channel  Slots                              Ramp (start, step, steps after the first, cycles per step)
   ======  =======  =================================  =========================================================
   shrink  X        40, 41 and 55 to 40 and 41         49152, -8192, 1, 160
   grow    Z        54 to 54 and 55, which X left      32768, 8192, 2, 160
   grow    Y        78 to 78 and 79, which W leaves    32768, 8192, 2, 160
   ======  =======  =================================  =========================================================

The slots are those of port 0, and every other port turns them by 11 slots
for each port number. Each port switches alone, with ``mf_start`` on the
second of the two slots between which its channel's steps fall, and the
sources of the three channels follow the same ramps. Grants of a channel that
is not resized in the window must carry data throughout it.

The figure is the number of words delivered in the window for every 1,000
cycles of it, on each port, and ``FIGURE words_per_kcycle`` gives the least
of the eight. The specification requires at least 999.

.. table:: Words delivered in the window, cycles 102,132 to 111,849 (9,718 cycles)

   ====  ==============  ==============  ==============  ==============
   Port  Words           Grants          Words entered   Words per 1,000
   ====  ==============  ==============  ==============  ==============
   0     9,635           9,718           9,639           991.459       
   1     9,636           9,718           9,640           991.562       
   2     9,637           9,718           9,641           991.665       
   3     9,638           9,718           9,642           991.768       
   4     9,640           9,718           9,644           991.974       
   5     9,641           9,718           9,645           992.077       
   6     9,643           9,718           9,646           992.282       
   7     9,644           9,718           9,647           992.385       
   ====  ==============  ==============  ==============  ==============

3 Grow and shrink steps
=======================

The run prints, for every port, the steps that lie in the window, each with
the cycles of its command's answer, of the status read that showed
``READY``, of the switching ``mf_start`` and of the status read that showed
phase 0. It also prints the idle answers of the window by channel, with the
first and last cycle in which one was seen, and those of unassigned slots.
The lines of port 0, the least, follow.

::

   workload: port 0 window cycles 102132 to 111849 (9718 cycles): 9635 words, 9718 grants, 9639 words entered, idle answers: unassigned slot 43, channel 5 24 in cycles 102622 to 104687, channel 6 8 in cycles 109365 to 110885, channel 7 8 in cycles 106781 to 108541
   workload: port 0 steps in the window with command, READY, switch and idle in cycles: shrink 5 102380/104165/104282/105565 grow 7 106381/107613/107736/109017 grow 6 109105/109945/110080/111361
   workload: port 0 delivered 9635 words in 9718 cycles, 991.459 words per 1,000 cycles
   FIGURE words_per_kcycle 991.459
   workload: throughput 991.459 words per 1,000 cycles, under the limit of 999, which sign-off judges

Every port falls short of 999 in the same way. The design answers idle only
where it holds no word: port 0 took in 9,639 words in the window and
delivered 9,635, the difference being the new fill of the resized rings. Its
83 idle answers fall on the slot that the shrink freed, which stays
unassigned from the shrink's switch to the next growth's switch (43), on the
shrinking channel while its source sends at the ramp's rate (24), and on the
two growing channels while their sources ramp and their fill rises to the
larger ring's centre (8 each). The shortfall is the one that design review
finding R9 foresaw, and it stands as an open item of the sign-off goal
(``signoff/pending``).

4 Lost and repeated words
=========================

The model counts a word of the right channel that comes out of turn as lost
(for each word skipped) or as repeated (a word already read). The run fails
if either count is not zero. The counts cover the whole run, the steps in
the window included. In the record run every port lost 0 and repeated 0 of
about 68,260 words checked (68,258 on port 0).

5 Activity for power and drop
=============================

The sign-off command's power check takes its activity from the same run at
the specified APB clock of 10 ns (``+test=workload +apb_period_ns=10``), on
the routed netlist of each level without cell delays. In the release run of
the earlier window, that simulation took 283,435 cycles and 4,532 APB
accesses, and gave the power and the static drop that the README and the run
record *Release 1.0* list. With the present window, the record run of
release 1.1 made that simulation on both ECO'd levels, and gave 60.74 mW for
the partition and 498.0 mW for the top (``runs/signoff.csv``). Glitch power is left out, because the simulation has no cell
delays.

6 Release 1.2
=============

Release 1.2's bench measures the two figures that the top's locked limits
now give (design specification, section 12.4), in the run of ``make
eco12-bench`` on the 1.2 RTL, seed 1, whose figures the record runs of both
1.2 configurations repeat (``runs/signoff.csv``). The following table gives
them.

.. table:: Throughput of release 1.2

   =========================================  ======================  ==============================================
   Figure                                     Least port              Window
   =========================================  ======================  ==============================================
   ``words_per_kcycle``                       1000.000                cycles 102,132 to 104,531, every slot of every
                                                                      port assigned, granted and fed at full rate:
                                                                      2,400 words in 2,400 cycles on each port
   ``step_words_per_kword``                   999.585                 cycles 104,544 to 114,249 (9,706 cycles), a
                                                                      shrink and two growths on every port from
                                                                      command to idle: port 0 delivered 9,623 of
                                                                      9,627 words taken in
   Words per 1,000 cycles through the steps   991.449                 the same window, printed as a property of the
                                                                      traffic
   =========================================  ======================  ==============================================

Through the steps port 0 answered 83 grants idle, as in release 1.1: 43 on
the slot that the shrink frees until the next growth's switch, 24 on the
shrinking channel while its source follows the ramp and 16 on the growing
channels, none on other channels. The four words taken in but not delivered
in the window were still held in the rings at its end. No word was
lost or repeated over the whole run (70,658 words checked on port 0).
