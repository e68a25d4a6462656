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
segments, builds a layout of channels of different sizes, grows and shrinks
channels one slot at a time through the LCR and BWR sequences, and then
measures the delivered words over a window of 20,000 cycles under full load,
with every slot of every port granted. Inside that window every port also
switches its maps with the multiframe start on each of the 80 slots. The
reference model checks every word that leaves the block, on every port, from
the first cycle to the last.

The lines below were printed by the ``workload`` run of the sign-off
command's bench check (``signoff run signoff/duvetyn_es.toml --only
design,bench``) on commit 3721c3f, at ``ref_clk`` 6.4 ns and ``apb_clk``
4 ns, seed 1. That commit's bench differs from the release commit's (7e2a2b9)
only in what the run prints and in counting lost and repeated words apart.
The run gives the same 144,106 cycles and 4,581 APB accesses in both, and the
release run's bench check passed it with the same figure.

2 Delivered words
=================

Every port delivered one word per grant over the window, which is the rate
that the specification requires (at least 999 words per 1,000 cycles). The
following table gives the run's lines.

.. table:: Words delivered in the window, cycles 111,028 to 131,027

   ====  ===============  ===========  ==================
   Port  Words            Grants       Words per 1,000
   ====  ===============  ===========  ==================
   0     20,000           20,000       1000.000
   1     20,000           20,000       1000.000
   2     20,000           20,000       1000.000
   3     20,000           20,000       1000.000
   4     20,000           20,000       1000.000
   5     20,000           20,000       1000.000
   6     20,000           20,000       1000.000
   7     20,000           20,000       1000.000
   ====  ===============  ===========  ==================

::

   workload: port 0 delivered 20000 words in 20000 cycles (20000 grants), cycles 111028 to 131027, 1000.000 words per 1,000 cycles
   workload: port 7 delivered 20000 words in 20000 cycles (20000 grants), cycles 111028 to 131027, 1000.000 words per 1,000 cycles
   FIGURE words_per_kcycle 1000.000
   workload: switched with the multiframe start on each of the 80 slots, cycle 124643

3 Grow and shrink steps
=======================

Each port grew its channel 0 from one segment to 49 in 48 steps between
cycles 9,531 and about 25,300, each switched without a pinned cycle. After the
layout was built, each port made ten growths and one shrink of one slot on
channels of its own, between cycles 85,195 and 109,419. Every step ran the
whole sequence: the command, ``READY``, the map switch, and the return to
idle. The following table gives port 0's steps from the run's line, in
cycles. The other ports made the same steps on their own channels (from 8,
15, 22, 29, 36, 43 and 50 upwards), each a few hundred cycles after port 0's.

.. table:: Port 0's steps after the layout was built

   ========  =======  =======  =======  =======  =======
   Step      Channel  Command  READY    Switch   Idle
   ========  =======  =======  =======  =======  =======
   grow      1        85,195   86,231   86,561   86,647
   grow      1        87,411   88,055   88,401   88,487
   grow      1        89,251   89,895   90,241   90,327
   grow      2        91,091   91,735   92,081   92,167
   grow      2        92,931   93,575   93,921   94,007
   grow      3        94,771   95,415   95,841   95,927
   grow      4        96,691   97,335   97,761   97,847
   grow      5        98,611   99,255   99,681   99,767
   grow      5        100,531  101,175  101,521  101,607
   shrink    5        102,455  103,687  104,481  104,567
   grow      6        105,355  106,391  106,721  107,079
   grow      7        107,619  108,263  108,641  108,999
   ========  =======  =======  =======  =======  =======

::

   workload: port 0 steps with command, READY, switch and idle in cycles: grow 1 85195/86231/86561/86647 grow 1 87411/88055/88401/88487 ...
   workload: grow and shrink steps done, cycle 109419

The measured window starts after the steps. That the steps are hitless is
shown instead by the word counts of section 4, which cover the whole run,
steps included.

4 Lost and repeated words
=========================

The model counts a word of the right channel that comes out of turn as lost
(for each word skipped) or as repeated (a word already read). The run fails
if either count is not zero. The following lines are the run's own.

::

   workload: port 0 words lost 0, repeated 0, checked 64006
   workload: port 1 words lost 0, repeated 0, checked 64007
   workload: port 2 words lost 0, repeated 0, checked 64008
   workload: port 3 words lost 0, repeated 0, checked 64008
   workload: port 4 words lost 0, repeated 0, checked 64013
   workload: port 5 words lost 0, repeated 0, checked 64014
   workload: port 6 words lost 0, repeated 0, checked 64016
   workload: port 7 words lost 0, repeated 0, checked 64017
   workload: 512089 words checked on 8 ports, 4581 APB accesses, longest wait 6 apb cycles
   run workload: 144106 cycles, 4581 APB accesses, 0 errors
   BENCH PASS

5 Activity for power and drop
=============================

The sign-off command's power check takes its activity from the same run at
the specified APB clock of 10 ns (``+test=workload +apb_period_ns=10``), on
the routed netlist of each level without cell delays. In the release run
that simulation took 283,435 cycles and 4,532 APB accesses, delivered 20,000
words on every port in its window, and gave the power and the static drop
that the README and the run record *Release 1.0* list. Glitch power is left
out, because the simulation has no cell delays.
