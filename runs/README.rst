.. =============================================================================
.. README.rst    Table of layout runs and their records
.. =============================================================================

================
Pontoon-CIE runs
================

Every run of the flow that decided something is listed in this table, in
order. Timing is func mode at SS (0.63 V, 100 C) with 5% derates and the
30 ps setup uncertainty, from the placed or routed database named in the
record. Cells are synthesized cells, area is the standard-cell and macro
area after synthesis. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 12 9 9 8 20

   * - Run
     - Stage
     - LANES
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
   * - 01
     - global placement
     - 2
     - -281
     - -118,466
     - +28
     - -
     - -
     - 60,697 / 15,074
   * - 02
     - synthesis
     - 4
     - -
     - -
     - -
     - -
     - -
     - 75,442 / -
   * - 03
     - global placement
     - 2
     - -133
     - -45,116
     - +28
     - -
     - -
     - 60,648 / 15,064
   * - 04
     - global placement
     - 2
     - -142
     - -
     - -
     - -
     - -
     - 60,393 / 15,083
   * - 05
     - global placement
     - 2
     - -43
     - -1,027
     - +30
     - -
     - -
     - 63,010 / 15,845
   * - 06
     - global placement
     - 2
     - -138
     - -10,895
     - +24
     - -
     - -
     - 63,010 / 15,845
   * - 07
     - global placement
     - 2
     - -168
     - -13,816
     - +27
     - -
     - -
     - 63,010 / 15,845
   * - 09
     - placement repair
     - 2
     - -12
     - -
     - +27
     - -
     - -
     - 63,710 / 15,919
   * - 10
     - routed, sign-off
     - 2
     - -44
     - -46
     - +7
     - 0
     - 0
     - 63,710 / 15,919
   * - 11
     - routed, sign-off
     - 2
     - +21
     - 0
     - +8
     - 0
     - 0
     - 62,998 / 15,825
   * - 12
     - routed, sign-off
     - 2
     - +24
     - 0
     - +6
     - 0
     - 0
     - 62,998 / 15,825
   * - 13
     - global placement
     - 2
     - +10
     - 0
     - +34
     - -
     - -
     - 65,543 / 16,047
   * - 13
     - routed, sign-off
     - 2
     - +39
     - 0
     - +12
     - 0
     - 0
     - 65,543 / 16,047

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

``signoff.csv`` is written by the sign-off command's ``--record`` and is
not edited by hand. The rows named ``pontoon_cie`` are those of run 13's
layout with the constraints of release 1.0.1, and the rows named
``pontoon_cie_eco`` those of the ECO layout of release 1.1.
