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

The figures of this record are to be recorded from the ``workload`` run of
the sign-off command's bench check (``signoff run signoff/duvetyn_es.toml
--only design,bench``) on the commit that brings this window in, at
``ref_clk`` 6.4 ns and ``apb_clk`` 4 ns, seed 1.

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

.. table:: Words delivered in the window

   ====  ==============  ==============  ==============  ==============
   Port  Words           Grants          Words entered   Words per 1,000
   ====  ==============  ==============  ==============  ==============
   0     to be recorded  to be recorded  to be recorded  to be recorded
   1     to be recorded  to be recorded  to be recorded  to be recorded
   2     to be recorded  to be recorded  to be recorded  to be recorded
   3     to be recorded  to be recorded  to be recorded  to be recorded
   4     to be recorded  to be recorded  to be recorded  to be recorded
   5     to be recorded  to be recorded  to be recorded  to be recorded
   6     to be recorded  to be recorded  to be recorded  to be recorded
   7     to be recorded  to be recorded  to be recorded  to be recorded
   ====  ==============  ==============  ==============  ==============

3 Grow and shrink steps
=======================

The run prints, for every port, the steps that lie in the window, each with
the cycles of its command's answer, of the status read that showed
``READY``, of the switching ``mf_start`` and of the status read that showed
phase 0. It also prints the idle answers of the window by channel, with the
first and last cycle in which one was seen, and those of unassigned slots.
These lines are to be recorded.

4 Lost and repeated words
=========================

The model counts a word of the right channel that comes out of turn as lost
(for each word skipped) or as repeated (a word already read). The run fails
if either count is not zero. The counts cover the whole run, the steps in
the window included, and are to be recorded.

5 Activity for power and drop
=============================

The sign-off command's power check takes its activity from the same run at
the specified APB clock of 10 ns (``+test=workload +apb_period_ns=10``), on
the routed netlist of each level without cell delays. In the release run of
the earlier window, that simulation took 283,435 cycles and 4,532 APB
accesses, and gave the power and the static drop that the README and the run
record *Release 1.0* list. The run with the present window has not been
made at 10 ns. Glitch power is left out, because the simulation has no cell
delays.
