.. =============================================================================
.. release_1_0.rst    Release 1.0 from a clean checkout
.. =============================================================================

==========================================
Release 1.0: clean checkout, sign-off pass
==========================================

Release 1.0 is commit ``8b5e595``. It was cloned into an empty folder with
an empty build folder, and ``make final``, ``make signoff`` and ``signoff
run signoff/pontoon_cie.toml --release`` ran one after the other at 8
threads, 79 minutes in all. The flow rebuilt the layout from the RTL in 7 minutes, and its
synthesized netlist, final DEF and final netlist are byte for byte those of
run 13, so run 13's stage figures, margins table, DRC draws and pictures
(``run13.rst``) hold for the release.

make signoff
============

``make signoff`` ran sign-off's extraction alone, built the hand-off views
from it, ran the whole sign-off command, and then the own checks and the
views' reports and checks. It exited 0 in 44 minutes. The whole run's lines
(``build/flow/signoff.log`` and ``report.json``):

.. code-block:: text

   PASS  slack        setup/func/SS   +38.7 ps  u_issue.active_k2[1][22] to u_issue.k2_high[1][22]
                      setup/shift/SS  +264.9 ps, setup/capture/SS +606.3 ps
                      hold/func/FF    +11.9 ps  u_recin.sample_c[2] to u_gather.raw_info[45] (SI)
   PASS  ir           drop/VDD 1.346 %, drop/VSS 1.6484 % (at most 2.4)
   PASS  power        52.98 mW on the workload at TT (memories 29.47 mW, an estimate)
   PASS  drc          258 rules on 77 of 384 windows; 34,217 markers in 15 stock rules not judged
   PASS  rtl          239 of 239 outputs proved; 523 of 37,774 compare points rest on
                      64 random runs of 20,000 cycles
   PASS  coverage     lines 99.2%, branches 96.4%
   PASS  mutants      30 of 30 (96.7% by the 12 runs alone, which bind at a release), 18 of 20
   PASS  rebuilt      the committed abstract and four timing models equal those built
   PASS  goals        die_area_um2 35794 (35790 to 35800), 2 clocks per cluster, latency 25
   PASS  record       17 of 17 figures within 2% of runs/signoff.csv (run 13)
   SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks on the same layout, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie.toml match the final layout
   0 chains failed (scan flush of 16 chains, 702 to 794 flip-flops)
   pass  SLVT 3.7% of 76654 cells, limit 28%
   pass  SS func  core_lite_skew     38.2 ps over 11837 sinks (243.3 to 281.5)
   pass  SS shift shift_group2_skew  21.1 ps over 2815 sinks (282.8 to 303.9), the worst group
   pass  SS func  port_registers_records  198 registers, worst -10.7 ps from the core_clk mean
   pass  VDD_drop  1.41% of 0.70 V at 66.23 mW (0.59% at the shift power alone), limit 3.0%
   pass  VSS_drop  2.02% of 0.70 V at 66.23 mW (0.84% at the shift power alone), limit 3.0%

TAP and memory BIST on the final netlist (``make check-netlist-bist``):

.. code-block:: text

   pass  IDCODE 0x10c1e001 read after jtag_trst_n with TCK stopped
   pass  BIST_STATUS 0x0001, 3395 core clocks after the request (7 status reads): done, no memory failed
   38 checks, 0 failed
   u_bank_s2_p1  pass  BIST_STATUS 0x0083, 3395 core clocks after the request (7 status reads):
                 done, fail of u_rowbuf.u_bank_s2_p1.u_ram as planted
   u_slice2      pass  BIST_STATUS 0x1003, ... done, fail of u_recq.u_slice2.u_ram as planted
   pass  TAP and memory BIST on .../6_final.v: 11 planted faults reported

The hand-off views (``build/views``) and their checks:

.. code-block:: text

   pass  size       LEF 231.768 x 154.44 um, DEF die 231.768 x 154.440 um
   pass  pins       0 of 675 differ in direction, use or shapes, or lie inside the outline
   pass  func SS    651 ports, 0 outside 5 ps, largest difference -0.55 ps (m_axis_res_tdata[129])
   pass  func FF    651 ports, 0 outside 5 ps, largest difference -0.54 ps (m_axis_res_tlast)
   pass  shift SS   667 ports, 0 outside 5 ps, largest difference -0.83 ps (s_axil_rdata[11])
   pass  shift FF   667 ports, 0 outside 5 ps, largest difference -0.53 ps (m_axis_res_tlast)

The views written were the GDS, the LEF abstract, the func and shift
timing models at SS and FF, the netlists without and with physical cells,
the SPEF of each corner, the constraints of the four modes, the scan chain
order, and the reports of timing, static drop and power. The drop reports
give, at the typical corner:

.. code-block:: text

   case                                   power mW     VDD %     VSS %   limit %
   workload                                  52.98     1.346     1.648       2.4
   shift                                     27.61     0.588     0.844         -
   workload at 1.25 x larger power           66.23     1.682     2.061       3.0
   shift at 1.25 x larger power              66.23     1.410     2.024       3.0

The VSS drop map of the workload, with the bump feed points:

.. image:: release_1_0_vss_drop.png
   :width: 500

The release run
===============

``signoff run signoff/pontoon_cie.toml --release`` then ran on the same
build (28 minutes at 8 threads) and applied the release bars. Its lines
(``build/flow/signoff_release``):

.. code-block:: text

   PASS  slack        setup/func/SS +38.7 ps, hold +11.9 ps, as in the run above
   PASS  mutants      29 of 30 by the bench's 12 runs alone (at least 85%), 18 of 20;
                      survivor 17 (u_pix.front_row[14] stuck at 0), which only run rows,
                      the second bench, catches
   PASS  rebuilt      5 of 5, PASS record 17 of 17, PASS goals 4 of 4
   SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs are on the layout of this commit, with an empty pending list.

DRC draws
=========

The whole run's own draw (its default seed) checked 77 windows, and with
the six further draws of run 13 the deck has run on 220 distinct windows of
the die's 384 of this layout (``scripts/drc_windows.py``). No judged rule
was broken in any of them. The other 164 windows were not checked.
