.. =============================================================================
.. integration.rst    Pontoon-CIE hand-off views and their use at the top
.. =============================================================================

==============================
Pontoon-CIE integration notes
==============================

1 Hand-off
==========

Pontoon-CIE is handed to the chip as a hard macro of 231.768 x 154.440 um.
``make views`` writes its views from the final database into
``build/views``, and ``make signoff`` does so after every sign-off run. The
abstract and the four timing models are also kept in ``views/``, where the
sign-off command holds them to the built ones; ``make views-update`` renews
them after a layout change.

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
     - abstract: outline, pins, obstructions, supply pins (section 2)
   * - ``NAME_MODE_CORNER.lib``
     - timing model of func or shift mode at SS or FF (section 3)
   * - ``NAME_MODE.sdc``
     - constraints of func, shift, capture and mbist mode (section 4)
   * - ``NAME.v``, ``NAME_physical.v``
     - final netlist without and with fill, tap and decap cells
   * - ``NAME_SS.spef``, ``NAME_FF.spef``
     - parasitics of each corner
   * - ``NAME_scan_chains.txt``
     - scan chain order (section 5)
   * - ``sources.txt``
     - the database and the parasitics that the views were made from

The parasitics, and the timing models made with them, are the sign-off
run's own extraction once a sign-off run has left one, and the flow's
extraction before. ``sources.txt`` names the files used. The kit has one set
of extraction rules, so the SS and FF files hold the same extraction.

2 Abstract
==========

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

3 Timing models
===============

Each model is written in a session with one corner loaded, from the mode's
constraints without the port driver and load, so that no driver's delay
is counted into the arcs. The arcs are related to the clock ports, which
are given in this table with the clock tree delay that each model states
(earliest and latest register, rising input, ps).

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
* The functional model has hold checks on ``scan_out``, because the model
  leaves out exceptions to ports. The block times ``scan_out`` in the test
  modes alone, so these checks may be waived in func mode.

``make check-views`` times each model in a top of its own and compares
every port's setup and hold slack with flat timing of the final layout at
the same corner and mode, all ports timed from their clock ports with no
uncertainty and 10 fF on each output. The models may differ by 5 ps, half
the hold uncertainty of every clock, so that a model error can take at
most half of the margin that the top keeps for hold. The largest
differences of the run 12 layout are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Model
     - Ports
     - Largest difference (ps)
   * - func, SS
     - 651
     - -0.55 (``s_axil_araddr[3]``)
   * - func, FF
     - 651
     - +0.38 (``scan_out[0]``)
   * - shift, SS
     - 667
     - -0.76 (``scan_out[6]``)
   * - shift, FF
     - 667
     - -0.76 (``scan_out[0]``)

No port arc of the models passes a memory, so the memories' typical-only
timing views do not enter them.

4 Mode constraints
==================

``NAME_MODE.sdc`` holds the constraints of each mode as the timer holds
them on the final layout at SS: clocks, uncertainty, derates, the mode pins
held by case analysis, exceptions and port budgets. The budgets count from
the clock arrival at one register of the block (``-reference_pin``), chosen
nearest the mean of its clock, so they name the block's own instances; at
the top they are prefixed with the block's instance name. The port driver
and load are the top's own and are left out.

5 Scan chains
=============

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

6 Reports
=========

``make views`` also gathers the hand-off reports into
``build/views/reports`` from the sign-off run and the project's own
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
below sign-off's by that register's spread: on run 12 the output
``s_axis_pix_tready`` had 178.9 ps in func mode at SS against sign-off's
217.6 ps.

The static drop of the run 12 layout is given in this table, in percent of
the 0.70 V supply at the typical corner. Drop is linear in power, so each
case is also scaled to 1.25 times the larger power, the workload's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Case
     - Power (mW)
     - VDD
     - VSS
     - Limit
   * - Workload
     - 53.62
     - 1.276
     - 1.640
     - 2.4
   * - Shift of random data
     - 27.91
     - 0.592
     - 0.842
     -
   * - Workload at 1.25 times
     - 67.02
     - 1.595
     - 2.050
     - 3.0
   * - Shift at the same power
     - 67.02
     - 1.423
     - 2.021
     - 3.0

The shift figures come from the own check's extraction. On the sign-off
run's typical parasitics, shift draws 29.50 mW against that check's 27.91
mW, the cells' switching power making the difference. Memory power in both
cases is the specification's estimate for active memories, so every drop
figure is an estimate.
