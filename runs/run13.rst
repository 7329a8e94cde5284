.. =============================================================================
.. run13.rst    Synthesis on the functional clocks, hold margin, DRC draws
.. =============================================================================

==================================================================
Run 13: synthesis on the functional clocks, 15 ps hold, DRC draws
==================================================================

Runs 06 to 12 were synthesized under a relaxed clock. Synthesis found 1.0
ns out of reach by its own estimate, aimed at what it found in reach, and
built the issue stage's partial sums (``u_issue.nb_partial``) and other
datapaths as ripple chains. Placed timing before repair was -111 ps in run
12, and the +23.9 ps at sign-off rested on the repair after the tree. This
run finds the cause in the synthesis constraints, raises the hold margin of
the repair, and runs the whole sign-off command on the result. The RTL is
unchanged (commit ``13245e5``).

Synthesis
=========

Synthesis read the flow constraints, in which ``test_mode`` and
``scan_en`` are left free so that the layout repairs shift hold. The four
staggered group clocks then reach every register through the group clock
multiplexers, and synthesis timed the functional logic between groups on
their edges (a path from ``u_pix.rows_complete`` to ``u_recq.stored`` due
3.3 ns after a launch 0 ns). It also read the port budgets, which count from
the mean clock arrival at the registers, from the clock's source, a clock
tree ahead of the registers, so that the output ports lost the tree's
depth. Four attempts were synthesized and placed, each judged by its
synthesis estimate and by func setup at global placement before repair
(``make timing``):

.. code-block:: text

   attempt                                         estimate              placed func WNS
   run 12 (flow constraints)                       missed by 195 ps      -111.0 ps
   budgets on virtual clocks, tvalid fan-out and   missed by 194 to      -
     BIST select copies in the RTL                 235 ps
   the same, test clocks left untimed              met, aim to spare     +18.2 ps
   budgets on virtual clocks, test clocks left     met, aim to spare     -13.6 ps
     untimed, RTL unchanged
   constraints/synth.sdc, RTL unchanged (taken)    met, 101 ps to spare  +9.8 ps

The RTL changes of the second and third attempts (the pixel and record
input registers loaded without a tvalid enable, and a copy of the BIST
port select for each memory) answered the ports and the BIST select that
the estimate named next, but the constraints alone bring synthesis to the
clock, so the RTL stays frozen. ``constraints/synth.sdc`` now holds the
functional clocks, the test clock as one clock apart from them (it reaches
the shift ring and, through the multiplexers, every register), and the
port budgets on virtual clocks of the core and lite waveforms, as the
synthesis tool counts such budgets from the registers' edge. Synthesis still
aims at 90% of the period under the sign-off derates and the 30 ps
uncertainty. It gives 65,543 cells of 16,047 um2 (run 12: 62,998 of
15,825), a 1.4% larger netlist, and the synthesized paths end within a few
ps of the aim, the latest on ``u_recin.sample_ahead``.

Hold margin
===========

Run 12's sign-off left +6.3 ps of hold (capture, FF), and the layout tool
read 2.8 ps on the same scan-input path with sign-off's SPEF, under the 4 to
6 ps by which flat timing at the chip's top reads a block's hold worse. The
flow's hold repair and the test-mode hold repair (``flow/mode_hold.tcl``)
now work to 15 ps in place of 10 (``HOLD_SLACK_MARGIN``).

Layout
======

``make final`` rebuilt the layout from synthesis in 3 minutes 16 s at 8
threads. Global routing ended with no overflow (16.7% of the M2 to M7
resource), and detailed routing with no violation. The flow's slack after
each stage (``make stage-timing``) is given in this table, in ps.

.. code-block:: text

   stage                 func SS setup   func FF hold   shift FF hold   capture FF hold
   clock tree                +17.5          +15.0          +15.0           +15.0
   global route              +19.5           +0.8           +0.8            +0.8
   final, flow SPEF          +30.4          +12.0          +12.0           +12.0

Sign-off
========

The whole sign-off command ran in every mode with ``--record`` (``make
signoff SIGNOFF_FLAGS=--record``, 33 minutes at 8 threads with the own
checks), with the locked
limits that include the goal on the die area. Its lines:

.. code-block:: text

   PASS  slack        setup/func/SS   +38.7 ps  u_issue.active_k2[1][22] to u_issue.k2_high[1][22]
                      setup/shift/SS  +264.9 ps, setup/capture/SS +606.3 ps
                      hold/func/FF    +11.9 ps  u_recin.sample_c[2] to u_gather.raw_info[45] (SI)
                      hold/func/SS    +32.8 ps
   PASS  ir           drop/VDD 1.346 % (at most 2.4), drop/VSS 1.6484 % (at most 2.4)
   PASS  power        52.98 mW on the workload at TT
   PASS  electrical   0 pins over their slew or capacitance limit in every mode
   PASS  drc          258 rules on 77 of 384 windows; 34,217 markers in 15 rules
                      that stock blocks break too are not judged
   PASS  coverage     lines 98.6%, branches 95.5%
   PASS  mutants      28 of 30, 18 of 20 (survivors 17 and 21 as before)
   PASS  goals        die_area_um2 35794 (35790 to 35800), 2 clocks per cluster,
                      latency 25 clocks at most
   SIGNOFF PASS pontoon_cie: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The run's figures were written to ``runs/signoff.csv``. Against run 12,
setup gained 14.8 ps and hold 5.6 ps, cell area grew 0.7% and power fell
1.2%.

Own checks on the same layout (``make signoff``), all passing:

.. code-block:: text

   bump feed points match the final layout
   scan flush of 16 chains: 745/746/745/746, 712/712/712/713, 702/703/703/703, 793/794/794/794
   TAP and memory BIST on the final netlist: 38 checks, 11 planted faults reported
   SLVT 3.7% of 76,654 cells (limit 28%)
   core and lite with 14 memory pins   38.2 ps at SS, 19.8 ps at FF (limit 80)
   shift groups                        12.4 to 21.1 ps at SS, 12.1 to 18.2 at FF
   port registers from their mean      10.7 ps worst (limit 25)
   memory clock-pin slew               53.9 ps worst at SS, none over its limit
   shift power 27.61 mW; drop at 1.25 x the workload's 52.98 mW = 66.23 mW:
   VDD 1.41%, VSS 2.02% (limit 3%)

Margins by class
================

``make margins`` times the final layout in one session for each mode and
corner, on the sign-off run's SPEF of that corner, and gives the worst setup
and hold of register paths, of each interface's inputs and outputs, and of
every pair of scan groups in shift mode, each with its endpoint. Its table
on this layout follows, in ps (``none`` where the mode times no such path).
The least hold of any class is 11.9 ps (register paths at FF, a scan
input), 13.3 ps for the scan inputs and 13.8 ps for the lite inputs, all
above the 4 to 6 ps that flat timing at the top takes from it. The table is
the output of ``scripts/margins.tcl``, copied unchanged.

.. code-block:: text

   capture  FF  register_to_register        setup    939.4 u_tap.u_status_sync.sync_meta[3]$_DFF_P_/D    hold      11.9 u_gather.raw_info[45]$_DFF_P_/SI
   capture  FF  pixel_inputs                setup   2677.1 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      16.0 u_pix.beat_user$_DFFE_PP_/D
   capture  FF  pixel_outputs               setup   2752.4 s_axis_pix_tready                             hold      94.3 s_axis_pix_tready
   capture  FF  record_inputs               setup   2658.4 u_recin.waiting[7]$_DFF_P_/D                  hold      20.1 u_recin.record_intensity[76]$_DFFE_PP_/D
   capture  FF  record_outputs              setup   2764.9 s_axis_rec_tready                             hold      82.1 s_axis_rec_tready
   capture  FF  result_inputs               setup   2669.2 u_out.u_skid_gate.u_icg/ENA                   hold      36.5 u_out.stall$_DFF_P_/D
   capture  FF  result_outputs              setup   2716.4 m_axis_res_tvalid                             hold      33.4 m_axis_res_tdata[172]
   capture  FF  lite_inputs                 setup   2447.2 u_regs.s_axil_rdata[9]$_DFFE_PP_/D            hold      13.8 u_regs.held_data[19]$_DFFE_PP_/D
   capture  FF  lite_outputs                setup   2756.5 s_axil_rdata[14]                              hold      31.4 s_axil_rdata[25]
   capture  FF  jtag_inputs                 setup   7728.0 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold      71.3 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   capture  FF  jtag_outputs                setup   7734.6 jtag_tdo                                      hold   10123.3 jtag_tdo
   capture  FF  reset_inputs                setup    961.5 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   capture  FF  scan_inputs                 setup   2748.8 u_issue.nb_weight_bottom_even[3]$_DFF_P_/SI   hold      13.3 u_regs.s_axil_bvalid$_DFF_P_/SI
   capture  FF  scan_outputs                setup   2716.0 scan_out[5]                                   hold      32.9 scan_out[12]
   func     FF  register_to_register        setup    462.1 u_regn.ax_upper[12]$_DFF_P_/D                 hold      11.9 u_gather.raw_info[45]$_DFF_P_/SI
   func     FF  pixel_inputs                setup    249.8 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      17.0 u_pix.beat_user$_DFFE_PP_/D
   func     FF  pixel_outputs               setup    312.4 s_axis_pix_tready                             hold      86.1 s_axis_pix_tready
   func     FF  record_inputs               setup    280.8 u_recin.waiting[7]$_DFF_P_/D                  hold      21.0 u_recin.record_intensity[76]$_DFFE_PP_/D
   func     FF  record_outputs              setup    374.9 s_axis_rec_tready                             hold      73.9 s_axis_rec_tready
   func     FF  result_inputs               setup    342.5 u_out.u_skid_gate.u_icg/ENA                   hold      37.2 u_out.stall$_DFF_P_/D
   func     FF  result_outputs              setup    389.1 m_axis_res_tvalid                             hold      38.8 m_axis_res_tdata[172]
   func     FF  lite_inputs                 setup    724.7 u_regs.s_axil_rdata[9]$_DFFE_PP_/D            hold      13.8 u_regs.held_data[19]$_DFFE_PP_/D
   func     FF  lite_outputs                setup   1040.5 s_axil_rdata[14]                              hold      56.5 s_axil_rdata[25]
   func     FF  jtag_inputs                 setup   7728.0 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold      71.3 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   func     FF  jtag_outputs                setup   7734.6 jtag_tdo                                      hold   10123.3 jtag_tdo
   func     FF  reset_inputs                setup    961.5 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   func     FF  scan_inputs                 setup     none -                                             hold      none -
   func     FF  scan_outputs                setup    661.8 scan_out[0]                                   hold      none -
   mbist    FF  register_to_register        setup    462.1 u_regn.ax_upper[12]$_DFF_P_/D                 hold      11.9 u_gather.raw_info[45]$_DFF_P_/SI
   mbist    FF  pixel_inputs                setup    249.8 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      17.0 u_pix.beat_user$_DFFE_PP_/D
   mbist    FF  pixel_outputs               setup    312.4 s_axis_pix_tready                             hold      86.1 s_axis_pix_tready
   mbist    FF  record_inputs               setup    280.8 u_recin.waiting[7]$_DFF_P_/D                  hold      21.0 u_recin.record_intensity[76]$_DFFE_PP_/D
   mbist    FF  record_outputs              setup    374.9 s_axis_rec_tready                             hold      73.9 s_axis_rec_tready
   mbist    FF  result_inputs               setup    342.5 u_out.u_skid_gate.u_icg/ENA                   hold      37.2 u_out.stall$_DFF_P_/D
   mbist    FF  result_outputs              setup    389.1 m_axis_res_tvalid                             hold      38.8 m_axis_res_tdata[172]
   mbist    FF  lite_inputs                 setup    724.7 u_regs.s_axil_rdata[9]$_DFFE_PP_/D            hold      13.8 u_regs.held_data[19]$_DFFE_PP_/D
   mbist    FF  lite_outputs                setup   1040.5 s_axil_rdata[14]                              hold      56.5 s_axil_rdata[25]
   mbist    FF  jtag_inputs                 setup   7728.0 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold      71.3 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   mbist    FF  jtag_outputs                setup   7734.6 jtag_tdo                                      hold   10123.3 jtag_tdo
   mbist    FF  reset_inputs                setup    961.5 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   mbist    FF  scan_inputs                 setup     none -                                             hold      none -
   mbist    FF  scan_outputs                setup    661.8 scan_out[0]                                   hold      none -
   shift    FF  register_to_register        setup    687.7 u_recq.stored[7]$_DFF_P_/D                    hold      11.9 u_gather.raw_info[45]$_DFF_P_/SI
   shift    FF  pixel_inputs                setup   2677.6 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      14.5 u_pix.beat_user$_DFFE_PP_/D
   shift    FF  pixel_outputs               setup   2750.9 s_axis_pix_tready                             hold      94.7 s_axis_pix_tready
   shift    FF  record_inputs               setup   2658.9 u_recin.waiting[7]$_DFF_P_/D                  hold      18.5 u_recin.record_intensity[76]$_DFFE_PP_/D
   shift    FF  record_outputs              setup   2763.3 s_axis_rec_tready                             hold      82.6 s_axis_rec_tready
   shift    FF  result_inputs               setup   2669.2 u_out.u_skid_gate.u_icg/ENA                   hold      35.5 u_out.stall$_DFF_P_/D
   shift    FF  result_outputs              setup   2731.3 m_axis_res_tvalid                             hold      46.3 m_axis_res_tdata[172]
   shift    FF  lite_inputs                 setup   2445.1 u_regs.s_axil_rdata[9]$_DFFE_PP_/D            hold      15.2 u_regs.held_data[19]$_DFFE_PP_/D
   shift    FF  lite_outputs                setup   2765.7 s_axil_rdata[14]                              hold      37.1 s_axil_rdata[25]
   shift    FF  jtag_inputs                 setup   7728.0 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold      71.3 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   shift    FF  jtag_outputs                setup   7734.6 jtag_tdo                                      hold   10123.3 jtag_tdo
   shift    FF  reset_inputs                setup    961.5 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   shift    FF  scan_inputs                 setup   2748.8 u_issue.nb_weight_bottom_even[3]$_DFF_P_/SI   hold      14.7 u_regs.s_axil_bvalid$_DFF_P_/SI
   shift    FF  scan_outputs                setup   2719.1 scan_out[0]                                   hold      38.5 scan_out[12]
   shift    FF  group_0_to_1                setup    687.7 u_recq.stored[7]$_DFF_P_/D                    hold    3763.2 u_recq.u_slice1.u_ram/wdata_in[32]
   shift    FF  group_0_to_2                setup   1963.9 u_xtalk.product_sum[1][0][21]$_DFF_P_/D       hold    2513.6 u_xtalk.sum_fields[70]$_DFF_P_/D
   shift    FF  group_0_to_3                setup   3288.6 u_regs.quality[5][6]$_DFFE_PP_/D              hold    1327.6 u_regs.write_slverr$_DFFE_PP_/D
   shift    FF  group_1_to_0                setup   3236.4 u_pix.s_axis_pix_tready$_DFF_P_/D             hold    1266.8 u_gather.cluster_fields[118]$_DFF_P_/D
   shift    FF  group_1_to_2                setup    985.5 u_bist.fail$_DFFE_PP_/D                       hold    3775.6 u_bist.fail_mask[8]$_DFFE_PP_/D
   shift    FF  group_1_to_3                setup   2034.6 u_regs.quality[5][6]$_DFFE_PP_/D              hold    2525.0 u_regs.s_axil_rdata[28]$_DFFE_PP_/D
   shift    FF  group_2_to_0                setup   1991.8 u_rowbuf.u_bank_s1_p0.bist_fail$_DFFE_PP_/D   hold    2534.9 u_rowbuf.u_bank_s3_p1.bist_fail$_DFFE_PP_/D
   shift    FF  group_2_to_1                setup   3213.7 u_recq.u_slice0.u_ram/wdata_in[62]            hold    1273.1 u_recq.u_slice2.bist_read_skipped$_DFF_P_/D
   shift    FF  group_2_to_3                setup    690.0 u_call.rank_second[9]$_DFF_P_/D               hold    3762.7 u_call.rank_observed[35]$_DFF_P_/D
   shift    FF  group_3_to_0                setup    742.4 u_recin.tile_base[15]$_DFFE_PP_/D             hold    3773.2 u_recin.near_height[11]$_DFF_P_/D
   shift    FF  group_3_to_1                setup   2102.4 u_status.result_count[24]$_DFFE_PP_/D         hold    2523.6 u_issue.active_k1[0][10]$_DFF_P_/D
   shift    FF  group_3_to_2                setup   3403.6 u_out.u_output_gate.u_icg/ENA                 hold    1263.4 u_out.skid_data[116]$_DFF_P_/D
   capture  SS  register_to_register        setup    868.3 u_tap.u_status_sync.sync_meta[3]$_DFF_P_/D    hold      32.6 u_regn.first_info[2]$_DFF_P_/D
   capture  SS  pixel_inputs                setup   2480.6 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      60.1 u_pix.beat_user$_DFFE_PP_/D
   capture  SS  pixel_outputs               setup   2584.4 s_axis_pix_tready                             hold     214.7 s_axis_pix_tready
   capture  SS  record_inputs               setup   2452.4 u_recin.waiting[7]$_DFF_P_/D                  hold      59.8 u_recin.record_intensity[37]$_DFFE_PP_/D
   capture  SS  record_outputs              setup   2627.3 s_axis_rec_tready                             hold     176.2 s_axis_rec_tready
   capture  SS  result_inputs               setup   2476.0 u_out.u_skid_gate.u_icg/ENA                   hold      80.6 u_out.event_result$_DFF_P_/D
   capture  SS  result_outputs              setup   2528.4 m_axis_res_tvalid                             hold      84.7 m_axis_res_tdata[144]
   capture  SS  lite_inputs                 setup   1991.0 u_regs.s_axil_rdata[0]$_DFFE_PP_/D            hold      29.6 u_regs.read_slverr$_DFFE_PP_/D
   capture  SS  lite_outputs                setup   2577.4 s_axil_rdata[14]                              hold      92.5 s_axil_rdata[25]
   capture  SS  jtag_inputs                 setup   7567.9 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold     165.7 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   capture  SS  jtag_outputs                setup   7560.0 jtag_tdo                                      hold   10248.8 jtag_tdo
   capture  SS  reset_inputs                setup    916.8 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   capture  SS  scan_inputs                 setup   2589.6 u_issue.nb_weight_bottom_even[3]$_DFF_P_/SI   hold      41.6 u_regs.s_axil_bvalid$_DFF_P_/SI
   capture  SS  scan_outputs                setup   2517.5 scan_out[5]                                   hold      89.5 scan_out[10]
   func     SS  register_to_register        setup     38.2 u_issue.k2_high[1][22]$_DFF_P_/D              hold      32.6 u_regn.first_info[2]$_DFF_P_/D
   func     SS  pixel_inputs                setup     59.9 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      63.7 u_pix.beat_user$_DFFE_PP_/D
   func     SS  pixel_outputs               setup    137.8 s_axis_pix_tready                             hold     203.8 s_axis_pix_tready
   func     SS  record_inputs               setup     81.3 u_recin.waiting[7]$_DFF_P_/D                  hold      63.4 u_recin.record_intensity[37]$_DFFE_PP_/D
   func     SS  record_outputs              setup    230.8 s_axis_rec_tready                             hold     165.3 s_axis_rec_tready
   func     SS  result_inputs               setup    155.5 u_out.u_skid_gate.u_icg/ENA                   hold      84.9 u_out.event_result$_DFF_P_/D
   func     SS  result_outputs              setup    210.0 m_axis_res_tvalid                             hold     101.5 m_axis_res_tdata[144]
   func     SS  lite_inputs                 setup    267.4 u_regs.s_axil_rdata[0]$_DFFE_PP_/D            hold      39.6 u_regs.read_slverr$_DFFE_PP_/D
   func     SS  lite_outputs                setup    889.8 s_axil_rdata[14]                              hold     125.5 s_axil_rdata[25]
   func     SS  jtag_inputs                 setup   7567.9 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold     165.7 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   func     SS  jtag_outputs                setup   7560.0 jtag_tdo                                      hold   10248.8 jtag_tdo
   func     SS  reset_inputs                setup    916.8 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   func     SS  scan_inputs                 setup     none -                                             hold      none -
   func     SS  scan_outputs                setup    368.5 scan_out[0]                                   hold      none -
   mbist    SS  register_to_register        setup     38.2 u_issue.k2_high[1][22]$_DFF_P_/D              hold      32.6 u_regn.first_info[2]$_DFF_P_/D
   mbist    SS  pixel_inputs                setup     59.9 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      63.7 u_pix.beat_user$_DFFE_PP_/D
   mbist    SS  pixel_outputs               setup    137.8 s_axis_pix_tready                             hold     203.8 s_axis_pix_tready
   mbist    SS  record_inputs               setup     81.3 u_recin.waiting[7]$_DFF_P_/D                  hold      63.4 u_recin.record_intensity[37]$_DFFE_PP_/D
   mbist    SS  record_outputs              setup    230.8 s_axis_rec_tready                             hold     165.3 s_axis_rec_tready
   mbist    SS  result_inputs               setup    155.5 u_out.u_skid_gate.u_icg/ENA                   hold      84.9 u_out.event_result$_DFF_P_/D
   mbist    SS  result_outputs              setup    210.0 m_axis_res_tvalid                             hold     101.5 m_axis_res_tdata[144]
   mbist    SS  lite_inputs                 setup    267.4 u_regs.s_axil_rdata[0]$_DFFE_PP_/D            hold      39.6 u_regs.read_slverr$_DFFE_PP_/D
   mbist    SS  lite_outputs                setup    889.8 s_axil_rdata[14]                              hold     125.5 s_axil_rdata[25]
   mbist    SS  jtag_inputs                 setup   7567.9 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold     165.7 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   mbist    SS  jtag_outputs                setup   7560.0 jtag_tdo                                      hold   10248.8 jtag_tdo
   mbist    SS  reset_inputs                setup    916.8 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   mbist    SS  scan_inputs                 setup     none -                                             hold      none -
   mbist    SS  scan_outputs                setup    368.5 scan_out[0]                                   hold      none -
   shift    SS  register_to_register        setup    260.4 u_recq.stored[7]$_DFF_P_/D                    hold      32.6 u_regn.first_info[2]$_DFF_P_/D
   shift    SS  pixel_inputs                setup   2487.9 u_pix.s_axis_pix_tready$_DFF_P_/D             hold      54.1 u_pix.beat_user$_DFFE_PP_/D
   shift    SS  pixel_outputs               setup   2578.4 s_axis_pix_tready                             hold     222.0 s_axis_pix_tready
   shift    SS  record_inputs               setup   2459.7 u_recin.waiting[7]$_DFF_P_/D                  hold      53.8 u_recin.record_intensity[37]$_DFFE_PP_/D
   shift    SS  record_outputs              setup   2621.3 s_axis_rec_tready                             hold     183.5 s_axis_rec_tready
   shift    SS  result_inputs               setup   2473.2 u_out.u_skid_gate.u_icg/ENA                   hold      79.9 u_out.event_result$_DFF_P_/D
   shift    SS  result_outputs              setup   2552.5 m_axis_res_tvalid                             hold     113.2 m_axis_res_tdata[144]
   shift    SS  lite_inputs                 setup   1983.7 u_regs.s_axil_rdata[0]$_DFFE_PP_/D            hold      35.3 u_regs.read_slverr$_DFFE_PP_/D
   shift    SS  lite_outputs                setup   2598.6 s_axil_rdata[14]                              hold     100.8 s_axil_rdata[25]
   shift    SS  jtag_inputs                 setup   7567.9 u_tap.instruction[0]$_DFFE_NN1P_/SETN         hold     165.7 u_tap.dr_shift[31]$_DFFE_PN0P_/D
   shift    SS  jtag_outputs                setup   7560.0 jtag_tdo                                      hold   10248.8 jtag_tdo
   shift    SS  reset_inputs                setup    916.8 u_core_rst.u_sync.sync_meta$_DFF_P_/D         hold      none -
   shift    SS  scan_inputs                 setup   2591.7 u_issue.nb_weight_bottom_even[3]$_DFF_P_/SI   hold      47.3 u_regs.s_axil_bvalid$_DFF_P_/SI
   shift    SS  scan_outputs                setup   2525.8 scan_out[0]                                   hold     104.6 scan_out[12]
   shift    SS  group_0_to_1                setup    260.4 u_recq.stored[7]$_DFF_P_/D                    hold    3823.7 u_recq.u_slice2.u_ram/wdata_in[16]
   shift    SS  group_0_to_2                setup   1539.4 u_xtalk.product_sum[1][3][24]$_DFF_P_/D       hold    2541.5 u_xtalk.sum_fields[159]$_DFF_P_/D
   shift    SS  group_0_to_3                setup   2957.6 u_regs.quality[5][6]$_DFFE_PP_/D              hold    1412.2 u_regs.write_slverr$_DFFE_PP_/D
   shift    SS  group_1_to_0                setup   2779.4 u_pix.s_axis_pix_tready$_DFF_P_/D             hold    1298.5 u_gather.cluster_fields[118]$_DFF_P_/D
   shift    SS  group_1_to_2                setup    806.7 u_bist.fail$_DFFE_PP_/D                       hold    3820.2 u_bist.fail_mask[8]$_DFFE_PP_/D
   shift    SS  group_1_to_3                setup   1693.6 u_regs.quality[5][6]$_DFFE_PP_/D              hold    2570.0 u_regs.s_axil_rdata[25]$_DFFE_PP_/D
   shift    SS  group_2_to_0                setup   1590.9 u_rowbuf.u_bank_s1_p0.bist_fail$_DFFE_PP_/D   hold    2597.6 u_rowbuf.u_bank_s3_p1.bist_fail$_DFFE_PP_/D
   shift    SS  group_2_to_1                setup   2869.4 u_recq.u_slice2.bist_fail$_DFFE_PP_/D         hold    1324.5 u_recq.u_slice2.bist_read_skipped$_DFF_P_/D
   shift    SS  group_2_to_3                setup    315.5 u_call.rank_second[9]$_DFF_P_/D               hold    3783.1 u_call.rank_corrected[39]$_DFF_P_/D
   shift    SS  group_3_to_0                setup    317.5 u_recin.s_axis_rec_tready$_DFF_P_/D           hold    3824.7 u_recin.near_height[11]$_DFF_P_/D
   shift    SS  group_3_to_1                setup   1788.7 u_status.overwritten_count[11]$_DFFE_PP_/D    hold    2579.3 u_issue.active_k1[0][10]$_DFF_P_/D
   shift    SS  group_3_to_2                setup   3159.4 u_out.u_output_gate.u_icg/ENA                 hold    1294.5 u_out.skid_data[116]$_DFF_P_/D

DRC over more of the die
========================

The drc check runs the deck on 77 of the die's 384 windows of about 10 um,
drawn with a weight on signal wires. It was run alone on this layout with
six further seeds (``signoff run signoff/pontoon_cie.toml --only drc --seed
N``, each into its own folder, two or three threads each), and
``scripts/drc_windows.py`` named the windows that each draw checked:

.. code-block:: text

   seed   windows   not in an earlier draw   judged rules broken   stock-rule markers
   2      77        77                       0                     34,386 in 15 rules
   3      77        49                       0                     34,495 in 15 rules
   4      77        33                       0                     34,550 in 15 rules
   5      77        24                       0                     34,864 in 12 rules
   6      77        15                       0                     36,099 in 15 rules
   7      77        12                       0                     36,486 in 15 rules
   210 distinct windows of the die's 384 in the six draws

No window broke a judged rule, so no flow change followed. The draw of the
whole run (its default seed) was not counted in the union, because its
window files were overwritten before they were read. The 174 windows that
no draw reached were not checked, and the markers in rules that stock
blocks also break remain unjudged.

Pictures
========

.. image:: run13_route.png
   :width: 600

The routed layout without the M8 and M9 grid (above), with it, and the
global-routing congestion map (below), from ``make route-pictures``,
scaled to 800 pixels across.

.. image:: run13_grid.png
   :width: 600

.. image:: run13_congestion.png
   :width: 600
