.. ======================================================================
.. interface.rst: ports and registers of both levels
.. ======================================================================

========================
Duvetyn-ES interface
========================

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. A cycle is one
period of ``core_clk`` unless the text names ``apb_clk``. Cycle 0 is the cycle in
which a value is on the top-level pins, and a register captures at the rising
edge that ends the cycle. Channel, slot and segment numbers are binary. The
sizes used throughout are given in the following table.

.. table:: Sizes

   =============  =======  =============================================
   Name           Value    Meaning
   =============  =======  =============================================
   ``N_PORT``     8        ports, one partition each
   ``N_SLOT``     80       calendar slots per multiframe, numbered 0 to 79
   ``N_CHAN``     80       channels per port, numbered 0 to 79
   ``N_SEG``      128      segments per port, numbered 0 to 127
   ``SEG_WORDS``  4        128-bit words per segment
   =============  =======  =============================================

A rate is an unsigned fraction in Q16: 65536 means one data word for every
grant of the channel. A step is a signed 18-bit two's-complement Q16 value.

2 Top level ``duvetyn_es``
==========================

2.1 Pins
--------

The pins are listed in the following table. ``<p>`` runs from 0 to 7. The
switch core drives every input through a BUFx2_ASAP7_75t_R and loads every
output with 4 fF.

.. table:: Top-level pins

   ==========================  ====  ======  ======================================================
   Pin                         Dir   Width   Function
   ==========================  ====  ======  ======================================================
   ``ing<p>_valid``            in    1       ingress word present in this cycle
   ``ing<p>_slot``             in    7       calendar slot of the ingress word
   ``ing<p>_data``             in    128     ingress word
   ``gnt<p>_valid``            in    1       fabric grant present in this cycle
   ``gnt<p>_slot``             in    7       calendar slot granted
   ``egr<p>_valid``            out   1       a data word answers the grant of cycle -6
   ``egr<p>_data``             out   128     egress word, zero when ``egr<p>_valid`` is low
   ``mf_start``                in    1       this cycle carries slot 0 of a multiframe
   ``edge_clk``                out   1       core clock for the switch core's edge registers
   ``apb_clk``                 in    1       APB clock, 100 MHz, asynchronous to the core
   ``apb_rst_n``               in    1       APB domain reset, asserted asynchronously
   ``apb_psel``                in    1       APB select
   ``apb_penable``             in    1       APB enable
   ``apb_pwrite``              in    1       APB write
   ``apb_paddr``               in    16      APB byte address
   ``apb_pwdata``              in    32      APB write data
   ``apb_prdata``              out   32      APB read data
   ``apb_pready``              out   1       APB ready
   ``apb_pslverr``             out   1       APB error
   ``apb_irq``                 out   1       interrupt, level
   ``rst_n``                   in    1       core domain reset, asserted asynchronously
   ``ref_clk``                 in    1       PLL reference, 156.25 MHz, area pin next to the PLL
   ``scan_en``                 in    1       scan shift enable
   ``test_mode``               in    1       test mode: PLL bypass, resets held inactive
   ``scan_in``                 in    17      scan chain inputs
   ``scan_out``                out   17      scan chain outputs
   ==========================  ====  ======  ======================================================

All eight ports see the same calendar, so ``ing<p>_slot`` and ``gnt<p>_slot``
carry the same number on every port in a given cycle, and the switch core
raises ``mf_start`` when that number is 0. The block does not depend on it:
section 4 gives what a multiframe start on another slot, or in a cycle with no
word, does. A grant with ``gnt<p>_valid`` high in cycle 0
is answered in cycle 6, on ``egr<p>_valid`` and ``egr<p>_data``. The latency is
fixed and does not depend on the channel, the fill or a resize.

``edge_clk`` is the core clock, taken from the tree at the mean arrival time of
the edge registers. The switch core clocks its own interface registers from it,
so the 350 ps external delays of the ingress, grant and egress pins count from
the same edge as the edge registers of this block.

2.2 APB
-------

The APB slave follows APB3. Every register is 32 bits wide at a byte address
that is a multiple of 4, and ``apb_paddr[1:0]`` is ignored. ``apb_paddr[15:12]``
selects the window given in the following table.

.. table:: APB windows

   ======================  ==============================  ==================================
   ``apb_paddr[15:12]``    Window                          Clock domain of the registers
   ======================  ==============================  ==================================
   0, offsets below 0x100  top registers                   ``apb_clk``
   0, offsets 0x100 up     top core registers              ``core_clk``, through the bridge
   1 to 8                  port ``apb_paddr[15:12]`` - 1   ``core_clk``, through the bridge
   9 to 15                 none                            completes with ``apb_pslverr``
   ======================  ==============================  ==================================

An access to an APB-domain register completes in its access phase with no wait
state. An access to a core-domain register holds ``apb_pready`` low until the
core has answered through the bridge, for at most 16 cycles of the access
phase. Such an access completes at once with ``apb_pslverr`` when the core
domain is in reset, and it completes with ``apb_pslverr`` if the core domain
enters reset before it answers. An unmapped address in any window, a write to
a read-only register and a refused write to ``PLL_CFG`` or ``PLL_BYPASS``
(section 2.3) complete with ``apb_pslverr`` and change nothing. A read that
completes with ``apb_pslverr`` returns zero.

A write to a port register (windows 1 to 8) takes effect in the core at the
sixth ``core_clk`` rising edge after the ``apb_clk`` rising edge that ends the
first cycle of its access phase, and a read returns the values of the cycle
that ends at that same edge. For the top's core registers (section 2.4) the
edge is the fourth: a write to ``MAP_ARM`` takes effect there, and a read of
``MAP_ARM``, ``SWITCH_STATUS`` or ``FREE_COUNT<p>`` returns the values of the
cycle that ends at it. In silicon each may come one edge later, since the
request's synchronizer can miss the first edge.

The bridge carries one access at a time on a request and acknowledge toggle
pair. A core-domain access waits, within its 16 ``apb_clk`` cycles, until the
bridge holds the answer to any earlier core access. An access that ended with
``apb_pslverr`` after 16 cycles may still take effect in the core domain, and an
access in flight when ``apb_rst_n`` is asserted completes in the core domain.
While the core is in reset its side of the bridge follows the request toggle and
answers with an error, and the toggles return to reset only when both domains
are in reset.

While ``apb_rst_n`` is asserted, and until the APB reset has been released by
its synchronizer, ``apb_pready`` is low and the APB-domain registers return to
their reset values. The core domain keeps running, and no access is taken. The
synchronizer releases the APB domain at the second ``apb_clk`` rising edge
after ``apb_rst_n`` rises, or the third in silicon, where its first stage may
miss the first edge. A transfer's setup phase must not end before the edge
after the release: one whose setup phase ends at or before the release edge is
never answered, and ``apb_pready`` stays low.

2.3 Top registers in the APB domain
-----------------------------------

The following table lists the APB-domain registers. RW1C bits clear where a 1 is
written.

.. table:: Top registers, ``apb_clk`` domain

   ========  ================  ======  ===========  ================================================
   Offset    Name              Access  Reset        Fields
   ========  ================  ======  ===========  ================================================
   0x000     ``ID``            RO      0x4445_5331  block identifier
   0x004     ``CTRL``          RW      0x0          [0] ``CORE_SOFT_RESET``: holds the core domain in reset
   0x008     ``PLL_CFG``       RW      0x0000_5120  [7:0] feedback divider N, [11:8] reference divider M, [15:12] output divider P
   0x00C     ``PLL_BYPASS``    RW      0x0          [0] the core clock is ``ref_clk``
   0x010     ``STATUS``        RO      --           [0] ``PLL_LOCK``, [1] ``CORE_IN_RESET``
   0x014     ``IRQ_STATUS``    mixed   0x0          [7:0] ``PORT_IRQ`` (RO, each port's ``irq``), [8] ``LOCK_LOST`` (RW1C)
   0x018     ``IRQ_ENABLE``    RW      0x0          [8:0] enables for ``IRQ_STATUS``
   0x01C     ``REVISION``      RO      0x0000_0102  [15:8] major, [7:0] minor release number (1.2)
   ========  ================  ======  ===========  ================================================

``CORE_IN_RESET`` reads 1 from the access that follows the write that sets
``CORE_SOFT_RESET``. A read of ``STATUS`` returns the bits as they stand at the
``apb_clk`` edge that ends its setup phase. ``CORE_IN_RESET`` follows the core
reset through a two-stage synchronizer on ``apb_clk``, so after the core's
release (specification, section 6.3) it still reads 1 in a read whose setup
phase ends at or before the second ``apb_clk`` rising edge that follows the
release edge. It reads 0 from the third such edge in simulation, and from the
third or fourth in silicon, where the first stage may miss the first edge. ``apb_irq`` is high while any bit of ``IRQ_STATUS`` and
the same bit of ``IRQ_ENABLE`` are both set. ``LOCK_LOST`` is set when ``PLL_LOCK`` falls outside
bypass, which includes the relock after a write of ``PLL_CFG`` or a clear of
``PLL_BYPASS``.

``PLL_CFG`` and ``PLL_BYPASS`` accept a write only while ``CORE_IN_RESET`` is 1;
any other write to them completes with ``apb_pslverr`` and leaves them unchanged.
They return to their reset values only while ``apb_rst_n`` and ``rst_n`` are
both asserted, and they keep their values through a reset of one domain alone.
The APB side sees the core leave reset up to 3 ``apb_clk`` cycles late, so
software writes ``PLL_CFG`` and ``PLL_BYPASS`` only while ``CORE_SOFT_RESET`` is
1.
The reset setting gives 156.25 MHz x 32 / (1 x 5) = 1.0 GHz.
The 1.125 GHz grade keeps that reset value, and software then writes
0x0000_5124, which gives 156.25 MHz x 36 / (1 x 5) = 1.125 GHz.

``REVISION`` is new in release 1.1, where it reads 0x0000_0101. In release
1.0 its offset is unmapped and answers with ``apb_pslverr``. A write to ``REVISION`` completes with
``apb_pslverr`` and changes nothing, as for ``ID``.

2.4 Top registers in the core domain
------------------------------------

The following table lists the top's core-domain registers.

.. table:: Top registers, ``core_clk`` domain

   ============  ==================  ======  =====  ================================================
   Offset        Name                Access  Reset  Fields
   ============  ==================  ======  =====  ================================================
   0x100         ``MAP_ARM``         RW      0x0    [7:0] write 1 to arm port p's map switch; reads the pending arms
   0x104         ``SWITCH_STATUS``   RO      0x0    [7:0] ports of the last switch, [31:16] switches taken
   0x140 + 4p    ``FREE_COUNT<p>``   RO      128    [7:0] free segments of port p
   ============  ==================  ======  =====  ================================================

Writing 0 to a bit of ``MAP_ARM`` has no effect, and a bit clears by itself when
its port has switched. The switch sequence is given in section 4.

2.5 Reset and clock behaviour at the pins
-----------------------------------------

The core domain is in reset while any of the following holds: ``rst_n`` is
asserted, ``CORE_SOFT_RESET`` is 1, or the PLL is not locked while
``PLL_BYPASS`` is 0. Its reset is released 3 ``core_clk`` cycles after the last
of these conditions ends. While it is in reset, ingress words and grants are
ignored, ``egr<p>_valid`` and ``egr<p>_data`` are 0 from the first ``core_clk``
rising edge after the reset is asserted, and every core-domain register returns
to its reset value. A grant in the first cycle after the
release is answered as usual, and a channel that was open before the reset is
closed.

While ``test_mode`` is 1, the PLL is bypassed, so the core clock is ``ref_clk``,
and every reset is held inactive. After ``test_mode`` falls, ``rst_n`` and
``apb_rst_n`` must be asserted together, with both clocks running for at least
8 cycles of ``apb_clk``, before functional use. Only that returns ``PLL_CFG``
and ``PLL_BYPASS`` to their reset values, which scan shifting leaves
arbitrary.

3 Partition ``es_port``
=======================

3.1 Ports
---------

Every signal port is registered inside the partition, on the input side or the
output side. The following table lists the ports of ``es_port``.

.. table:: Partition ports

   ==================  ====  =====  ==============================================================
   Port                Dir   Width  Function
   ==================  ====  =====  ==============================================================
   ``clk``             in    1      core clock, from the top's tree
   ``rst_n``           in    1      synchronous core reset from the top, active low
   ``ing_valid``       in    1      ingress word, from the top's W0 register
   ``ing_slot``        in    7      its slot
   ``ing_data``        in    128    the word
   ``gnt_valid``       in    1      grant, from the top's G0 register
   ``gnt_slot``        in    7      granted slot
   ``egr_valid``       out   1      answer, to the top's G6 register
   ``egr_data``        out   128    egress word
   ``mf_start``        in    1      retimed multiframe start, beside its cycle's ``ing_slot``
   ``map_arm``         in    1      swap the maps at the next multiframe start
   ``map_ready``       out   1      the partition may switch
   ``irq``             out   1      interrupt, level
   ``cfg_req``         in    1      configuration access, one cycle
   ``cfg_write``       in    1      it is a write
   ``cfg_addr``        in    10     word address, byte offset [11:2]
   ``cfg_wdata``       in    32     write data
   ``cfg_ack``         out   1      access answered, one cycle
   ``cfg_err``         out   1      with ``cfg_ack``: the access was refused
   ``cfg_rdata``       out   32     with ``cfg_ack``: read data
   ``seg_req``         out   1      a free segment is wanted, held until ``seg_gnt``
   ``seg_empty``       in    1      the free-segment list of this port is empty
   ``seg_gnt``         in    1      a segment is granted, one cycle
   ``seg_gnt_id``      in    7      the granted segment
   ``seg_ret``         out   1      a segment is returned, one cycle
   ``seg_ret_id``      out   7      the returned segment
   ``scan_en``         in    1      scan shift enable, test enable of every clock gate
   ``test_mode``       in    1      test mode
   ``scan_in``         in    2      scan chain inputs
   ``scan_out``        out   2      scan chain outputs, 0 until the chains are stitched
   ==================  ====  =====  ==============================================================

``mf_start``, ``ing_*`` and ``gnt_*`` come through registers of equal depth at
the top, so ``mf_start`` reaches the partition in the same cycle as the word and
the grant that came with it.

3.2 Configuration bus
---------------------

The top's bridge issues one access at a time. ``cfg_req`` is high for one cycle
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``. The partition answers with
one cycle of ``cfg_ack``, with ``cfg_err`` and ``cfg_rdata``, between 2 and 8
cycles later, and takes effect at the same time as the answer. The partition
registers ``rst_n`` once before it fans out, so it leaves reset one cycle after
the top's core logic, and a reset must span at least two clock edges. The
register is cleared as soon as ``rst_n`` falls, so the partition enters reset
without waiting for a clock edge. A second
``cfg_req`` comes only after the answer. While the partition is in reset it
gives no answer and takes no access.

3.3 Segment interface
---------------------

``seg_req`` is held high until a cycle of ``seg_gnt``, and is low in the cycle
after it; the top answers within
4 cycles, with the first free segment after the one it granted last, in
rotating order, so that the whole pool serves in turn. After ``seg_gnt`` the list takes
a new request only once ``seg_req`` has been low for a cycle, and ``seg_empty``
follows the list one cycle late. A partition raises
``seg_req`` only while ``seg_empty`` is 0, and only the partition's own resize
unit requests. ``seg_ret`` returns one segment in a cycle. A segment returned in
the same cycle as a request is in the list from the second cycle after
``seg_ret`` and can be granted from the third.
Returning a segment that is already free is an error of the design, and the
testbench checks that it never happens.

3.4 Register map of a port
--------------------------

Each port's registers lie in its 4 KiB window. The following table lists them,
with offsets inside the window.

.. table:: Port registers

   ===============  =====================  ======  =======  ===================================================
   Offset           Name                   Access  Reset    Fields
   ===============  =====================  ======  =======  ===================================================
   0x000 + 4s       ``ING_MAP<s>``         RW      0x0      standby ingress map of slot s: [7] ``VALID``, [6:0] ``CHANNEL``
   0x200 + 4s       ``GNT_MAP<s>``         RW      0x0      standby grant map of slot s, same fields
   0x400 + 4s       ``ING_MAP_ACTIVE<s>``  RO      0x0      active ingress map of slot s
   0x600 + 4s       ``GNT_MAP_ACTIVE<s>``  RO      0x0      active grant map of slot s
   0x800 + 4c       ``CHAN_STATUS<c>``     RO      0x0      [0] ``ACTIVE``, [1] ``PRIMED``, [14:8] ``SEGMENTS``, [24:16] ``FILL``
   0xC00            ``CMD``                WO      --       [2:0] ``OP`` (1 open, 2 close, 3 grow, 4 shrink), [14:8] ``CHANNEL``
   0xC04            ``RESIZE_STATUS``      RO      0x2      [0] ``BUSY``, [1] ``READY``, [7:4] ``PHASE``, [10:8] ``ERROR``, [22:16] ``CHANNEL``
   0xC08            ``IRQ_STATUS``         RW1C    0x0      [0] ``DONE``, [1] ``REFUSED``, [2] ``READY``, [3] ``SWITCHED``, [4] ``OVERFLOW``, [5] ``UNDERFLOW``, [6] ``MF_SLIP``;
                                                            ``READY`` is set when a growth enters phase 5 or a shrink enters phase 8
   0xC0C            ``IRQ_ENABLE``         RW      0x0      [6:0] enables for ``IRQ_STATUS``
   0xC10            ``RAMP_START``         RW      0x10000  [16:0] nominal rate at the first ramp step
   0xC14            ``RAMP_STEP``          RW      0x0      [17:0] signed change of the nominal rate at each step
   0xC18            ``RAMP_COUNT``         RW      0x0      [7:0] number of steps after the first
   0xC1C            ``RAMP_INTERVAL``      RW      0x100    [15:0] cycles between steps, 1 or more
   0xC20            ``OVERFLOW_COUNT``     RW      0x0      [15:0] words dropped, saturating; a write clears it
   0xC24            ``UNDERFLOW_COUNT``    RW      0x0      [15:0] grants answered idle on an empty primed channel; a write clears it
   0xC28            ``SWITCH_COUNT``       RO      0x0      [15:0] map switches taken
   0xC2C            ``MF_SLIP_COUNT``      RW      0x0      [15:0] multiframe starts that slipped, saturating; a write clears it
   ===============  =====================  ======  =======  ===================================================

Slots 80 to 127 of the map windows and channels 80 to 127 of ``CHAN_STATUS``
are unmapped. A ``CMD`` write with an ``OP`` outside 1 to 4 or a ``CHANNEL`` above
79 is refused with ``ERROR`` 5 and changes nothing else. A refused command
completes its ``CMD`` write without ``apb_pslverr``, and reports the refusal in
``REFUSED`` and ``ERROR``.

``FILL`` is the write count less the read count of the channel, and
``CHAN_STATUS`` of an inactive channel reads 0. ``PHASE`` is 0 when idle, and
its other values are given in the specification. A read of ``CMD`` returns 0. A
``CMD`` write is answered 5 cycles after ``cfg_req`` and other accesses after 3,
and ``READY`` falls as soon as a ``CMD`` write is decoded, so an arm raised on
the old ``READY`` is always seen by the command. ``RAMP_START`` above 65536
reads back as written, and a ramp takes it as 65536. ``OVERFLOW_COUNT`` and
``UNDERFLOW_COUNT`` saturate, and ``SWITCH_COUNT`` wraps. A drop is counted,
and sets ``OVERFLOW``, at the edge that ends its word's W4 cycle, and an
underflow at the edge that ends its grant's G4 cycle (specification, section
2.1). An event in the same cycle as the clear of its ``IRQ_STATUS`` bit leaves
it set, and a count cleared at the edge that counts an event reads 1. A map
entry that names channel 80 to 127 is unassigned. ``ERROR`` holds the reason
of the last refused command, as in the following table.

.. table:: Refusal codes

   ====  ===========================================================
   Code  Reason
   ====  ===========================================================
   1     open of an active channel, or other command on an inactive one
   2     a resize or another command is running, or ``map_arm`` is high
   3     shrink below one segment, or growth beyond 80
   4     the free-segment list is empty
   5     bad operation or channel number
   ====  ===========================================================

``irq`` is high, one cycle after the fact, while any bit of ``IRQ_STATUS`` and
the same bit of ``IRQ_ENABLE`` are both set. ``map_ready`` equals ``READY``.

A multiframe start is a slip when ``mf_start`` comes in a cycle with
``ing_valid`` high and ``ing_slot`` other than 0, all three as they stand
together on the partition's pins (and so on the top's pins, since the edge
registers delay them alike). A slip sets ``MF_SLIP`` and adds one to
``MF_SLIP_COUNT``, whether or not the port is armed. A start in a cycle
without an ingress word, or with slot 0, is no slip. ``MF_SLIP_COUNT``
saturates, counts a slip at the edge that ends its W2 cycle, and follows the
same-cycle rules as the other counts, as ``MF_SLIP`` does those of the other
``IRQ_STATUS`` bits. ``MF_SLIP``,
bit 6 of ``IRQ_ENABLE`` and ``MF_SLIP_COUNT`` are new in release 1.1. In
release 1.0 offset 0xC2C is unmapped and answers with ``cfg_err``, and the
two bits read 0 and ignore writes.

4 Map switch
============

Software writes the standby maps, waits for ``READY`` on every port that it
will switch, and writes their bits into ``MAP_ARM``. The top raises
``map_arm`` of every armed port in the same cycle, once every armed port shows
``map_ready``, and holds it until 4 cycles after the next multiframe start has
passed its edge register. Each partition with ``map_arm`` high copies both
standby maps into the active maps in the cycle in which ``mf_start`` is in W2,
so slot 0 is the first slot looked up through the new maps, two cycles after
``mf_start`` on the pins. The copy is made at the ``core_clk`` rising edge that
ends that cycle, the second edge after the one at which the top's edge
register samples ``mf_start`` on the pins. All switched partitions switch in the same cycle. A partition that is
not armed keeps its maps.

The switch follows ``mf_start`` and not the slot number. If the switch core
raises ``mf_start`` in a cycle whose slot is not 0, the ingress word and the
grant of that cycle are, on every armed port, the first to go through the new
maps, whatever slot they carry. If that cycle carries no ingress word or no
grant on a port, the switch still takes place, and the next word or grant is
the first through the new maps. Only a switch on slot 0 keeps the maps aligned
with the calendar's multiframe, which is the switch core's concern. The top then clears the switched
bits of ``MAP_ARM``, records them in ``SWITCH_STATUS``, and each switched
partition sets ``SWITCHED``. A partition switches at most once for each rise
of ``map_arm``.

5 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Conflicting requests

   ============================================================  ================================================================================
   Requests                                                      Outcome
   ============================================================  ================================================================================
   Open of a channel, and a read-modify-write of its context     An open writes no context. The channel's first write-path look-up, and each
                                                                 grant look-up until it is primed, start from the anchor with offset 0 and a
                                                                 clear accumulator, whatever the memory holds.
   Two read-modify-writes of one channel in consecutive cycles   The second takes the first one's result through the bypass register.
   Relink and the pointers that read it                          A link is changed only by the write path, as its writer leaves a segment, so the
                                                                 changed link lies at the writer's edge of the occupied span and no unread word
                                                                 depends on it.
   APB write to a standby map that takes effect at the edge of   The copy to the active map takes the standby value from before the write, and
   a switch's copy                                               so does the look-up in the switching cycle. The write lands in the standby map
                                                                 only. A write that takes effect one edge earlier is copied.
   Segment requests of two partitions                            Each port has its own list, so both are answered, in the same cycle if they come
                                                                 in the same cycle.
   Segment request and return on one port in one cycle           Both are taken. The returned segment can be granted from the third cycle.
   Read and write of one data address                            Never in the same cycle. A word is readable only after its write has landed, and
                                                                 a write that would overwrite an unread word is dropped and counted.
   Command while a command runs or ``map_arm`` is high           Refused with ``ERROR`` 2. The running one, or the switch, continues unchanged.
   ``MAP_ARM`` write while arms are raised                       The new bits wait, and are raised after the current switch has completed.
   ``RAMP_*`` write during a resize                              Each ramp reads the ramp registers when it starts: a shrink's when the command
                                                                 is accepted, a growth's in its switching cycle. A write that takes effect in
                                                                 phase 3, 4 or 5 before that cycle sets the running growth's ramp, and any
                                                                 other affects only later resizes.
   APB access to a core register while the core is in reset      Completes at once with ``apb_pslverr``.
   Write to ``PLL_CFG`` or ``PLL_BYPASS`` while the core runs    Refused with ``apb_pslverr``, register unchanged.
   ============================================================  ================================================================================