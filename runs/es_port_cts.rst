.. ======================================================================
.. es_port_cts.rst: clock tree of es_port and its memory clocks
.. ======================================================================

==========================
es_port clock tree (4_cts)
==========================

1 Cause
=======

The first tree was built from the ``clk`` pin in BUFx12f cells of LVT, with
clock wires estimated on M5, and each memory clock pin was joined after the
tree to the register leaf whose driver stood nearest. The tree came out at
267 to 279 ps at SS without derates, over the 250 ps budget, and the
memories later still, because a leaf wire of up to 38 um to two 25 fF pins
took 60 ps and arrived with a 150 ps slew, as this path of the timing
report at SS shows.

::

     13   65.3   72.6   31.8  285.0 ^ clkbuf_leaf_91_clk/Y (BUFx12f_ASAP7_75t_L)
                 149.8   63.5  348.5 ^ u_data6.u_mem/wclk (fakeregfile_128x64)

A leaf buffer of its own for each memory pin, fed from the same net as the
nearest leaf, still came up to 35 ps late, and loaded that feed net so that
its own flops slipped too. Feeding from one level higher without a buffer
there clocked the memories 25 ps early, but pulled the upper net across the
partition and delayed unrelated flops to 288 ps.

2 Fix
=====

The tree is now built in BUFx12f cells of SLVT. Each memory clock pin takes
the same last two levels as the flops near it: a branch buffer beside the
buffer that feeds the nearest register leaf, on the same net and one for
each column, then a leaf buffer 3 um from the pin. The memories then arrive
within -6 to +14 ps of the mean flop arrival, and no flop moves.

::

   mean flop arrival 212.3
   u_data0 215  u_data1 208  u_data2 218  u_data3 222  u_data4 215
   u_data5 221  u_data6 220  u_data7 225  u_rd_ctx 209  u_wr_ctx 207

3 Results
=========

The following table gives the tree and the timing after the repair of the
CTS step, at SS for setup and at FF for hold, on estimated wires. Both
runs used one synthesized netlist (7,196 registers), and the current
layout's figures stand in the routing record.

.. table:: Clock tree before and after

   ===================================  ==============  ================
   Figure                               LVT, leaf hang  SLVT, branches
   ===================================  ==============  ================
   Tree latency, SS, no derate (ps)     266.7 - 279.3   214.4 - 228.1
   Latest memory clock pin, SS (ps)     348.6           243.1
   Latest register or memory, SS (ps)   348.6           243.1
   Setup WNS at SS (ps)                 +1.4            +38.2
   Hold WNS at FF (ps)                  +10.0           +7.7
   Hold buffers                         1,143           1,016
   SLVT share of cells                  13.9%           14.1%
   ===================================  ==============  ================

Latencies carry the SDC's 5% derate unless marked, and every figure that
touches a memory rests on its typical view and is an estimate.

4 Open
======

Hold at FF stands 2.3 ps under the 10 ps margin that the repair aims at in
this report, which reads the corner alone, and returned to 9.8 ps after
global routing repair. The critical setup path is the read context's own
read-modify-write (``u_rd_ctx.u_mem`` read data to its write data through the
rate accumulator and the bypass), which no clock offset can help because
both ends are the same memory.
