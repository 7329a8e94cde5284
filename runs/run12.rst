.. =============================================================================
.. run12.rst    Port buffer on clk; whole sign-off passes
.. =============================================================================

===========================================
Run 12: clk port buffer, sign-off passes
===========================================

Run 11 left one real miss, the ``clk`` port driving the four group clock
multiplexers with no buffer between. A BUFx12f at the port now drives them
(``flow/post_cts.tcl``), and the layout was rebuilt from the clock tree
(``make final``). The pending list is empty. The whole sign-off command ran
in every mode with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``,
36 minutes at 8 threads), then the project's own checks on the same layout.
The RTL is that of run 11, the frozen RTL.

Flow reports on the final database, each corner with its own SPEF:

.. code-block:: text

   func     slow  setup WNS     12.6 TNS        0.0  hold WNS     28.0
   func     fast  setup WNS    229.2 TNS        0.0  hold WNS      8.5
   shift    slow  setup WNS    246.1 TNS        0.0  hold WNS     28.0
   shift    fast  setup WNS    672.2 TNS        0.0  hold WNS      7.1
   capture  slow  setup WNS    649.5 TNS        0.0  hold WNS     28.0
   capture  fast  setup WNS    884.2 TNS        0.0  hold WNS      5.5

At global placement, before any repair (``make timing``), func setup was
-111.0 ps (TNS -5,262 ps) on ``u_issue.nb_partial``, a ripple chain that
synthesis built under its relaxed aim; the repair after the tree closes it,
as the table shows. This misses the 50 ps that the project allows at
placement.

Global routing ended with no overflow (16.5% of the M2 to M7 resource used;
the tightest spot, at (111.7, 27.4) um beside the record-queue macros, at
107% of what detailed routing can fill) and detailed routing with no
violation.

Sign-off lines (from ``build/flow/signoff.log`` and ``report.json``):

.. code-block:: text

   PASS  slack        90 of 90 items passed
         setup/func/SS  +23.9 ps, u_recin.record_info[1] to u_recin.sample_row[12]
         setup/shift/SS +252.6 ps, setup/capture/SS +649.0 ps
         hold worst     +6.3 ps (capture, FF), scan_in[8] to u_xtalk.product_sum[1][3][6]
   PASS  ir           2 of 2 items passed
         drop/VDD 1.276 % (at most 2.4), 8.93 mV at u_recq.u_slice0.u_ram
         drop/VSS 1.6401 % (at most 2.4), 11.5 mV at rebuffer6216 (91.827, 36.72)
   PASS  power        53.62 mW (macros 29.49, leakage 1.50) on the workload at TT
   PASS  electrical   25 of 25 items passed
   PASS  clocks       47 of 47 items passed; core port registers within 10.5 ps
                      of their mean at SS
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed; 521 of 37,774 compare points rest
                      on 64 random runs of 20,000 cycles
   PASS  gatesim      24 of 24 items passed (synthesised and final netlist,
                      the TAP and the BIST runs included)
   PASS  coverage     lines 98.6%, branches 95.5%
   PASS  mutants      28 of 30, 18 of 20
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pontoon_cie: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The drc check noted that its deck ran on 77 of the die's 384 windows (a
sample that ``--seed`` redraws) and that 33,813 markers in 15 rules that
stock blocks also break are not judged; lvs noted that the kit has no LVS
deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted. ``runs/signoff.csv`` is written by this run's
``--record``; later runs are held within 2% of it.

Own checks on the same layout (``make signoff``), all passing:

.. code-block:: text

   bump feed points match the final layout (farthest 0.65 um from a bump centre)
   SLVT 8.8% of 75,535 cells (limit 28%)
   scan flush of 16 chains: 745/746/745/746, 712/712/712/713,
                            702/703/703/703, 793/794/794/794
   core and lite with 14 memory pins   34.2 ps at SS, 18.2 ps at FF (limit 80)
   shift groups                        15.6 to 22.0 ps at SS, 12.0 to 15.1 at FF
   port registers from their mean      10.6 ps worst (limit 25)
   memory clock-pin slew               52.1 ps worst at SS, none over its limit
   shift power 27.91 mW (cells 12.31, memories 15.60); drop at 1.25 x the
   workload's 53.62 mW = 67.02 mW: VDD 1.42%, VSS 2.02% (limit 3%)

The skew check read the SPEF of this sign-off run, corner by corner.

.. image:: run12_route.png
   :width: 600

The routed layout without the M8 and M9 grid (above), with it, and the
global-routing congestion map (below). The pictures come from ``make
route-pictures``, scaled to 800 pixels across.

.. image:: run12_grid.png
   :width: 600

.. image:: run12_congestion.png
   :width: 600
