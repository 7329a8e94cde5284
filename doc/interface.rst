.. =============================================================================
.. interface.rst    Pontoon-CIE ports, formats and registers
.. =============================================================================

=====================
Pontoon-CIE interface
=====================

1 Overview
==========

Pontoon-CIE has three AXI4-Stream interfaces on the core clock (pixels in,
records in, results out), an AXI4-Lite register interface on the lite
clock, an IEEE 1149.1 test access port, and the scan pins. The function
behind these ports is given in the Pontoon-CIE block specification. Every
output is driven from a register, with the exception of ``scan_out``, which
comes straight from the last flip-flop of each chain.

2 Ports
=======

The ports are given in this table. Budgets are the time that the outside
uses of the clock period, from the mean clock arrival at the block's
registers, for inputs and outputs alike, with a minimum of 0 ns. In the
shift and capture modes every pin has a budget of 2 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - core_clk
     -
     - core clock, 1.0 GHz, or 1.1 GHz in the 1.1 GHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``lite_clk``
     - in
     - 1
     - lite_clk
     -
     - register clock, half the core clock (500 or 550 MHz), rising with
       every other ``clk`` edge
   * - ``lite_rst_n``
     - in
     - 1
     - async
     -
     - register interface reset, active low
   * - ``s_axis_pix_tdata``
     - in
     - 128
     - core_clk
     - 500 ps
     - two pixels (section 3.1)
   * - ``s_axis_pix_tvalid``, ``s_axis_pix_tlast``, ``s_axis_pix_tuser``
     - in
     - 1 each
     - core_clk
     - 500 ps
     - beat valid, last beat of a row, first beat of a tile
   * - ``s_axis_pix_tready``
     - out
     - 1
     - core_clk
     - 500 ps
     - pixel beat accepted
   * - ``s_axis_rec_tdata``
     - in
     - 192
     - core_clk
     - 450 ps
     - cluster record (section 3.2)
   * - ``s_axis_rec_tvalid``, ``s_axis_rec_tlast``
     - in
     - 1 each
     - core_clk
     - 450 ps
     - record valid, last record of a tile
   * - ``s_axis_rec_tready``
     - out
     - 1
     - core_clk
     - 450 ps
     - record accepted
   * - ``m_axis_res_tdata``
     - out
     - 192
     - core_clk
     - 400 ps
     - result (section 3.2)
   * - ``m_axis_res_tvalid``, ``m_axis_res_tlast``
     - out
     - 1 each
     - core_clk
     - 400 ps
     - result valid, result of a tile's last record
   * - ``m_axis_res_tready``
     - in
     - 1
     - core_clk
     - 400 ps
     - result taken
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     - both
     -
     - lite_clk
     - 800 ps
     - AXI4-Lite slave, 12-bit address, 32-bit data (section 4)
   * - ``irq``
     - out
     - 1
     - lite_clk
     - 800 ps
     - interrupt, active high level
   * - ``test_clk``
     - in
     - 1
     - test_clk
     -
     - test clock, 800 MHz, shift and capture modes only
   * - ``test_mode``
     - in
     - 1
     - static
     - 2 ns
     - 1 selects the test clocks and holds internal resets off
   * - ``scan_en``
     - in
     - 1
     - test
     - 2 ns
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - test
     - 2 ns
     - bit 4g+k is chain k of scan group g
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - in
     - 1 each
     - tck
     - 2 ns
     - test access port
   * - ``jtag_tdo``
     - out
     - 1
     - tck
     - 2 ns
     - test data out, changes on the falling edge of ``jtag_tck``

The AXI4-Lite signals are ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``,
``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and ``s_axil_rready``. The
protection signals are not used and have no ports.

3 Stream formats
================

3.1 Pixels
----------

A pixel beat holds columns 2k (bits 63:0) and 2k+1 (bits 127:64) of one
row. A pixel holds four unsigned 16-bit channels, channel 0 in the low
bits. A row is 256 beats, in column order, and its last beat carries
``tlast``. The first beat of a tile's first row carries ``tuser``. Rows
arrive in order, and each tile has exactly H rows, where H is the tile
height of the affine set that the tile's records use.

3.2 Records and results
-----------------------

Records and results share one layout, so a result is the record of the
next sequencing cycle. Intensities are four signed 16-bit values, channel 0
in the low bits, in units of two pixel counts. The value -32768 in a
channel marks the field as missing.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Record
     - Result
   * - 191:172
     - cluster index, 20 bits
     - unchanged
   * - 171:156
     - x position, unsigned, 9 integer and 7 fraction bits
     - unchanged
   * - 155:137
     - y position, unsigned, 12 integer and 7 fraction bits
     - unchanged
   * - 136
     - ignored
     - no-call flag, 1 when X(t-1) is missing, its largest channel is 0 or
       less, or its two largest channels are equal (specification,
       section 2.6)
   * - 135:130
     - ignored
     - quality, 0 to 63
   * - 129:128
     - ignored
     - base, the channel number
   * - 127:64
     - S(t-1), observed intensities of the last cycle
     - S(t), crosstalk-corrected intensities of this cycle
   * - 63:0
     - X(t-2), corrected intensities of the cycle before
     - X(t-1), the corrected intensities that are called

Records of a tile arrive with y never decreasing, and the last record of a
tile carries ``tlast``. Results leave in record order. The result of a
tile's last record carries ``tlast``.

4 Registers
===========

4.1 Access
----------

The registers are 32 bits wide at word addresses, and address bits 1:0
are ignored. Byte strobes are honoured for read-write registers. Unused
bits read as 0 and ignore writes. A read or write of an address that is
not in the map is answered with SLVERR. A write to ID or STATUS is
answered with OKAY and changes nothing. The interface takes one write and
one read at a time. The write address and data may arrive in either
order. The write response is valid from the lite edge that accepts the
later of address and data, and read data from the edge that accepts the
address.

The registers are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x0C1E0200
     - block identifier and revision. Bits 31:16 identify the block
       (0x0C1E), bits 15:8 hold the base revision (2) and bits 7:0 the metal
       revision (0).
   * - 0x004
     - CONTROL
     - W1S
     - 0
     - bit 0 COMMIT: writing 1 with byte lane 0 strobed requests a commit
       of the shadow set; reads 1 while the request is pending and not yet
       taken. A COMMIT written while the core is in reset (STATUS bit 3) is
       dropped.
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 commit pending, bit 1 shadow set locked, bit 2 memory BIST
       running, bit 3 core in reset
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 commit done (the last group has loaded), bit 1 a record's rows
       were overwritten, bit 2 pixel framing error, bit 3 counter saturated
       (OVERWRITTEN_COUNT or OUTSIDE_COUNT holds 0xFFFF, section 4.2)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - bits 3:0 enable the matching status bits onto ``irq``
   * - 0x014
     - OVERWRITTEN_COUNT
     - RO, write clears
     - 0
     - bits 15:0 records whose rows were overwritten, saturating. Any write
       clears it, whatever its data and strobes.
   * - 0x018
     - OUTSIDE_COUNT
     - RO, write clears
     - 0
     - bits 15:0 records registered outside the tile, saturating. Any write
       clears it, whatever its data and strobes.
   * - 0x01C
     - RESULT_COUNT
     - RO, write clears
     - 0
     - bits 31:0 results sent, wrapping. Any write
       clears it, whatever its data and strobes.
   * - 0x100
     - AFFINE_A
     - RW, shadow
     - 0x10000
     - bits 17:0 a, signed, 16 fraction bits
   * - 0x104
     - AFFINE_B
     - RW, shadow
     - 0
     - bits 17:0 b
   * - 0x108
     - AFFINE_C
     - RW, shadow
     - 0
     - bits 17:0 c
   * - 0x10C
     - AFFINE_D
     - RW, shadow
     - 0x10000
     - bits 17:0 d
   * - 0x110
     - AFFINE_TX
     - RW, shadow
     - 0
     - bits 17:0 tx, signed, 7 fraction bits
   * - 0x114
     - AFFINE_TY
     - RW, shadow
     - 0
     - bits 19:0 ty, signed, 7 fraction bits
   * - 0x118
     - TILE_HEIGHT
     - RW, shadow
     - 1024
     - bits 11:0 H, rows in a tile, 2 to 4095
   * - 0x140 + 4c
     - K1[c]
     - RW, shadow
     - 0x4000
     - bits 15:0 k1 of channel c, signed, 14 fraction bits
   * - 0x150 + 4c
     - K2[c]
     - RW, shadow
     - 0
     - bits 15:0 k2 of channel c
   * - 0x160 + 4c
     - K3[c]
     - RW, shadow
     - 0
     - bits 15:0 k3 of channel c
   * - 0x180 + 16i + 4j
     - M[i][j]
     - RW, shadow
     - 0x2000 if i = j, else 0
     - bits 15:0 crosstalk coefficient, signed, 13 fraction bits
   * - 0x1C0 + 4i
     - QUALITY[i]
     - RW, shadow
     - 0
     - bits 15:0 threshold T[i], bits 21:16 quality Q[i]

A write to a shadow register while the shadow set is locked is answered
with SLVERR and changes nothing. Reads of the shadow set are always
allowed.

4.2 Interrupt
-------------

``irq`` is high while any bit of IRQ_STATUS is set together with its enable
bit. Status bits are sticky and are cleared by writing 1, with byte lane 0
strobed. ``irq`` changes on the lite clock edge on which the status or
enable changes.

Bit 3 (counter saturated) is set in every lite clock in which
OVERWRITTEN_COUNT or OUTSIDE_COUNT holds 0xFFFF, as the lite domain reads
the counter in that clock. A counter stops at 0xFFFF, and bit 3 tells
software that the records counted after that are lost to it. While a
counter stays at 0xFFFF, a write of 1 to bit 3 leaves it set, because the
event wins, as for every status bit. Software therefore clears the counter
by a write to it and then bit 3 by a write of 1. A counter's write clears
it one core clock after the write takes effect and before the write's
response, so a clear of bit 3 written after that response takes effect.

A read returns the registers as they stood before its edge. On the lite
edge on which a counter first reads 0xFFFF, ``irq`` therefore rises while a
read of IRQ_STATUS on that edge still returns bit 3 at 0. IRQ_ENABLE bit 3
enables bit 3 onto ``irq`` like bits 2:0. Both bits are 0 after a lite
reset (section 4.3), and a core reset alone leaves them as they are,
although it clears the counters.

4.3 Resets
----------

The effect of each reset on the registers of this section is given in this
table. The minimum lengths are those of the Pontoon-CIE block
specification, section 6.3 (four core clocks for ``rst_n``, four lite
clocks for ``lite_rst_n``). The first lite clock after a lite reset is the
first rising edge of ``lite_clk`` at which the block no longer counts as in
reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The event counters and RESULT_COUNT are cleared. IRQ_STATUS,
       IRQ_ENABLE, the shadow set and every other register of the lite
       domain keep their values, bit 3 of IRQ_STATUS included. A read or
       write in progress completes.
   * - ``lite_rst_n`` alone
     - IRQ_STATUS and IRQ_ENABLE are 0, bit 3 included, the shadow set
       takes its reset values and a transaction in progress is abandoned.
       The counters keep their values. If a counter holds 0xFFFF, bit 3 is
       set again in the first lite clock after the reset, so the first read
       of IRQ_STATUS returns 0x8, and IRQ_ENABLE reads 0. If a taken
       commit is still loading, the tile keeps the c, d, ty and H taken at
       the commit and its later groups load reset values (specification,
       section 6.3). STATUS bit 1 stays 1 until the last group has loaded,
       and IRQ_STATUS bit 0 is then set only if the lock was still held in
       the first lite clock after the reset.
   * - ``rst_n`` and ``lite_rst_n`` together
     - Every register takes its reset value. The counters are 0, so bit 3
       stays 0 after the resets.

5 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The
instruction register captures 0001. After a reset (``jtag_trst_n`` low or
five ``jtag_tck`` cycles with ``jtag_tms`` high) IDCODE is selected.
``jtag_tdo`` is 0 outside the Shift-IR and Shift-DR states.

The instructions are given in this table. Every code not listed selects
BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x20C1E001
   * - 1000
     - BIST_CTRL
     - 1
     - bit 0 BIST request. Captures the request. A 0 to 1 change starts
       one BIST run.
   * - 1001
     - BIST_STATUS
     - 13
     - bit 0 done, bit 1 fail, bits 12:2 fail of each memory: bank
       (r, p) at bit 2 + 2r + p, queue slice k at bit 10 + k. Captured in
       Capture-DR. Valid while done is 1.
   * - 1111
     - BYPASS
     - 1
     - captures 0

The version field of IDCODE (bits 31:28) holds the base revision of the ID
register (section 4.1), so it reads 2. The BIST request resets to 0. The
done and fail bits stay set until the next run starts or the core is
reset. Either clears done at once and the fail bits one core clock later,
so bits 12:1 are meaningful only while done is 1.

6 Concurrent requests
=====================

The outcome wherever two requests can meet on one address or resource is
given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register in the same lite clock
     - The read returns the value before the write.
   * - Commit request and the first record of a tile
     - The commit applies to the tile if the request is set at the clock
       edge that accepts the tile's first record, and to the next tile
       otherwise. When the request's write and the record meet in one
       clock, the order is free.
   * - Write to the shadow set while it is locked
     - SLVERR, and the register keeps its value.
   * - Write of COMMIT while a commit is pending or locked
     - No effect. The response is OKAY.
   * - Pixels of a row whose slot holds a row that records still need
     - ``s_axis_pix_tready`` stays low until the row is free.
   * - Records while the record queue is full, or while the throttle of
       the specification holds
     - ``s_axis_rec_tready`` stays low.
   * - BIST start during traffic
     - The BIST starts at once. Every stream's ``tready`` stays low while
       it runs. Records and results in flight are lost, and the core must
       be reset before traffic resumes.
   * - Clearing a counter while it counts
     - The write wins, and the event of that clock is not counted.
   * - Clearing an IRQ_STATUS bit while its event recurs
     - The event wins, and the bit stays set.
   * - Clearing IRQ_STATUS bit 3 while a counter holds 0xFFFF, or in the
       lite clock in which a counter reaches 0xFFFF
     - The saturation wins, and bit 3 stays set.
   * - Clearing IRQ_STATUS bit 3 after a counter's clear has been answered
     - Bit 3 is cleared, unless the other counter holds 0xFFFF or a counter
       has reached 0xFFFF again.
   * - Lite reset alone while a counter holds 0xFFFF
     - Bit 3 is 0 during the reset and set again in the first lite clock
       after it, so the first read of IRQ_STATUS returns 0x8.
