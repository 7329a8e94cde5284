.. =============================================================================
.. integration.rst    Pontoon-CIE integration notes and hand-off views
.. =============================================================================

=============================
Pontoon-CIE integration notes
=============================

1 Block
=======

Pontoon-CIE is one slice of the sequencer's image-analysis ASIC, delivered
as the flat ASAP7 hard block ``pontoon_cie``. It holds eleven SRAM macros,
runs its core at 1.0 GHz and its register interface at 500 MHz, and has full
scan on four staggered shift clocks. A second speed grade at 1.1 GHz, with
the same abstract, is given in section 11. Its function, ports and registers are
given in the Pontoon-CIE block specification and the Pontoon-CIE interface.
These notes give what the chip needs to place, power, clock, reset, time and
test the block.

This document describes release 2.1, a revision of the base layers
(specification, section 1.3) that mends defects of release 2.0 in flow
control, resets and the memory BIST status. Both grades are laid out
afresh from one RTL,
in which the no-call on a tie of release 1.1 and the counter-saturation
interrupt of release 1.4 are ordinary logic, with release 1.4's outline,
pins and pin order. The flow inserts the spare cells for metal-only fixes
after global placement and before detailed placement (section 12), and it
repairs ``scan_en`` for hold like every other path. The layouts are run 22
(1.0 GHz) and run 23 (1.1 GHz). The abstract written from each of them is
byte for byte the committed ``views/pontoon_cie.lef`` of release 1.4, and
the timing models in ``views/`` and ``views/pontoon_cie_1100/`` are written
from them with sign-off's extraction. The hand-off views (GDS, LEF
abstract, Liberty models, netlist, SPEF, SDC and the scan chain order file)
are written by ``make views`` from the final layout. The SRAM macros have
typical Liberty views only, so every figure that rests on them, or on the
abstract and its timing models, is marked as an estimate.

Most figures of these notes are still those of earlier layouts and are not
yet renewed from runs 22 and 23, whose own figures are given in the release
2.1 run record. Every figure names the run that gave it, and a section
whose figures all come from one earlier layout says so at its start. The
earlier layouts are these:

- run 13, the 1.0 GHz layout of release 1.0, whose sign-off release 1.0.1
  repeated with ``scan_en`` timed in capture mode
- run 15, the 1.1 GHz layout of release 1.2
- runs 16 and 17, the two grades with spare cells added (release 1.3)
- runs 18 and 19, the two grades with release 1.4's metal fix, which the
  release runs of 1.4, 1.4.1 and 1.4.2 rebuilt byte for byte
- runs 20 and 21, the two grades of release 2.0

Each earlier release is rebuilt from its commit (Pontoon-CIE release
notes, section 11).

The main figures of the block are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Item
     - Value
     - Source
   * - Outline
     - 231.768 x 154.440 um, 35,794 um2
     - specification, section 8.1
   * - Placed cells
     - 76,654, of which 11,899 registers
     - run 13, sign-off
   * - Macros
     - 8 ``fakeram_256x64``, 3 ``fakeregfile_128x64``
     - specification, section 5
   * - Signal layers
     - M1 to M7, pins on M4 and M5
     - run 13, final DEF
   * - Supply layers
     - M8 and M9, one supply pair (VDD, VSS)
     - run 13, final DEF
   * - Supply voltage
     - 0.70 V typical, 0.63 V at SS, 0.77 V at FF
     - kit Liberty views
   * - Clocks
     - 1.0 GHz core, 500 MHz register, 800 MHz test, 50 MHz TCK
     - constraints

2 Outline and keep-out
======================

2.1 Outline
-----------

The die is the rectangle from (0, 0) to (231.768, 154.440) um. The core lies
1.08 um inside it on every side. Signals are routed on M1 to M7 and the
supply grid takes M8 and M9 over the whole outline, so the chip cannot
route across the block below M9, where the block's supply straps stand
every 6.25 um. The row buffer macros lie in the west half along the north
and south edges and the record queue macros at the centre of the south
edge (specification, section 8.3). The east edge has no pins.

2.2 Keep-out
------------

The keep-out is reserved for the chip's process monitor and thermal diode,
which sit at the hottest logic. It is the rectangle from (144.828, 51.300)
to (202.824, 103.140) um, 57.996 x 51.840 um or 3,006.5 um2 (8.4% of the
outline), as the final DEF of run 13 and the abstract of release 2.0
(section 9.2) hold it. It is W/4 by H/3 about the point (0.75 W, 0.5 H),
widened to whole rows and sites (specification, section 8.2).

The use of each layer over the keep-out is given in this table, as counted
from the cells and wires of the final DEF of run 13. The wire figures are
not yet renewed from runs 22 and 23.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use by the block
   * - cells
     - none (placement blockage)
   * - M1 to M5
     - none, no wire, via or supply strap
   * - M6 and M7
     - signals of the block cross it, 403 nets with 6,610 um of wire on M6 and
       467 nets with 12,740 um on M7
   * - M8 and M9
     - the supply grid, straps every 6.25 um as in the rest of the outline

The monitor and diode must therefore be built on M1 to M5 inside the window.
The block leaves them no path out of it. Every layer up to M9 around and
over the window belongs to the block, and the abstract blocks M6 to M8 over
the whole outline. How the monitor reaches its supply and the chip's signals
has not been settled with the chip team. It needs either a channel that the
block keeps free on M6 or M7, or feed-through wires of the block. Neither is
in run 13, and neither is in the floorplan and pins that release 2.1 keeps.

3 Pins
======

The block has 673 signal pins, on the north, south and west edges. Pins on
the north and south edges are M5 shapes of 0.024 x 0.084 um, and pins on the
west edge are M4 shapes of 0.084 x 0.024 um, each at the die edge. The pins
of one group stand 0.096 um apart. Every bus runs in bit order, bit 0 at the
west end of the north and south edges and at the south end of the west edge.
The supply pins VDD and VSS are the M9 straps of the whole outline (section
4).

The pins are given in this table, one row for each bus or single pin, with
its span along the edge, measured from the west or south corner of the die.
They are the pins of release 1.4, which release 2.1 keeps in place and
order, so the abstracts of runs 22 and 23 equal release 1.4's. The table was
printed by ``scripts/pin_table.tcl`` from the final DEF of run 13 (``make
pin-table``), whose pins release 1.4 kept, and is not edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 10 8 12 12

   * - Edge
     - Layer
     - Pins
     - Direction
     - Count
     - From (um)
     - To (um)
   * - north
     - M5
     - ``clk``
     - input
     - 1
     - 120.396
     - 120.396
   * - north
     - M5
     - ``rst_n``
     - input
     - 1
     - 120.492
     - 120.492
   * - north
     - M5
     - ``lite_clk``
     - input
     - 1
     - 149.964
     - 149.964
   * - north
     - M5
     - ``lite_rst_n``
     - input
     - 1
     - 150.060
     - 150.060
   * - north
     - M5
     - ``s_axil_awaddr[11:0]``
     - input
     - 12
     - 150.156
     - 151.212
   * - north
     - M5
     - ``s_axil_awready``
     - output
     - 1
     - 151.308
     - 151.308
   * - north
     - M5
     - ``s_axil_awvalid``
     - input
     - 1
     - 151.404
     - 151.404
   * - north
     - M5
     - ``s_axil_wdata[31:0]``
     - input
     - 32
     - 151.500
     - 154.476
   * - north
     - M5
     - ``s_axil_wready``
     - output
     - 1
     - 154.572
     - 154.572
   * - north
     - M5
     - ``s_axil_wstrb[3:0]``
     - input
     - 4
     - 154.668
     - 154.956
   * - north
     - M5
     - ``s_axil_wvalid``
     - input
     - 1
     - 155.052
     - 155.052
   * - north
     - M5
     - ``s_axil_bready``
     - input
     - 1
     - 155.148
     - 155.148
   * - north
     - M5
     - ``s_axil_bresp[1:0]``
     - output
     - 2
     - 155.244
     - 155.340
   * - north
     - M5
     - ``s_axil_bvalid``
     - output
     - 1
     - 155.436
     - 155.436
   * - north
     - M5
     - ``s_axil_araddr[11:0]``
     - input
     - 12
     - 155.532
     - 156.588
   * - north
     - M5
     - ``s_axil_arready``
     - output
     - 1
     - 156.684
     - 156.684
   * - north
     - M5
     - ``s_axil_arvalid``
     - input
     - 1
     - 156.780
     - 156.780
   * - north
     - M5
     - ``s_axil_rdata[31:0]``
     - output
     - 32
     - 156.876
     - 159.852
   * - north
     - M5
     - ``s_axil_rready``
     - input
     - 1
     - 159.948
     - 159.948
   * - north
     - M5
     - ``s_axil_rresp[1:0]``
     - output
     - 2
     - 160.044
     - 160.140
   * - north
     - M5
     - ``s_axil_rvalid``
     - output
     - 1
     - 160.236
     - 160.236
   * - north
     - M5
     - ``irq``
     - output
     - 1
     - 160.332
     - 160.332
   * - north
     - M5
     - ``test_clk``
     - input
     - 1
     - 185.484
     - 185.484
   * - north
     - M5
     - ``test_mode``
     - input
     - 1
     - 185.580
     - 185.580
   * - north
     - M5
     - ``scan_en``
     - input
     - 1
     - 185.676
     - 185.676
   * - north
     - M5
     - ``scan_in[15:0]``
     - input
     - 16
     - 185.772
     - 187.212
   * - north
     - M5
     - ``scan_out[15:0]``
     - output
     - 16
     - 187.308
     - 188.748
   * - north
     - M5
     - ``jtag_tck``
     - input
     - 1
     - 188.844
     - 188.844
   * - north
     - M5
     - ``jtag_tdi``
     - input
     - 1
     - 188.940
     - 188.940
   * - north
     - M5
     - ``jtag_tdo``
     - output
     - 1
     - 189.036
     - 189.036
   * - north
     - M5
     - ``jtag_tms``
     - input
     - 1
     - 189.132
     - 189.132
   * - north
     - M5
     - ``jtag_trst_n``
     - input
     - 1
     - 189.228
     - 189.228
   * - south
     - M5
     - ``s_axis_rec_tdata[191:0]``
     - input
     - 192
     - 108.972
     - 127.308
   * - south
     - M5
     - ``s_axis_rec_tvalid``
     - input
     - 1
     - 127.404
     - 127.404
   * - south
     - M5
     - ``s_axis_rec_tready``
     - output
     - 1
     - 127.500
     - 127.500
   * - south
     - M5
     - ``s_axis_rec_tlast``
     - input
     - 1
     - 127.596
     - 127.596
   * - south
     - M5
     - ``m_axis_res_tdata[191:0]``
     - output
     - 192
     - 180.012
     - 198.348
   * - south
     - M5
     - ``m_axis_res_tvalid``
     - output
     - 1
     - 198.444
     - 198.444
   * - south
     - M5
     - ``m_axis_res_tready``
     - input
     - 1
     - 198.540
     - 198.540
   * - south
     - M5
     - ``m_axis_res_tlast``
     - output
     - 1
     - 198.636
     - 198.636
   * - west
     - M4
     - ``s_axis_pix_tdata[127:0]``
     - input
     - 128
     - 52.524
     - 64.716
   * - west
     - M4
     - ``s_axis_pix_tvalid``
     - input
     - 1
     - 64.812
     - 64.812
   * - west
     - M4
     - ``s_axis_pix_tready``
     - output
     - 1
     - 64.908
     - 64.908
   * - west
     - M4
     - ``s_axis_pix_tlast``
     - input
     - 1
     - 65.004
     - 65.004
   * - west
     - M4
     - ``s_axis_pix_tuser``
     - input
     - 1
     - 65.100
     - 65.100

4 Power
=======

4.1 Bumps and feed points
-------------------------

The block is fed from bumps on a 50 um grid over the whole outline, 25 um in
from the lower-left corner of the die, VDD and VSS alternating in a
checkerboard, with VDD at (25, 25) um. The outline holds 15 bumps, eight VDD
and seven VSS. A pair of M9 straps is centred on every bump column, so each
bump lands on its own net's strap. The feed point of a bump is the point of
that strap nearest the bump's centre, 0.65 um from it. The feed points are
given in this table. They are those of the sign-off configuration, which
``make check-bumps`` holds to the final layout (run 13: the feed points
match, the farthest 0.65 um from its bump centre).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row (y)
     - VDD feed points (x, y in um)
     - VSS feed points (x, y in um)
   * - 25.000
     - (24.350, 25.000), (124.350, 25.000), (224.350, 25.000)
     - (75.650, 25.000), (175.650, 25.000)
   * - 75.000
     - (74.350, 75.000), (174.350, 75.000)
     - (25.650, 75.000), (125.650, 75.000), (225.650, 75.000)
   * - 125.000
     - (24.350, 125.000), (124.350, 125.000), (224.350, 125.000)
     - (75.650, 125.000), (175.650, 125.000)

The chip's bumps must connect to the M9 straps at these points, or at points
of the same straps no farther from the bump centres, because the drop
figures below were computed with ideal supplies there.

4.2 Power figures
-----------------

The power and drop figures of sections 4.2 and 4.3 are those of run 13 and
are not yet renewed from runs 22 and 23. The power figures are given in
this table. The workload is the testbench's sustained run at one cluster per
two clocks, at the typical corner, and the shift figure is a random-data
shift through every chain at 800 MHz. Both include the memories at the
specification's estimates (1.5 mW for each 256x64 and 1.2 mW for each
128x64, all active), so every figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Source
   * - Workload, TT
     - 52.98 mW (memories 29.47, clock 3.92, leakage 1.46)
     - run 13, sign-off
   * - Shift of random data, TT
     - 27.61 mW (cells 12.01, memories 15.60)
     - run 13, ``make check-shift-ir``
   * - Design case, 1.25 times the larger (the workload)
     - 66.23 mW
     - run 13

Averaged over the bumps, the design case draws 94.6 mA at 0.70 V, which is
11.8 mA for each VDD bump and 13.5 mA for each VSS bump. The split of the
current among the bumps was not measured.

4.3 Static drop
---------------

The block's own static drop of run 13, with ideal supplies at the feed
points of section 4.1, is given in this table. The limit of the
specification is 3% of the supply per rail at 1.25 times the larger power.
Static drop is linear in power, so the workload's drop map scaled by 1.25
gives the design case (specification, section 8.6). The project's own check
scales the drop of the shift, which spreads differently over the outline, to
the same power instead, and its figures are given beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - VDD
     - VSS
     - Source
   * - Workload, 52.98 mW
     - 1.35% (9.4 mV)
     - 1.65% (11.5 mV)
     - run 13, sign-off
   * - Design case, 66.23 mW, the workload's drop scaled by 1.25
     - 1.68% (11.8 mV)
     - 2.06% (14.4 mV)
     - run 13, scaled here
   * - Design case, 66.23 mW, the shift drop scaled to it
     - 1.41%
     - 2.02%
     - run 13, ``make check-shift-ir``

This drop is the block's share only. The drops of the chip's grid, bumps and
package add to it, and the total must stay within the 3%, which leaves the
chip 0.94% of the supply (6.6 mV) on the worse rail, VSS, at the design
case. These figures rest on the memories' estimated power, so they are
estimates.

5 Clocks
========

5.1 Clocks and their relation
-----------------------------

The block has four clock ports. Their relation is given in this table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 16 44

   * - Port
     - SDC name
     - Frequency
     - Modes
     - Relation
   * - ``clk``
     - core_clk
     - 1.0 GHz
     - func, mbist
     - reference of the block
   * - ``lite_clk``
     - lite_clk
     - 500 MHz
     - func, mbist
     - divided from ``clk`` by the chip, rising with every other ``clk``
       edge, synchronous with it and timed with it as one domain
   * - ``test_clk``
     - test_clk
     - 800 MHz
     - shift, capture
     - from the chip's test controller, held low in the functional modes
   * - ``jtag_tck``
     - tck
     - 50 MHz
     - all
     - asynchronous to every other clock

``clk`` and ``lite_clk`` must reach the block's ports with their rising
edges aligned. The block delays its lite tree to the core tree's mean at SS
(run 13: the lite registers arrive 9.7 ps after the core registers' mean at
SS and 2.6 ps before it at FF). Any offset between the two ports adds
directly to the skew of the paths between the core and the register
interface.

The block makes its four shift clocks from ``test_clk``. A four-state ring
on ``test_clk`` passes one test-clock pulse in four to each scan group, so
group g is clocked at 200 MHz on the test-clock pulses 4n + g, a quarter
period (1.25 ns) after group g - 1. In capture mode every group takes pulse
4n, also at 200 MHz. The ring is held in state 0 while ``test_mode`` is 0
and starts on the first ``test_clk`` pulse of test mode, which belongs to
group 0.

5.2 Insertion delay
-------------------

The latency of the block's registers from each clock port, which the chip's
clock trees must balance, is given in this table. It was measured on the
final layout of run 13 with the parasitics that the run 13 sign-off
extracted, one session for each corner and mode (``make clock-latency``,
``scripts/clock_latency.tcl``), and is not yet measured again on runs 22
and 23. The latency of a register is the arrival of the
active edge at its clock pin, midway between the early and the late arrival
of the 5% derates, less the edge's time at the port. The port is driven by a
BUFx4 cell, as in every mode's constraints. For a shift group the latency
counts from the ``test_clk`` edge that the group takes. The range gives the
earliest and latest register, and the spread between them in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 18 12 18

   * - Port
     - Registers
     - Count
     - Mean at SS (ps)
     - Range at SS (ps)
     - Mean at FF (ps)
     - Range at FF (ps)
   * - ``clk``
     - core registers
     - 10,810
     - 263.3
     - 252.6 to 281.5 (28.9)
     - 159.1
     - 151.5 to 171.2 (19.8)
   * - ``lite_clk``
     - lite registers
     - 1,013
     - 273.0
     - 270.7 to 274.6 (4.0)
     - 156.5
     - 154.6 to 158.6 (4.0)
   * - ``test_clk``
     - shift group 0
     - 2,982
     - 281.7
     - 274.8 to 291.5 (16.8)
     - 166.3
     - 159.1 to 172.1 (13.0)
   * - ``test_clk``
     - shift group 1
     - 2,849
     - 286.9
     - 282.1 to 294.4 (12.4)
     - 167.0
     - 161.3 to 173.4 (12.1)
   * - ``test_clk``
     - shift group 2
     - 2,815
     - 289.4
     - 282.8 to 303.9 (21.1)
     - 166.8
     - 160.0 to 178.2 (18.2)
   * - ``test_clk``
     - shift group 3
     - 3,177
     - 294.8
     - 287.9 to 305.1 (17.1)
     - 169.1
     - 161.5 to 179.6 (18.1)
   * - ``test_clk``
     - capture, every group
     - 11,823
     - 288.3
     - 274.8 to 305.1 (30.3)
     - 167.4
     - 159.1 to 179.6 (20.5)
   * - ``jtag_tck``
     - TAP
     - 72
     - 121.6
     - 120.0 to 129.9 (9.9)
     - 78.0
     - 76.6 to 81.8 (5.3)

The memory clock pins hang on the core tree behind their wrappers' clock
gates (specification, section 9). Their latency from ``clk`` is 255.8 ps on
average (243.3 to 267.8 ps) at SS and 157.7 ps (151.6 to 162.2 ps) at FF,
run 13. This figure rests on the pins' capacitance in the macros' typical
views, so it is an estimate.

Sign-off's own clock report of run 13 gives the same means for the core and
lite registers to within 0.3 ps (263.6 and 273.1 ps at SS, 159.1 and 156.6
ps at FF). The registers on each interface's port paths lie within 10.7 ps
of their clock's mean at SS and FF (run 13, ``make check-skew``).

The port budgets of section 7 count from the mean latency of each clock's
registers. The chip's tree must therefore reach ``clk`` and ``lite_clk``
early by the mean latency of this table, relative to the registers of the
chip that exchange data with the block, or the chip must time the interfaces
with the block's Liberty models, which carry these latencies. The spread is
the block's own and needs no balancing by the chip.

6 Resets
========

The block has one reset for each clock domain. ``rst_n`` and ``lite_rst_n``
are asynchronous at the pin, pass through two-flop synchronizers in their
own domains and then act synchronously, so their clocks must run while they
are low. The path from each pin to its synchronizer is bounded to 1 ns.
``jtag_trst_n`` resets the TAP asynchronously and acts with ``jtag_tck``
stopped. The resets are given in this table (specification, section 6.3).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 core clocks
     - the core, its pipeline, the memory BIST and the BIST status, and a
       pending commit. Records and results in flight are lost.
   * - ``lite_rst_n``
     - 4 lite clocks
     - the register interface, the shadow coefficient set, the commit
       request and the interrupt status and enables
   * - ``jtag_trst_n``
     - 1 ns, no clock needed
     - the TAP, to Test-Logic-Reset with IDCODE selected, and the BIST
       request

A domain counts as in reset from the third rising clock edge after its pin
falls until the third rising edge after the pin rises. The first transfer
can happen in the fourth clock after the pin rises, and every ready of that
domain is high in that clock unless another rule holds it low. No port
accepts a
transfer and no output is valid while its domain is in reset.

The resets are independent, and the block defines the effect of each one
alone, so they may be asserted and released in any order. Three rules apply
to their order with the other controls:

- ``jtag_trst_n`` must be low from power-up until the TAP is first used, so
  that the BIST request starts at 0.
- ``test_mode`` must be 0 while ``rst_n`` or ``lite_rst_n`` is to act,
  because test mode holds both synchronizer outputs inactive.
- After a memory BIST run the core must be reset with ``rst_n`` before
  traffic resumes, because the BIST overwrites the memories.

7 Interface timing
==================

7.1 Budgets
-----------

The slack figures of this section are those of run 13 and are not yet
renewed from runs 22 and 23. Each interface has a budget, the part of the clock
period that the chip uses outside the block, counted from the mean clock
arrival at the block's registers (section 5.2). It applies to inputs and
outputs alike, as the latest input arrival and as the output's required time
before the next edge. The earliest input arrival and the outputs' hold
requirement are 0 ns after the same mean arrival. In the shift and capture
modes every pin has a budget of 2 ns, against the clock of the scan group
that holds its registers in shift and against the capture clock in capture.
The budgets are set in the mode constraints (``constraints/``) and are given
with the measured worst slack of run 13 in this table. Setup is read at SS
and hold at the worse of SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 12 12 12 12

   * - Interface
     - Clock
     - Budget
     - Setup in (ps)
     - Setup out (ps)
     - Hold in (ps)
     - Hold out (ps)
   * - Pixels (``s_axis_pix_*``)
     - core_clk
     - 500 ps
     - 59.9
     - 137.8
     - 17.0
     - 86.1
   * - Records (``s_axis_rec_*``)
     - core_clk
     - 450 ps
     - 81.3
     - 230.8
     - 21.0
     - 73.9
   * - Results (``m_axis_res_*``)
     - core_clk
     - 400 ps
     - 155.5
     - 210.0
     - 37.2
     - 38.8
   * - AXI4-Lite and ``irq``
     - lite_clk
     - 800 ps
     - 267.4
     - 889.8
     - 13.8
     - 56.5
   * - TAP (``jtag_*``)
     - tck
     - 2 ns
     - 7,567.9
     - 7,560.0
     - 71.3
     - 10,123.3
   * - Scan (``scan_in``, ``scan_out``), shift mode
     - shift_clk0 to 3
     - 2 ns
     - 2,591.7
     - 2,525.8
     - 14.7
     - 38.5
   * - Resets (``rst_n``, ``lite_rst_n``)
     - none
     - 1 ns to the synchronizer
     - 916.8
     - -
     - not timed
     - -

The slacks were read by ``make margins`` (``scripts/margins.tcl``) on the
final layout of run 13 with its sign-off parasitics, in every mode at SS and
FF. The functional interfaces are read in the func mode, which the mbist
mode equals. In the shift and capture modes the functional pins keep at
least 1,983.7 ps of setup (AXI4-Lite inputs, shift, SS) and every pin at
least 13.3 ps of hold (scan inputs, capture, FF). None of these port paths
passes through a memory, so none rests on the memories' typical views. The
worst register-to-register path of the block has 38.2 ps of setup (func, SS,
where sign-off read 38.7 ps) and 11.9 ps of hold (func, FF, as sign-off
read).

7.2 Hold margin
---------------

Every hold figure of the block includes 10 ps of clock uncertainty. The
layout flow repairs hold 15 ps past that. On run 13 the flow read 12.0 ps
at FF after routing, and sign-off read 11.9 ps in the func and mbist modes
at FF on every path but those of ``scan_en``, which that layout had left
unrepaired because it was released before ``scan_en`` was timed in capture
mode (section 8.1).

In release 2.0 the flow repairs ``scan_en`` for hold like every other path.
In release 1.4's 1.0 GHz layout it had kept 5.77 ps at FF (release 1.4.1
run), which left the chip no allowance for skew on it. A scratch timing of
its paths alone on the flow's placement parasitics gave +35.9 ps of hold at
FF in run 20 and +50.2 ps in run 21. On the routed layouts with sign-off's
extraction, ``make margins`` read 27.8 ps (run 20) and 32.8 ps (run 21) at
FF in capture mode (release 2.0 run).

A top that times the block flat reads its hold 4 to 6 ps worse than the
block's own sign-off. This is the allowance from which the flow's 15 ps
margin was set, not a measurement, since the block has not been timed flat
inside a chip here. The chip must keep the block's 10 ps hold uncertainty
on ``clk``, ``lite_clk`` and ``test_clk``, time the block with it, and keep
every input, ``scan_en`` included, arriving no earlier than the block's mean
clock arrival. On those terms the worst internal hold path of run 13 keeps
at least 5.9 ps in a flat top, and the smallest hold slack at a port of run
13, 13.8 ps at the AXI4-Lite inputs at FF (13.3 ps at the scan inputs in
capture mode), is what the chip may spend on clock skew at the boundary,
less the same 6 ps. The corresponding figures of runs 22 and 23 are not
yet measured, but for ``scan_en`` (section 7.2).

8 Test access
=============

8.1 Scan
--------

Every flip-flop is scanned except the TAP, the shift ring and its gates, and
the first stage of each synchronizer. The scan flip-flops form 16 chains in
four groups of four. ``scan_in[4g+k]`` and ``scan_out[4g+k]`` are chain k of
group g, and group g shifts on shift clock g (section 5.1). The chains of
run 13 are given in this table, from the scan flush of the final layout
(``make check-scan``). Runs 22 and 23 are stitched in their own layouts,
and their chains are not yet given here. An inverting chain
returns at ``scan_out`` the complement of what it was loaded with.

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 16 36

   * - Group
     - Chains
     - Flip-flops per chain
     - Inverting chains
     - Units
   * - 0
     - 0 to 3
     - 745, 746, 745, 746
     - 0, 2
     - pixel writer, row buffer, gather, record input
   * - 1
     - 4 to 7
     - 712, 712, 712, 713
     - 7
     - record queue, registration, issue, core status
   * - 2
     - 8 to 11
     - 702, 703, 703, 703
     - 9, 10, 11
     - crosstalk, phasing, result output, memory BIST
   * - 3
     - 12 to 15
     - 793, 794, 794, 794
     - 12
     - base call, register interface, reset synchronizers

The order of the flip-flops in each chain is given by the scan chain order
file of the hand-off views (``make views``), traced from the final layout.
The chip's test patterns must be made from that file. Each chain's
``scan_out`` comes straight from its last flip-flop.

A scan test runs as follows:

1. ``test_mode`` is set to 1 with ``test_clk`` low. It stays static for the
   whole test and selects every group's test clock.
2. ``scan_en`` is set to 1 and ``test_clk`` runs at 800 MHz. A chain of L
   flip-flops is loaded in 4 L test-clock pulses, since each group takes one
   pulse in four.
3. ``test_clk`` stops low, ``scan_en`` is set to 0, and ``test_clk`` runs
   again. Capture takes the pulses in which the ring is in state 0, one in
   four, and each clocks every group. The ring keeps counting across the
   change of ``scan_en``, so the tester counts pulses from the start of
   test mode.
4. ``scan_en`` is set to 1 again, with ``test_clk`` stopped, to unload.

The tester changes ``scan_en`` only while ``test_clk`` is stopped low, and
restarts ``test_clk`` no sooner than four test-clock periods (5 ns) after
the last pulse and 3 ns after the change. Shift mode holds ``scan_en`` at 1.
Capture mode times it against a budget of 2 ns from the capture pulse, like
the mode's other pins, at the scan enable of every scan flip-flop and at the
test enable of every lane and row-buffer clock gate, at SS and FF.

Four gates of the clock unit form the enables of the test clock gates of
groups 1 to 3 from ``scan_en``, and ``test_clk`` clocks those gates directly.
A change of ``scan_en`` while ``test_clk`` runs can add or drop a group's
shift pulse, so these four paths hold only under the rule above. Capture
mode gives exactly those paths a multicycle to the next capture pulse (four
test-clock periods for setup, three for hold), and the testbench asserts the
rule in its test-mode runs.

``scan_en`` reaches every scan enable and test enable through a tree of
buffers and inverters that the flow's repair builds, and since release 2.0
the flow repairs its hold as well (section 7.2). In run 13 the tree had 804
buffers and inverters, up to 25 deep, for 11,863 loads, and its hold was
not repaired. Its arrival from the port and its slack in capture mode on
run 13, with the run 13 parasitics, are given in this table (``make
clock-latency``, release 1.0.1 run). They will be renewed from the release
2.0 run.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 16 46

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Slack (ps)
     - Worst endpoint
   * - SS
     - 104.8
     - 1,561.0
     - setup 1,198.7, hold 25.9
     - setup ``u_recq.u_slice2.u_rgate.u_icg/SE``, hold
       ``u_call.scaled_quality_entry[8][4]/SE``
   * - FF
     - 52.2
     - 755.1
     - setup 2,071.2, hold 5.2
     - as at SS

The four gates of the clock unit (one NOR2 shared by the three enables and
one AO21 for each) are the only loads of ``scan_en`` other than scan
enables. In run 13 (release 1.0.1 run) the paths through them into the test
clock gates had 1,474.4 ps of setup and 991.3 ps of hold slack at SS, and
2,188.3 and 509.6 ps at FF. Without the multicycle their setup would miss by
2,275.6 ps at SS and 1,561.7 ps at FF.
``test_mode`` is static and has no timing of its own.

In run 13, loading the longest chain (794 flip-flops) takes 3,176 test-clock
pulses, 3.97 us at 800 MHz. Shift of random data draws 27.61 mW at the
typical corner (run 13, section 4.2).

8.2 Memory BIST
---------------

The memory BIST runs March C- on all eleven memories in parallel on the core
clock, and is started and read through the TAP. The TAP follows IEEE 1149.1
with a 4-bit instruction register, which captures 0001. Every code that is
not listed selects BYPASS. The instructions are given in this table
(interface, section 5).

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
     - bit 0 BIST request. A change from 0 to 1 starts one run.
   * - 1001
     - BIST_STATUS
     - 13
     - bit 0 done, bit 1 fail, bits 12:2 fail of each memory
   * - 1111
     - BYPASS
     - 1
     - captures 0

A run needs ``clk`` running (the mbist mode is signed off at 1.0 GHz),
``rst_n`` released and ``test_mode`` at 0.
It is made as follows:

1. Reset the TAP (``jtag_trst_n``, or five ``jtag_tck`` cycles with
   ``jtag_tms`` high).
2. Load BIST_CTRL and shift in 1. The request takes effect in Update-DR.
   To start a second run, shift in 0 and then 1.
3. Load BIST_STATUS and read it until bit 0 (done) is 1. The bits are
   captured in Capture-DR and are valid while done is 1.
4. Reset the core with ``rst_n`` before traffic resumes.

While the BIST runs, both input streams' ``tready`` are low and the
memories' contents are lost. The done and fail bits stay set until the next
run starts or the core is reset. Either clears done at once and the fail
bits one core clock later, so bits 12:1 are meaningful only while done is
1. The results are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - BIST_STATUS
     - Meaning
   * - 0x0001
     - done, every memory passed
   * - 0x0003 with one or more bits 12:2
     - done, the memories whose bits are set failed: bank (r, p) of the row
       buffer at bit 2 + 2r + p, record queue slice k at bit 10 + k
       (bank (2, 1) alone gives 0x0083, slice 1 alone 0x0803)
   * - 0x0000
     - not done, or no run since the last core reset

The final netlist of run 13 was simulated with this sequence
(``make check-netlist-bist``, ``scripts/netlist_bist_tb.sv``) without a
fault and with a stuck bit planted in each memory in turn. All twelve runs
passed (run 13). The run without a fault read 0x0001, and each planted
fault was reported by its own memory's bit alone (0x0007 to 0x1003). The
memories were accessed for 2,815 core clocks, and done was seen at the TAP
3,395 core clocks after the request, with ``jtag_tck`` at 20 ns. The
simulation has no timing, so it shows the function alone. The release 2.1
run repeats it on the final netlists of runs 22 and 23. Setup and hold in
the mbist mode are signed off with the functional mode's constraints
(section 7).

9 Hand-off views
================

The files that the chip takes are made by ``make views`` from the final
database, and their checks by ``make check-views``.

9.1 Hand-off
------------

Pontoon-CIE is handed to the chip as a hard macro of 231.768 x 154.440 um.
``make views`` writes the views of the 1.0 GHz grade from its final
database into ``build/flow/views``, and ``make g1100-views`` those of the
1.1 GHz grade into ``build/g1100/views``. ``make signoff`` writes each
grade's views in that grade's sign-off run. The four timing models of each grade are also
kept in ``views/`` and ``views/pontoon_cie_1100/``, where the sign-off
command holds them to the built ones, and ``make views-update`` renews them
after a layout change. Those committed now are written from runs 20 and 21.
The abstract ``views/pontoon_cie.lef`` is release 1.4's and is not written
again. Sign-off holds the abstract built from each grade's layout to it
byte for byte.

The views are given in this table. NAME stands for ``pontoon_cie``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``NAME.gds``
     - final layout as the flow merged it, the row buffer memories' layouts
       included (the record queue memory has no layout in the kit)
   * - ``NAME.lef``
     - abstract: outline, pins, obstructions, supply pins (section 9.2)
   * - ``NAME_MODE_CORNER.lib``
     - timing model of func or shift mode at SS or FF (section 9.3)
   * - ``NAME_MODE.sdc``
     - constraints of func, shift, capture and mbist mode (section 9.4)
   * - ``NAME.v``, ``NAME_physical.v``
     - final netlist without and with fill, tap and decap cells
   * - ``NAME_SS.spef``, ``NAME_FF.spef``
     - parasitics of each corner
   * - ``NAME_scan_chains.txt``
     - scan chain order (section 9.5)
   * - ``sources.txt``
     - the database and the parasitics that the views were made from

The parasitics, and the timing models made with them, are the sign-off
run's own extraction once a sign-off run has left one, and the flow's
extraction before. ``sources.txt`` names the files used. The kit has one set
of extraction rules, so the SS and FF files hold the same extraction.

9.2 Abstract
------------

The signal pins lie on the outline's edges as given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Edge
     - Layer
     - Pins
     - Interfaces
   * - West
     - M4
     - 132
     - pixels
   * - South
     - M5
     - 390
     - records, results
   * - North
     - M5
     - 151
     - clocks, resets, AXI4-Lite, test and TAP

M1 to M8 are obstructed over the whole outline, less the keep-out on M1
to M5 (x from 144.828 to 202.824 um, y from 51.300 to 103.140 um), which is
left to the chip's process monitor and thermal diode. The block's own M6
and M7 signals and its M8 grid cross the keep-out, so the abstract blocks
those layers there too, and a connection to the monitor must be agreed
with the block. VDD and VSS are pins on M9, each strap of the block's M9
grid as it lies (1.92 um wide, a pair every 6.25 um). Every bump feed point
of the sign-off configuration lies on a pin of its own net.

9.3 Timing models
-----------------

The figures of this section are those of the models of run 12 (clock tree
delay) and run 13 (differences from flat timing), and are not yet renewed
from the models of runs 22 and 23. Each model is written
in a session with one corner loaded, from the mode's constraints without the
port driver and load, so that no driver's delay is counted into the arcs.
The arcs are related to the clock ports, which are given in this table with
the clock tree delay that each model of run 12 stated (earliest and latest
register, rising input, ps).

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - Mode
     - Clock port
     - SS
     - FF
   * - func
     - ``clk``
     - 235.5 to 277.8
     - 145.5 to 169.4
   * - func
     - ``lite_clk``
     - 261.0 to 283.5
     - 153.7 to 169.1
   * - func, shift
     - ``jtag_tck``
     - 113.2 to 129.5
     - 75.4 to 85.2
   * - shift
     - ``test_clk``
     - 266.6 to 327.3
     - 159.0 to 197.5

The top must time the models as follows.

* Clocks are propagated, since the models keep their clock tree delay
  apart from their arcs and a timer adds it to a propagated clock only.
* The top applies the 5% derates of the specification to the block as to
  its own cells. The models' setup and hold checks already count the
  derates, and their delays and clock tree delay do not.
* In shift mode every arc is related to ``test_clk``, although each scan
  group takes one test clock pulse in four. The models thus check each
  port against one 1.25 ns test clock period, which is tighter than the
  5 ns of a group.
* ``rst_n`` and ``lite_rst_n`` have clocked arcs to their synchronizers in
  the models. The block bounds them at 1 ns without clock latency and no
  hold, as the mode constraints state, and the top applies that bound.
* The functional model has clocked arcs and hold checks on ``scan_out``,
  because the model leaves out exceptions to ports. The block bounds
  ``scan_out`` at 1 ns in func mode and times it against the group clocks
  in the test modes alone, so the top applies that bound and may waive
  these checks in func mode. The last flip-flop of chain 12 is on the lite
  clock, whose 2 ns period the model's arc on ``scan_out[12]`` uses.

``make check-views`` times each model in a top of its own and compares
every port's setup and hold slack with flat timing of the final layout at
the same corner and mode, all ports timed from their clock ports with no
uncertainty and 10 fF on each output. The models may differ by 5 ps, half
the hold uncertainty of every clock, so that a model error can take at
most half of the margin that the top keeps for hold. The largest
differences of the run 13 layout are given in this table. The bounded
ports (the resets, and ``scan_out`` in func mode) are listed by the check
and not judged.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Model
     - Ports
     - Largest difference (ps)
   * - func, SS
     - 651
     - -0.55 (``m_axis_res_tdata[129]``)
   * - func, FF
     - 651
     - -0.54 (``m_axis_res_tlast``)
   * - shift, SS
     - 667
     - -0.83 (``s_axil_rdata[11]``)
   * - shift, FF
     - 667
     - -0.53 (``m_axis_res_tlast``)

No port arc of the models passes a memory, so the memories' typical-only
timing views do not enter them.

9.4 Mode constraints
--------------------

``NAME_MODE.sdc`` holds the constraints of each mode as the timer holds
them on the final layout at SS: clocks, uncertainty, derates, the mode pins
held by case analysis, exceptions and port budgets. The budgets count from
the clock arrival at one register of the block (``-reference_pin``), chosen
nearest the mean of its clock, so they name the block's own instances; at
the top they are prefixed with the block's instance name. The port driver
and load are the top's own and are left out.

9.5 Scan chains
---------------

The scan chain order is traced in the final netlist and must equal the
order that stitching recorded, or ``make views`` fails. The file lists the
16 chains with their group, pins, length and inversion from ``scan_in`` to
``scan_out``, then the flip-flops of each chain in shift order. Its columns
are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - position
     - place in the chain, 1 next to ``scan_in``
   * - load
     - 1 where the flip-flop holds the inverse of the bit shifted in at
       ``scan_in``
   * - unload
     - 1 where ``scan_out`` shows the inverse of the flip-flop's state
   * - flip-flop
     - instance name in the final netlist

9.6 Reports
-----------

``make views`` also gathers the hand-off reports into the ``reports``
folder of the grade's views (``build/flow/views/reports``,
``build/g1100/views/reports``) from the sign-off run and the project's own
checks. Interface slack and port register latency, and shift power by
group, are not among them, so each is computed in a session of its own on
the sign-off run's parasitics, one corner in each. A report that cannot be
made fails the target. The reports are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``timing/summary.txt``
     - worst slack of every check in func, mbist, shift and capture at SS
       and FF, the worst paths, and port register skew (sign-off)
   * - ``timing/MODE_CORNER_setup.rpt``, ``_hold.rpt``
     - worst paths of each mode and corner (sign-off)
   * - ``timing/MODE_CORNER_ports.txt``
     - slack of each interface's ports and clock latency at its port
       registers
   * - ``ir/summary.txt``, ``ir/NET_CASE.png``
     - static drop of each rail at the workload and in shift, each also at
       1.25 times the larger power, with drop maps and the worst instances
   * - ``power/summary.txt``, ``power/shift.txt``
     - power of the workload (sign-off) and of shift, by group

The interface reports are timed by the layout tool, which counts a
budget's reference register at its early arrival in setup checks, where
sign-off counts the late one. Their port setup slack can therefore lie
below sign-off's by that register's spread: on run 13 the output
``s_axis_pix_tready`` had 137.8 ps in func mode at SS against sign-off's
176.4 ps.

The static drop of the run 13 layout is given in this table, in percent of
the 0.70 V supply at the typical corner. It will be renewed from the release
2.0 run. Drop is linear in power, so each case is also scaled to 1.25 times
the larger power, the workload's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case
     - Power (mW)
     - VDD
     - VSS
     - Limit
   * - Workload
     - 52.98
     - 1.346
     - 1.648
     - 2.4
   * - Shift of random data
     - 27.61
     - 0.588
     - 0.844
     -
   * - Workload at 1.25 times
     - 66.23
     - 1.682
     - 2.061
     - 3.0
   * - Shift at the same power
     - 66.23
     - 1.410
     - 2.024
     - 3.0

The shift figures come from the own check's extraction. On the sign-off
run's typical parasitics, shift draws 29.23 mW against that check's 27.61
mW, the cells' switching power making the difference. Memory power in both
cases is the specification's estimate for active memories, so every drop
figure is an estimate.

10 Estimates and open items
===========================

The figures of these notes that rest on the memories' typical-only timing
views or on their estimated power are estimates. They are: the slack of
every path that touches a memory, the latency of the memory clock pins, all
power figures and the static drop. Figures taken from the abstract or the
Liberty models of the hand-off views, rather than from the layout, are
estimates too. None of the figures above is taken from them.

The following were not measured, or are not settled:

- The timing of the block flat inside a chip, and with it the 4 to 6 ps by
  which such a top reads the block's hold worse (section 7.2).
- The split of the supply current among the bumps (section 4.2).
- A path from the chip to the process monitor and thermal diode in the
  keep-out (section 2.2).
- The figures of runs 22 and 23 that release 2.1's run gave (its run
  record) are not yet carried into these notes. The figures that name an
  earlier run stand in for them until then.

11 Speed grades
===============

The block is delivered in two speed grades, ``pontoon_cie`` at 1.0 GHz and
``pontoon_cie_1100`` at 1.1 GHz, which release 1.2 added. In release 2.1
both are laid out from the same RTL, each for its own core period
(specification, section 13), run 22 at 1,000 ps and run 23 at 909 ps, and
each carries its own spare cells (section 12). The chip places either grade
from the same abstract and instantiates the same cell, ``pontoon_cie``, so
the grade is chosen by the views that the chip reads. Both grades return the
same ID (0x0C1E0200) and IDCODE (0x20C1E001), so the grade cannot be read in
the registers or at the TAP.

11.1 What differs
-----------------

The items in which the grades differ at the top are given in this table. The
figures of the other sections are those of the 1.0 GHz grade. The power,
drop and SLVT figures are those of runs 13 and 15 and are not yet renewed
from runs 22 and 23.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``pontoon_cie``, 1.0 GHz
     - ``pontoon_cie_1100``, 1.1 GHz
   * - ``core_clk``
     - 1,000 ps
     - 909 ps
   * - ``lite_clk``, divided by two by the chip
     - 2,000 ps
     - 1,818 ps
   * - Memory BIST, on ``core_clk``
     - 1.0 GHz
     - 1.1 GHz
   * - Crossing bounds (the TAP crossings, the reset pins to their
       synchronizers, ``scan_out`` in func mode)
     - 1,000 ps
     - 909 ps
   * - BIST status bits to their ``tck`` synchronizer, func and mbist
     - 500 ps
     - 454.5 ps
   * - Timing models
     - ``views/pontoon_cie_MODE_CORNER.lib``
     - ``views/pontoon_cie_1100/pontoon_cie_MODE_CORNER.lib``
   * - Layout, netlists, parasitics, mode constraints and scan chain order
     - ``build/flow/views``
     - ``build/g1100/views``
   * - Workload power and the design case, TT
     - 52.98 and 66.23 mW (run 13)
     - 58.73 and 73.41 mW (run 15)
   * - Static drop at the design case
     - VDD 1.68%, VSS 2.06% (run 13)
     - VDD 1.73%, VSS 2.26% (run 15)
   * - SLVT share of cells
     - 3.7% (run 13)
     - 5.6% (run 15)

The files of the 1.1 GHz grade's hand-off views carry the same names as
those of section 9.1, and its Liberty models hold the same library and cell
names, so the chip reads the models of one grade at a time. The GDS, the
netlists and the parasitics are those of the grade's own layout.

Before its layout, the 1.1 GHz grade was estimated from run 13 at about
58.3 mW on the workload and 72.9 mW at the design case, with a drop of
about 1.85% (VDD) and 2.27% (VSS) (specification, section 13.5). The design
case then draws about 104 mA at 0.70 V, 13.0 mA for each VDD bump and
14.9 mA for each VSS bump on average, and leaves the chip about 0.73% of the
supply (5.1 mV) on VSS. These are estimates, and the figures of the table
above replace them.

11.2 What does not differ
-------------------------

The following are the same in both grades, and the sections named hold for
both:

- the abstract ``views/pontoon_cie.lef`` (section 9.2), which sign-off holds
  equal to the abstract written from each grade's layout
- the outline, the keep-out and the layers (section 2)
- the pins, their places and their order (section 3)
- the bumps and feed points (section 4.1)
- the port budgets in ns (section 7.1)
- the scan ports, the test clocks, the four groups of four chains and the
  scan test procedure (section 8.1)
- the TAP, its instructions and the BIST procedure (section 8.2)
- the resets and their minimum lengths in clocks (section 6)

The scan chains of the 1.1 GHz grade are stitched in its own layout, so the
order of their flip-flops differs from the 1.0 GHz grade's. The chip's test
patterns for each grade must be made from that grade's scan chain order
file.

11.3 Constraints
----------------

The top reads the same constraints in ``constraints/`` for both grades, one
file a mode (``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``).
Each takes the core period in ps from the environment variable
``CORE_PERIOD_PS`` and derives the lite period and every crossing bound from
it. The top sets it to 1000 for the 1.0 GHz grade or 909 for the 1.1 GHz
grade before it reads them (for example ``set ::env(CORE_PERIOD_PS) 909``
in a Tcl timer). Without it they stop with an error, so that neither grade
is timed at the other's clock. They read their shared files by paths from
the block's checkout, so they are read from its top folder, and they source
the sign-off command's procedures (``/opt/signoff/sdc.tcl``) that count the
port budgets from the mean clock arrival, so they run only where that
command is installed. Elsewhere the mode constraints of the views serve.

The mode constraints of the hand-off views are written for each grade from
its own layout, with the periods and bounds as numbers (section 9.4). Their
budgets refer to registers of that grade's netlist, so each fits its own
grade alone. The files for each grade are given in this table, where MODE
is ``func``, ``shift``, ``capture`` or ``mbist``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Grade
     - ``CORE_PERIOD_PS``
     - Constraints
     - Mode constraints of the views
   * - 1.0 GHz
     - 1000
     - ``constraints/MODE.sdc``
     - ``build/flow/views/pontoon_cie_MODE.sdc``
   * - 1.1 GHz
     - 909
     - ``constraints/MODE.sdc``
     - ``build/g1100/views/pontoon_cie_MODE.sdc``

11.4 Timing of the 1.1 GHz grade
--------------------------------

The figures of this section are those of run 15, the 1.1 GHz layout of
release 1.2, and are not yet renewed from run 23. Scaled
from run 13's margins, the 1.1 GHz grade was expected to miss setup by about
53 ps on register paths, 31 ps at the pixel inputs and 10 ps at the record
inputs, and to meet on every other interface (specification, section 13.3).
The layout of run 15 meets every class. Its margins by class in func mode at
SS, from the sign-off run's parasitics (``make g1100-margins``), are given
in this table, in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Class
     - Setup
     - Worst endpoint
   * - Register paths
     - +33.7
     - ``u_issue.k2_low[0][18]``
   * - Pixel inputs
     - +15.8
     - ``u_pix.beat_data[81]``
   * - Record inputs
     - +15.1
     - ``u_recin.record_intensity[102]``
   * - Result inputs
     - +107.9
     - ``u_out.u_skid_gate.u_icg/ENA``
   * - Result outputs
     - +162.0
     - ``m_axis_res_tdata[81]``
   * - AXI4-Lite inputs
     - +212.9
     - ``u_regs.s_axil_rdata[2]``
   * - AXI4-Lite outputs
     - +662.7
     - ``s_axil_rdata[11]``
   * - ``irq``
     - +741.4
     - ``irq``

Sign-off reads +15.2 ps as the worst setup at SS and +8.7 ps as the worst
hold at FF (``u_rowbuf.nb_top_odd[40]`` to
``u_gather.operand_digits[0][3][18]``). ``scan_en`` had +15.3 ps of hold at
FF in capture mode on run 15 (release 1.2 run), and its figure on run 21 is
given in section 7.2. The chip keeps the rules of section 7.2 on hold for
both grades.

The latency from each clock port to the grade's registers, measured as in
section 5.2 (``make g1100-clock-latency``, on run 15 with its sign-off
parasitics), is given in this table, in ps. The chip's clock trees must
balance it as in section 5.2.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock and registers
     - SS, mean (range)
     - FF, mean (range)
   * - ``clk``, core registers
     - 277.7 (264.8 to 290.3)
     - 165.6 (156.9 to 174.7)
   * - ``lite_clk``
     - 289.9 (287.9 to 291.1)
     - 166.5 (164.6 to 168.2)
   * - ``jtag_tck``
     - 141.0 (140.5 to 141.9)
     - 84.0 (83.2 to 87.3)
   * - ``test_clk``, shift groups 0 to 3
     - 298.4 to 306.2 (287.5 to 320.5)
     - 169.0 to 176.0 (164.0 to 185.7)

On run 15 the skew of the core and lite registers with the 14 memory clock
pins is 26.3 ps at SS and 17.7 ps at FF, each shift group's is at most
23.0 ps, and the port registers lie within 9.2 ps of their clock's mean
(``make g1100-check-skew``). The timing models of run 15 had their port arcs
within 0.71 ps of flat timing of that layout.

12 Spare cells
==============

Both layouts of release 2.1 carry spare cells for metal-only fixes
(specification, section 14). The flow inserts them in each grade's own
layout after global placement and the placement's repair, and before
detailed placement, so detailed placement, the clock trees, routing and
fill work on a layout that already holds them. Run 22 (1.0 GHz) and run 23
(1.1 GHz) each hold 62 clusters of 1,302 cells. The spares add no logic, no clock sink and no scan flip-flop.
Release 1.3 had added spares to the earlier layouts of both grades as a
placement ECO (runs 16 and 17), and the figures of this section that name
those runs come from that ECO.

12.1 Spare map
--------------

The clusters stand on the grid points of the specification, section 14.2,
of which both runs keep 54, and on points added along the zones that the
grid skips, where a register lies beyond the grid's reach. The added points
are chosen from each layout's own register places after global placement,
so they can differ between the grades and from release 1.3's map. Run 20
has 7 added points and run 21 has 8. The point of a cluster lies at
x = 1.08 + 10.4367 CC and y = 1.08 + 9.5175 RR, in um, where CC and RR are
the column and line indices of the cluster's name (section 12.3).

The clusters of each layout are listed with their points, on the grid or
along a zone, in the flow's placement report ``3_spares.rpt`` of the grade.
``make spare-pictures`` (``make g1100-spare-pictures`` for the 1.1 GHz
grade) draws the map of each final layout, the whole die with cells only
and the spares highlighted, into ``build/flow/spares/spare_map.png`` and
``build/g1100/spares/spare_map.png``.

Every register lies within 18.05 um in run 20 and 19.13 um in run 21 of the
centre of a complete cluster, against the bound of 20 um (specification,
section 14.3). The floorplan check's spare rules hold the bound on each
final layout (``make check-spares``).

12.2 Mix
--------

Every cluster holds the same 21 cells (specification, section 14.1). The
cells of one cluster by type, with their areas from the cell library's LEF
sizes, are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Master
     - Per cluster
     - Area each (um2)
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 0.04374
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - 0.07290
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 0.08748
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 0.08748
   * - ``XOR2x1_ASAP7_75t_L``
     - 2
     - 0.17496
   * - ``XNOR2x1_ASAP7_75t_L``
     - 2
     - 0.17496
   * - ``NAND3x1_ASAP7_75t_L``
     - 1
     - 0.16038
   * - ``NOR3x1_ASAP7_75t_L``
     - 1
     - 0.16038
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 0.14580
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 0.14580
   * - ``MAJx2_ASAP7_75t_L``
     - 1
     - 0.13122
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 0.36450
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 0.04374
   * - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 0.04374
   * - Total
     - 21
     - 2.843 per cluster

12.3 Naming
-----------

Every spare cell and tie net is named after its cluster, and the cluster
after its point on a lattice at half the grid pitch (specification, section
14.4). ``spare_c07_r07_xor2_2`` is the second XOR2 of the cluster at column
7 and line 7, and ``spare_c07_r07_tie_lo`` and ``spare_c07_r07_tie_hi`` are
that cluster's tie nets, driven by ``spare_c07_r07_tielo`` and
``spare_c07_r07_tiehi``. The names are the same in the DEF, the database and
both netlists of the views. A cluster's spares can thus be listed by name,
for example ``get_cells spare_c07_r07_*`` in a timer.

12.4 Capacity for the tie fix
-----------------------------

The cluster counts of this section are those of runs 16 and 17 and are not
yet renewed from runs 22 and 23. The sizing case of the mix is a fix of the
size and place of release 1.1's tie fix, a 16-bit equality of
``u_call.rank_largest`` and ``u_call.rank_second`` reduced into the input of
``u_call.scaled_no_call``. Release 1.1 made it with 16 XNOR2, 5 AND4 and one
OR2 in new cells. The spares have no AND4, so from spares the equality takes
16 XOR-class cells, the reduction 8 gates of two and three inputs, and the
join into the register's input 3 more. One way to map it is given in this
table.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Step
     - Spares
     - Function
   * - Compare
     - 8 XOR2, 8 XNOR2
     - one a bit, the XOR2 giving 1 where a bit of 0 to 7 differs and the
       XNOR2 giving 1 where a bit of 8 to 15 is equal
   * - First reduction
     - 2 NOR3, 1 NOR2
     - 1 where bits 0 to 7 are equal, in groups of 3, 3 and 2
   * -
     - 2 NAND3, 1 NAND2
     - 0 where bits 8 to 15 are equal, in groups of 3, 3 and 2
   * - Second reduction
     - 1 NAND3
     - 0 where bits 0 to 7 are all equal
   * -
     - 1 NOR3
     - 1 where bits 8 to 15 are all equal
   * - Join
     - 2 INV, 1 OAI22
     - A1 from the NAND3, A2 from the NOR3 through an inverter, B1 and B2
       from the register's present input through an inverter, Y to the
       register's D, so that D is the present input or the equality

Both registers of a bit drive the complement in release 1.1's layout, and
an XOR of two complements is that of the values. Where the two registers
of a bit drive opposite values, that bit's XOR2 and XNOR2 trade places. The
fix takes 27 spares, all of which four clusters hold, and the XOR-class
cells decide that number.

The clusters near the 33 registers (16 of ``rank_largest``, 16 of
``rank_second`` and ``scaled_no_call``) are counted in this table. A
cluster counts where its centre lies within 30 um of the box around the
registers' cells. The other gates are the 13 inverters, buffers, NAND,
NOR, AOI22, OAI22 and majority cells of each cluster, flip-flops left out.

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 10 10 14

   * - Grade
     - Box of the registers (um)
     - Clusters within 30 um
     - XOR2 and XNOR2
     - Other gates
     - Four nearest within
   * - 1.0 GHz (run 16)
     - (204.17, 64.53) to (216.22, 90.99)
     - 7: c20_r07, c21_r07, c21_r09, c20_r11, c21_r11, c20_r05, c21_r05
     - 28
     - 91
     - 15.1 um
   * - 1.1 GHz (run 17)
     - (207.79, 78.03) to (215.78, 113.13)
     - 9: c20_r11, c21_r09, c21_r11, c20_r07, c21_r07, c21_r13, c19_r13,
       c17_r12, c21_r05
     - 36
     - 117
     - 9.9 um

In runs 16 and 17 the registers stand just east of the keep-out, where the
added points of column 20 serve them. In each grade the four nearest
clusters hold the 16 XOR-class cells and every other spare of the fix, so
the spares cover the tie fix in both grades. The 1.0 GHz grade keeps 12 and
the 1.1 GHz grade 20 more XOR-class cells within 30 um for a further change
there. No such fix has been laid out or timed. Since release 2.0 the tie
no-call is ordinary logic, and the case stands for a fix of its size in the
base call.

12.5 Effect on the layout
-------------------------

The spares draw no dynamic power, since every input is tied and no clock
reaches the flip-flops. They add no timing path. Every spare input is on a
tie net, every output is open, and no net of the design gains a pin, so the
spares do not enter the abstract or the timing models. Their share of the
placed cells is 1.6% in run 20 and 1.7% in run 21 (specification, section
14.3).

The leakage of the spares was estimated for the 61 clusters of runs 16 and
17, as many as run 20 holds, from the LVT Liberty views at TT (0.70 V,
25 C), with each spare's leakage taken in its tied input state. It is
1.50 uW with every flip-flop holding 0 and 1.54 uW with every flip-flop
holding 1, about 0.1% of the 1.46 mW of leakage in run 13's workload power.
At SS (0.63 V, 100 C) the views' state averages give 16.8 uW. These figures
are estimates, as the views' leakage tables are.

13 Metal-only fixes
===================

A later logic fix to a layout of release 2.1 can be made in the metal and
via masks alone, from the spares of section 12 (specification, section 15).
It starts from the grade's final layout as make rebuilds it. No cell is
placed, moved, sized or removed, fill included, so the base layers, the
abstract ``views/pontoon_cie.lef``, the pins and the outline stay as they
are. A fix raises the metal revision in the ID register and leaves the base
revision, and with it IDCODE, as it is (Pontoon-CIE interface, sections 4.1
and 5). No metal fix has been made on runs 20 and 21.

13.1 Method
-----------

A fix is made as follows:

1. The RTL change stands as a patch to a copy of the RTL, the memory models
   and the testbench. The patched copy is synthesized by the grade's script
   and settings, following the record (``choices.txt``) of the synthesis
   that the layout was built from, and this synthesis is the fix's
   reference.
2. The new logic is mapped by hand to the spare kinds of section 12.2. The
   spares are taken from the complete clusters nearest the changed logic,
   by name from the layout's spare report (section 12.1), and every
   combinational spare keeps its dont_touch.
3. Each used input is taken off its tie net and joined to the fix's net,
   each used output is joined to its loads, and each pin that the fix
   replaces is taken off its old net. Inputs that the fix does not use stay
   tied.
4. The wires of every changed net are removed, and the nets are routed
   again on M1 to M7. Every other net with a wire near the changed pins is
   held as special wiring while the router runs, so that its wires do not
   move.
5. The fixed layout is signed off under a configuration of its own, with
   the grade's limits and a frozen table against the start. The table
   keeps the ports, pins, pin order, outline, placement and base layers
   (the same cells in the same places, fill included), and the clock tree
   with the used spare flip-flops as its named exception. The equivalence
   check compares the fixed layout with the fix's reference.

Timing is met by the choice of spares and drive, not by repair. Every path
through a used spare must meet setup at SS and hold at SS and FF in every
mode, with hold at FF at least the worst register hold at FF of the start
(specification, section 15.5).

A spare flip-flop that a fix uses has its clock pin taken off the tie and
joined to a leaf net of its clock, and its D to the fix's logic. It has
only the output QN, so the fix's logic takes its state inverted. If it must
be scanned, its chain is chosen from the layout's order file so that its
scan group stays balanced within one flip-flop. The chain is cut between two
neighbouring registers that share the leaf net, and the flip-flop is joined
there with short wires (SI from the first register's scan output, SE from
its scan enable net, and QN to the SI of the second). It is never joined at
a chain's end, because the chains end at ``scan_out`` on the north edge, too
far for x1 and x2 cells. From the new flip-flop on, the chain shifts
inverted, so the load and unload columns of the chain's later flip-flops and
the chain's inversion change. The order file of the fixed layout records
them (section 9.5), and the chip makes the test patterns of the changed
chains again from it. The scan flush (``make check-scan``) then runs on the
fixed layout.

13.2 Targets
------------

A fix names its RTL, model and testbench patches in ``METAL_PATCHES`` and
the script that writes its gate plan in ``METAL_PLAN_SCRIPT``. The targets
of ``eco/metal.mk`` that make and check it are given in this table. Each
serves the 1.1 GHz grade with ``g1100-`` before its name.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Step
   * - ``metal-rtl``
     - applies the fix's patches to a copy of the RTL, the memory models and
       the testbench
   * - ``metal-synth``
     - synthesizes the patched copy by the grade's script and settings,
       following the synthesis record of the layout
   * - ``metal``
     - writes the gate plan, joins the spares, routes the changed nets and
       writes the fixed layout's GDS
   * - ``check-metal-spares``
     - the floorplan check with its spare rules, told which spares the fix
       used
   * - ``check-metal-chains``
     - holds the fixed layout's chain listing to the start's with exactly
       the used flip-flops added
   * - ``metal-timing``
     - setup and hold of every path through a used spare, in every mode at
       SS and FF on sign-off's parasitics, with hold at FF held to the
       grade's bar (``METAL_HOLD_BAR``)
   * - ``metal-equiv``
     - the equivalence check of the fixed layout against the patched RTL
   * - ``metal-exhaustive``
     - compares the next state of each register that sign-off's equivalence
       check leaves undecided (``METAL_EXHAUSTIVE``) on every assignment of
       its inputs
   * - ``metal-windows``
     - lists the DRC windows that hold a wire of a changed net
   * - ``metal-drc-cover``
     - lists which of those windows the DRC draws reached

The views of the fixed layout are written again, all but the abstract,
which must still equal ``views/pontoon_cie.lef``. The chip takes the new
GDS, netlists, parasitics, timing models and scan chain order file.
