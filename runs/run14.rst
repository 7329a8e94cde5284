.. =============================================================================
.. run14.rst    The 1.1 GHz grade, runs 14 and 15
.. =============================================================================

===============================================
Runs 14 and 15: the 1.1 GHz grade at 909 ps
===============================================

The 1.1 GHz grade is release 1.1's function, the frozen RTL with the tie
patch that ``make eco-rtl`` applies, laid out again for a 909 ps core clock
(specification, section 13). Scaled from run 13, register paths were
expected to miss by about 53 ps, pixel inputs by 31 ps and record inputs by
10 ps. Both runs keep release 1.1's outline, keep-out, regions, macro
places, power grid and flow settings, and synthesize for the grade's clock
with the same aim. The constraints are those of the 1.0 GHz grade with the
core period set to 909 ps. Both runs used 8 threads.

Synthesis
=========

Synthesis of the patched RTL for 909 ps (``make g1100-synth``) gives
67,238 cells, 11,899 of them registers, of 16,228.0 um2, against 65,386
cells for the same RTL at 1,000 ps (release 1.1's synthesis; sign-off counts
67,227 and 65,375). Its estimate meets the
909 ps clock with 25 ps to spare, against 101 ps at 1,000 ps, so the aim
of 90% of the period was not reached. The latest path runs inside the
bilinear gather (``u_gather.operand_digits`` to ``u_gather.product_carry``).

Run 14: pins by the pin placer
==============================

The first layout went through the flow unchanged (``make g1100-final``,
3 minutes). At global placement, before repair, func setup at SS was
-403.5 ps (TNS -1,933.1 ps, six endpoints), on the address pins of the
row-buffer bank (0, 0): the BIST select ``u_bist.running`` reaches the
bank's address multiplexer through a chain of INVx1 cells with 260 to
340 ps slews. The repair after the tree closed it, with 14,264 cells
resized, 12,396 of them to another threshold voltage. Global routing ended
with no overflow and func setup at -5.1 ps (SS), on the pixel input
``s_axis_pix_tvalid`` into ``u_pix.beat_data[127]`` behind three hold
buffers of 96 ps at SS. Detailed routing ended with no violation. Sign-off's
extraction and slack check on this layout read:

.. code-block:: text

   setup/func/SS    +4.1 ps   s_axis_pix_tvalid to u_pix.beat_data[30]
   hold/capture/FF  +7.9 ps   u_gather.raw_partial[107] to u_xtalk.sum_fields[166]

The layout met timing, but its abstract differed from release 1.1's: the
pin placer had put the pins within their spans by this layout's cells, 10
to 13 um from release 1.1's places along the north and south edges. The
top could not swap it for release 1.1, so run 14 was not taken.

Run 15: release 1.1's pins
==========================

``flow/pins_release.tcl``, the grade's pin hook, fixes every signal pin
where the committed abstract ``views/pontoon_cie.lef`` has it, on its layer
and with its size, ahead of the pin placer, and stops if a port and the
abstract disagree. The 673 signal pins of the placed DEF then equal release
1.1's final DEF in layer, shape, place and orientation, and the abstract
written from the final layout equals the committed one line for line.

The flow's slack after each stage (``make g1100-stage-timing``) is given in
this table, in ps. Placement times ideal clocks before repair.

.. code-block:: text

   stage                 func SS setup   func FF hold   capture FF hold
   global placement          -100.4          +31.2           +17.1
   clock tree                  +3.1          +15.0           +14.3
   global route                +1.9           -2.0            -2.0
   final, flow SPEF           +12.1           +8.3            +8.3

The worst placed path ran from ``u_phase.term_partial[0][16]`` through a
full adder with a 203 ps output slew into
``u_phase.g_pass[1].pass_corrected[4]``. Global routing ended with no
overflow (16.8% of the M2 to M7 resource) and detailed routing with no
violation. The capture-mode hold repair left ``scan_en`` free, as the new
layout allows, and raised capture hold at FF from +4.1 to +15.0 ps at the
placement estimate.

Sign-off
========

``make signoff-1100 SIGNOFF_FLAGS=--record`` ran sign-off's extraction, the
views, the whole sign-off command under ``signoff/pontoon_cie_1100.toml``,
the own checks and the views' checks on run 15, in 51 minutes at 8 threads.
Its lines:

.. code-block:: text

   PASS  frozen       ports, pins, pin order and outline of release 1.1's final DEF
   PASS  rebuilt      abstract equal to views/pontoon_cie.lef, models equal to views/pontoon_cie_1100
   PASS  slack        setup/func/SS  +15.2 ps  s_axis_rec_tvalid to u_recin.record_intensity[102]
                      setup/shift/SS +343.1 ps, setup/capture/SS +639.6 ps
                      hold/func/FF   +8.7 ps   u_rowbuf.nb_top_odd[40] to u_gather.operand_digits[0][3][18]
                      hold/func/SS   +25.9 ps
   PASS  power        58.73 mW on the workload at TT; the runs apply clk 0.909 ns, lite_clk 1.818 ns
   PASS  ir           drop/VDD 1.3874 % (at most 2.4), drop/VSS 1.8064 % (at most 2.4)
   PASS  drc          258 rules on 77 of 384 windows; 33,705 markers in 13 stock rules not judged
   PASS  coverage     lines 99.2%, branches 96.4%
   PASS  mutants      30 of 30, 18 of 20
   PASS  goals        die_area_um2 35794, 2 clocks per cluster, latency 23 clocks
   SIGNOFF PASS pontoon_cie_1100: 30 passed; not applicable: antenna, levels, faults, record

The own checks, all passing:

.. code-block:: text

   bump feed points match the final layout
   scan flush of 16 chains: 745/746/745/746, 712/712/712/713, 702/703/703/703, 793/794/794/794
   TAP and memory BIST on the final netlist at 0.909 ns: 11 planted faults reported
   SLVT 5.6% of 79,194 cells (limit 28%)
   core and lite with 14 memory pins   26.3 ps at SS, 17.7 ps at FF (limit 80)
   shift groups                        17.4 to 23.0 ps at SS, 13.5 to 18.6 at FF
   port registers from their mean      9.2 ps worst (limit 25)
   shift power 29.45 mW; drop at 1.25 x the workload's 58.73 mW = 73.41 mW:
   VDD 1.59%, VSS 2.28% (limit 3%)
   views: abstract against the final DEF, model arcs within 0.71 ps of flat timing

The margins table by class (``make g1100-margins``, on the sign-off run's
SPEF) gives these classes in func mode at SS and in capture mode at FF, in
ps. Every class meets. ``scan_en`` now has 15.3 ps of hold at FF, against
4.97 ps in the 1.0 GHz layout.

.. code-block:: text

   func     SS  register_to_register   setup   33.7   u_issue.k2_low[0][18]
   func     SS  pixel_inputs           setup   15.8   u_pix.beat_data[81]
   func     SS  record_inputs          setup   15.1   u_recin.record_intensity[102]
   func     SS  result_inputs          setup  107.9   u_out.u_skid_gate.u_icg/ENA
   func     SS  result_outputs         setup  162.0   m_axis_res_tdata[81]
   func     SS  lite_inputs            setup  212.9   u_regs.s_axil_rdata[2]
   func     SS  lite_outputs           setup  662.7   s_axil_rdata[11]
   func     SS  irq_outputs            setup  741.4   irq
   func     FF  register_to_register   hold     8.7   u_gather.operand_digits[0][3][18]
   capture  FF  scan_enable            hold    15.3   u_call.call_data[131] (SE)

Against the estimate of the specification (section 13.3), register paths
gained 86 ps on their expected -52.8 ps, pixel inputs 47 ps and record
inputs 25 ps: synthesis for the shorter clock and the repair's threshold
swaps (SLVT from 3.7% to 5.6%) took up the gap. The margins table and
sign-off differ by up to 0.6 ps on the pixel inputs.

Before and after
================

The 1.0 GHz grade (release 1.1, ``runs/signoff.csv`` rows
``pontoon_cie_eco``) and the 1.1 GHz grade (run 15) are compared in this
table.

.. code-block:: text

   figure                               1.0 GHz (release 1.1)   1.1 GHz (run 15)
   core_clk / lite_clk                  1,000 / 2,000 ps        909 / 1,818 ps
   setup func SS, sign-off              +38.7 ps                +15.2 ps
   hold FF, sign-off                    +4.97 ps (scan_en)      +8.7 ps
   hold of scan_en, capture FF          +4.97 ps                +15.3 ps
   synthesized cells (sign-off count)   65,375                  67,227
   cell area, sign-off                  11,541.6 um2            11,794.4 um2
   placed cells (Vt count)              76,654 (run 13)         79,194
   SLVT share                           3.7%                    5.6%
   wire length                          459,552 um              462,853 um
   workload power, TT                   52.99 mW                58.73 mW
   drop at the workload, VDD / VSS      1.35% / 1.65%           1.39% / 1.81%
   drop at 1.25 x, VDD / VSS            1.68% / 2.06%           1.73% / 2.26% (workload scaled)
   core and lite skew, SS               38.2 ps                 26.3 ps
   port registers from their mean       10.7 ps                 9.2 ps
   pins, pin order, outline, abstract   release 1.1             equal

Picture
=======

The routed layout of run 15 without the M8 and M9 grid, from
``scripts/picture.tcl`` at 0.29 um a pixel.

.. image:: run15_route.png
   :width: 600

Not done
========

- Run 14's layout met timing but kept its own pins, and was not signed
  off in full.
- Placed timing before repair is -100.4 ps in run 15, outside the 50 ps
  within which run 13 placed the 1.0 GHz grade. The repair after the tree
  closes it, and no placement change was tried for it.
- The DRC deck ran on 77 of the 384 windows. The memories' timing and power
  are estimates, as in the 1.0 GHz grade.
- The scan flush and the netlist BIST run without cell delays, so they show
  the chains and the BIST at the grade's clock period in function, not in
  timing; sign-off's slack check times them.
