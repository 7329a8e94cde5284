.. =============================================================================
.. release_1_2.rst    Release 1.2, the 1.1 GHz speed grade
.. =============================================================================

========================================
Release 1.2: the 1.1 GHz speed grade
========================================

Release 1.2 is commit ``f8e205b``. It adds the 1.1 GHz grade,
``pontoon_cie_1100``: release 1.1's RTL with the tie patch, synthesized for
a 909 ps core clock and laid out again with release 1.1's outline,
floorplan, pins and pin order (specification, section 13; integration
notes, section 11). The layout is run 15 (``runs/run14.rst``). Release 1.1
stays the 1.0 GHz grade. The commit was cloned into an empty folder with an
empty build folder, and ``make signoff`` and ``signoff run
signoff/pontoon_cie_1100.toml --release`` ran one after the other at 8
threads, 185 minutes in all (151 and 34).

The 1.0 GHz grade
=================

``make signoff`` first rebuilt release 1.1 and signed it off as released.
The constraints now take the core period from ``CORE_PERIOD_PS``, and with
1000 the synthesized netlist, the released layout's final DEF and its
netlist came out byte for byte as before. Both runs' figures stayed within
the record check.

.. code-block:: text

   make signoff-eco   SIGNOFF PASS pontoon_cie_eco: 31 passed; not applicable: antenna, levels, faults
                      PASS frozen 6 of 6, PASS goals 8 of 8, PASS rebuilt 5 of 5, PASS record 18 of 18
                      setup/func/SS +38.7 ps, hold/capture/FF +4.97 ps (scan_en), 52.99 mW
   make signoff-base  SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults
                      PASS rebuilt 5 of 5 (views/base against build/views_base), PASS record 18 of 18

Every own check of both passed; the only failure in the log is the
traded chain order of ``check-eco-chains-bad``, which must fail.

The 1.1 GHz grade
=================

``make signoff`` then ran ``make signoff-1100``: synthesis of the patched
copy for 909 ps, the grade's flow with its pins fixed from
``views/pontoon_cie.lef``, sign-off's extraction, the views, the whole
sign-off command under ``signoff/pontoon_cie_1100.toml``, the own checks
and the views' checks. The layout's final DEF is byte for byte that of run
15. The whole run's lines (``build/g1100/signoff.log``):

.. code-block:: text

   PASS  frozen       4 of 4: ports, pins, pin_order, outline of release 1.1's final DEF
   PASS  rebuilt      5 of 5: views/pontoon_cie.lef and views/pontoon_cie_1100/*.lib
   PASS  slack        90 of 90: setup/func/SS +15.2 ps, hold/func/FF +8.7 ps
   PASS  power        58.73 mW on the workload at TT, clk at 0.909 ns, lite_clk at 1.818 ns
   PASS  ir           drop/VDD 1.3874 %, drop/VSS 1.8064 % (at most 2.4)
   PASS  coverage     lines 99.2%, branches 96.4%
   PASS  mutants      30 of 30, 18 of 20
   PASS  goals        4 of 4; PASS record 18 of 18 within runs/signoff.csv
   SIGNOFF PASS pontoon_cie_1100: 31 passed; not applicable: antenna, levels, faults

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_1100.toml match the final layout
   0 chains failed (scan flush of the 16 chains on the grade's netlist)
   pass  TAP and memory BIST on the grade's 6_final.v at 0.909 ns: 11 planted faults reported
   pass  SLVT 5.6% of 79194 cells, limit 28%
   pass  SS func  core_lite_skew   26.3 ps over 11837 sinks (264.8 to 291.1)
   pass  FF func  core_lite_skew   17.7 ps over 11837 sinks (156.9 to 174.7)
   pass  VDD_drop  1.59% of 0.70 V at 73.41 mW, VSS_drop 2.28%, limit 3.0%
   pass  func SS  651 ports, 0 outside 5 ps, largest difference -0.54 ps (views against flat timing)

The worst paths before and after closure are given in this table. Before
closure is the estimate scaled from run 13 (specification, section 13.3)
and the placed layout of run 15 before repair, with ideal clocks; after is
this sign-off run.

.. code-block:: text

   stage                     corner  check   slack      path
   run 13 scaled to 909 ps   SS      setup   -52.8 ps   u_issue.active_k2[1][22] to u_issue.k2_high[1][22]
   placed, before repair     SS      setup  -100.4 ps   u_phase.term_partial[0][16] to u_phase.g_pass[1].pass_corrected[4]
   sign-off                  SS      setup   +15.2 ps   s_axis_rec_tvalid to u_recin.record_intensity[102]
   sign-off                  SS      hold    +25.9 ps   u_phase.term_carry[0][13] to u_phase.k3[2][9]
   sign-off                  FF      setup  +189.5 ps   s_axis_pix_tvalid to u_pix.beat_data[107]
   sign-off                  FF      hold     +8.7 ps   u_rowbuf.nb_top_odd[40] to u_gather.operand_digits[0][3][18]
   sign-off, capture         FF      hold    +15.3 ps   scan_en to u_call.call_data[131] (SE), make g1100-margins

The release run
===============

``signoff run signoff/pontoon_cie_1100.toml --release`` then ran on the
same build (34 minutes at 8 threads) and applied the release bars. Its lines
(``build/signoff/pontoon_cie_1100``):

.. code-block:: text

   PASS  frozen       4 of 4; PASS rebuilt 5 of 5; PASS record 18 of 18
   PASS  slack        90 of 90: setup/func/SS +15.2 ps, hold/func/FF +8.7 ps, as in the run above
   PASS  coverage     3 of 3
   PASS  mutants      29 of 30 by the bench's 12 runs alone, 18 of 20; survivor 17
                      (u_pix.front_row[14] stuck at 0), which only run rows, the second
                      bench, catches, and the two control mutants that survive in release 1.1 too
   SIGNOFF PASS pontoon_cie_1100: 31 passed; not applicable: antenna, levels, faults

Before and after
================

The 1.0 GHz layout (release 1.1) and the 1.1 GHz layout (this release) are
compared in this table, from this release's sign-off runs.

.. code-block:: text

   figure                               1.0 GHz (release 1.1)   1.1 GHz (release 1.2)
   core_clk / lite_clk                  1,000 / 2,000 ps        909 / 1,818 ps
   setup func SS                        +38.7 ps                +15.2 ps
   hold FF                              +4.97 ps (scan_en)      +8.7 ps (scan_en +15.3 ps)
   synthesized cells (sign-off count)   65,375                  67,227
   placed cells                         76,676                  79,194
   SLVT share                           3.7%                    5.6%
   workload power, TT                   52.99 mW                58.73 mW
   drop at the workload, VDD / VSS      1.35% / 1.65%           1.39% / 1.81%
   drop at 1.25 x, shift scaled         1.41% / 2.02%           1.59% / 2.28%
   core and lite skew, SS / FF          38.2 / 19.8 ps          26.3 / 17.7 ps
   abstract, pins, pin order, outline   views/pontoon_cie.lef   equal

Picture
=======

The routed layout of the 1.1 GHz grade without the M8 and M9 grid (run 15,
whose final DEF this release rebuilt byte for byte):

.. image:: run15_route.png
   :width: 600

Not checked
===========

- The DRC deck ran on 77 of the 384 windows in each grade's run; the other
  windows and the markers of the 13 to 15 rules that stock blocks also
  break were not judged.
- The memories' timing and power are estimates (typical views, the
  specification's figures), so the paths through them, the power and the
  drop are estimates in both grades.
- The scan flush and the netlist BIST run without cell delays.
- The tie tiles of ``fullscale`` and ``backpressure`` ran in neither grade's
  sign-off bench and gate-level checks. The design descriptions of the
  patched copies kept the frozen testbench folder as the include path, so
  the checks read the frozen include files, which hold the runs (corrected
  after release 1.3 in commit ``2412973``).
