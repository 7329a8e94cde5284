.. =============================================================================
.. README.rst    Table of layout runs and their records
.. =============================================================================

================
Pontoon-CIE runs
================

Every run of the flow that decided something is listed in this table, in
order, with the speed grade that it lays out. Timing is func mode at SS
(0.63 V, 100 C) with 5% derates and the 30 ps setup uncertainty, from the
placed or routed database named in the record. Cells are synthesized cells,
area is the standard-cell and macro area after synthesis. A dash marks a
figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 7 8 14 8 10 12 9 9 7 18

   * - Run
     - Grade (GHz)
     - Stage
     - LANES
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
   * - 01
     - 1.0
     - global placement
     - 2
     - -281
     - -118,466
     - +28
     - -
     - -
     - 60,697 / 15,074
   * - 02
     - 1.0
     - synthesis
     - 4
     - -
     - -
     - -
     - -
     - -
     - 75,442 / -
   * - 03
     - 1.0
     - global placement
     - 2
     - -133
     - -45,116
     - +28
     - -
     - -
     - 60,648 / 15,064
   * - 04
     - 1.0
     - global placement
     - 2
     - -142
     - -
     - -
     - -
     - -
     - 60,393 / 15,083
   * - 05
     - 1.0
     - global placement
     - 2
     - -43
     - -1,027
     - +30
     - -
     - -
     - 63,010 / 15,845
   * - 06
     - 1.0
     - global placement
     - 2
     - -138
     - -10,895
     - +24
     - -
     - -
     - 63,010 / 15,845
   * - 07
     - 1.0
     - global placement
     - 2
     - -168
     - -13,816
     - +27
     - -
     - -
     - 63,010 / 15,845
   * - 09
     - 1.0
     - placement repair
     - 2
     - -12
     - -
     - +27
     - -
     - -
     - 63,710 / 15,919
   * - 10
     - 1.0
     - routed, sign-off
     - 2
     - -44
     - -46
     - +7
     - 0
     - 0
     - 63,710 / 15,919
   * - 11
     - 1.0
     - routed, sign-off
     - 2
     - +21
     - 0
     - +8
     - 0
     - 0
     - 62,998 / 15,825
   * - 12
     - 1.0
     - routed, sign-off
     - 2
     - +24
     - 0
     - +6
     - 0
     - 0
     - 62,998 / 15,825
   * - 13
     - 1.0
     - global placement
     - 2
     - +10
     - 0
     - +34
     - -
     - -
     - 65,543 / 16,047
   * - 13
     - 1.0
     - routed, sign-off
     - 2
     - +39
     - 0
     - +12
     - 0
     - 0
     - 65,543 / 16,047
   * - 14
     - 1.1
     - global placement
     - 2
     - -403.5
     - -1,933
     - +30
     - -
     - -
     - 67,238 / 16,228
   * - 14
     - 1.1
     - routed, slack only
     - 2
     - +4.1
     - 0
     - +7.9
     - 0
     - 0
     - 67,238 / 16,228
   * - 15
     - 1.1
     - global placement
     - 2
     - -100.4
     - -2,656
     - +31
     - -
     - -
     - 67,238 / 16,228
   * - 15
     - 1.1
     - routed, sign-off
     - 2
     - +15.2
     - 0
     - +8.7
     - 0
     - 0
     - 67,238 / 16,228
   * - 16
     - 1.0
     - spare ECO, sign-off
     - 2
     - +38.7
     - 0
     - +5.0
     - 0
     - 0
     - 65,386 / 16,045
   * - 17
     - 1.1
     - spare ECO, sign-off
     - 2
     - +13.2
     - 0
     - +8.7
     - 0
     - 0
     - 67,238 / 16,228
   * - 18
     - 1.0
     - metal fix, sign-off
     - 2
     - +38.7
     - 0
     - +5.8
     - 0
     - 0
     - 65,190 / 16,032
   * - 19
     - 1.1
     - metal fix, sign-off
     - 2
     - +15.7
     - 0
     - +8.7
     - 0
     - 0
     - 65,572 / 16,083
   * - 20
     - 1.0
     - global placement
     - 2
     - +35.2
     - 0
     - +27.0
     - -
     - -
     - 65,192 / 16,037
   * - 20
     - 1.0
     - routed, flow's report
     - 2
     - +27.5
     - 0
     - +10.2
     - -
     - 0
     - 65,192 / 16,037
   * - 21
     - 1.1
     - global placement
     - 2
     - +25.7
     - 0
     - +30.4
     - -
     - -
     - 65,973 / 16,138
   * - 21
     - 1.1
     - routed, flow's report
     - 2
     - +14.9
     - 0
     - +9.4
     - -
     - 0
     - 65,973 / 16,138
   * - 22
     - 1.0
     - global placement
     - 2
     - +14.7
     - 0
     - +31.7
     - -
     - -
     - 66,062 / 16,127
   * - 22
     - 1.0
     - routed, flow's report
     - 2
     - +14.3
     - 0
     - +7.0
     - -
     - 0
     - 66,062 / 16,127
   * - 22
     - 1.0
     - routed, sign-off
     - 2
     - +28.1
     - 0
     - +8.2
     - 0
     - 0
     - 66,062 / 16,127
   * - 23
     - 1.1
     - global placement
     - 2
     - -3.3
     - -7.8
     - +32.2
     - -
     - -
     - 66,197 / 16,162
   * - 23
     - 1.1
     - routed, flow's report
     - 2
     - +12.2
     - 0
     - +12.4
     - -
     - 0
     - 66,197 / 16,162
   * - 23
     - 1.1
     - routed, sign-off
     - 2
     - +15.6
     - 0
     - +10.4
     - 0
     - 0
     - 66,197 / 16,162

The records are:

- ``run01.rst``: first placement of the full design, scan groups out of
  balance.
- ``run02.rst``: cell counts at each LANES setting that meets the
  throughput target, and the choice of LANES = 2.
- ``run03.rst``: guard minimum over two clocks, synthesis with the
  sign-off derate, scan groups balanced.
- ``run04.rst``: synthesis aimed at 80% of the period, rejected.
- ``run05.rst``: placement after the RTL re-pipelining.
- ``run06.rst``: scan groups assigned again, by count and by region
  (runs 06 and 07).
- ``run08.rst``: relaxation removed and repair at placement (runs 08 and
  09).
- ``run10.rst``: first routed layout and whole sign-off run.
- ``run11.rst``: the record-row RTL change, the power grid of strap pairs
  every 6.25 um, and the second whole sign-off run.
- ``run12.rst``: the clk port buffer; the whole sign-off passes, and its
  figures are recorded in ``signoff.csv``.
- ``run13.rst``: synthesis on the functional clocks with port budgets from
  the registers' edge, hold repaired to 15 ps, margins by path class, and
  six further DRC draws; the whole sign-off passes.
- ``release_1_0.rst``: release 1.0 from a clean checkout, ``make signoff``
  and the release run, both passing on run 13's layout.
- ``release_1_0_1.rst``: release 1.0.1, ``scan_en`` timed in capture mode
  on run 13's layout, from a clean checkout.
- ``release_1_1.rst``: release 1.1, the no-call tie as a functional ECO on
  release 1.0.1's layout, with its own sign-off configuration, from a
  clean checkout.
- ``run14.rst``: the 1.1 GHz grade, synthesized for 909 ps and laid out
  with release 1.1's floorplan (runs 14 and 15); run 15 takes release 1.1's
  pins from its abstract and is the grade's layout.
- ``release_1_2.rst``: release 1.2, the 1.1 GHz grade signed off beside
  release 1.1 from a clean checkout.
- ``run16.rst``: spare cells added to both grades' signed-off layouts as a
  placement ECO (runs 16 and 17), with the DRC deck's further draws on
  each spare layout.
- ``release_1_3.rst``: release 1.3, the two spare layouts signed off from a
  clean checkout as the shipping layouts of both grades.
- ``run18.rst``: the counter-saturation fix of release 1.4 joined from the
  spares of both grades by metal alone (runs 18 and 19), their sign-off
  runs and DRC draws.
- ``release_1_4.rst``: release 1.4, the two fixed layouts signed off from a
  clean checkout, the 1.1 GHz grade passing and the 1.0 GHz grade failing
  on one undecided equivalence point.
- ``release_1_4_1.rst``: release 1.4.1, hand-off documents and CI with the
  layouts unchanged; both fixed layouts rebuilt byte for byte and signed
  off again, with the same outcome as release 1.4.
- ``release_1_4_2.rst``: release 1.4.2, each grade's fix reference
  synthesized following the record of its layout's synthesis; layouts
  unchanged.
- ``run20.rst``: release 2.0's layouts of both grades from one RTL, with
  the spares inserted by the flow (runs 20 and 21).
- ``release_2_0.rst``: release 2.0, both grades laid out from one RTL and
  signed off from a clean checkout.
- ``run22.rst``: release 2.1's layouts of both grades from the mended RTL
  (runs 22 and 23), with run 22's development sign-off.
- ``release_2_1.rst``: release 2.1, both grades laid out again and signed
  off from a clean checkout.

``signoff.csv`` is written by the sign-off command's ``--record`` and is
not edited by hand. The rows named ``pontoon_cie`` and ``pontoon_cie_1100``
are those of release 2.1's layouts, runs 22 and 23, written on the
development tree by ``make signoff-1000 SIGNOFF_FLAGS=--record`` (run 22)
and by ``signoff run signoff/pontoon_cie_1100.toml --only
parasitics,slack,clocks,electrical,power,ir,placement,size,routing,sdc,constrained,exceptions,corners,bench
--record`` (run 23). Before release 2.1 they were those of runs 20 and 21,
and before release 2.0 those of
run 13's layout with the constraints of release 1.0.1 and of the 1.1 GHz
grade's layout of run 15. The rows named ``pontoon_cie_eco`` are those of
the ECO layout of release 1.1, whose configuration stands at its commit.
The rows named ``pontoon_cie_spare`` and ``pontoon_cie_1100_spare`` are
those of the spare layouts of runs 16 and 17, and the rows named
``pontoon_cie_metal`` and ``pontoon_cie_1100_metal`` those of the fixed
layouts of runs 18 and 19, whose configurations stand at the commits of
releases 1.4 to 1.4.2.
