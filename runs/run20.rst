.. =============================================================================
.. run20.rst    Release 2.0 layouts of both grades, runs 20 and 21
.. =============================================================================

====================================================
Runs 20 and 21: both grades laid out for release 2.0
====================================================

Runs 20 (1.0 GHz) and 21 (1.1 GHz) lay both grades out afresh from release
2.0's RTL, with release 1.4's outline, pins and pin order, the spare
clusters inserted before detailed placement, and ``scan_en`` repaired for
hold like every other path. Each ran ``make final`` (``make g1100-final``)
in the development tree at 8 threads on commit ``f06341e``'s sources, in
about three minutes a grade, and each final layout was then extracted by
sign-off (``--only parasitics``) and its views were written
(``make view-files``). The timing models committed in ``f47f7fa`` are
these views'.

Placement
=========

The placed database of each run, ``make timing`` (func mode at SS, with the
flow's placement parasitics, before repair), against the placed layouts of
the releases that release 1.4 started from:

.. code-block:: text

   figure                         run 13 (1.0)   run 20 (1.0)   run 15 (1.1)   run 21 (1.1)
   setup WNS func, placed         +9.8 ps        +35.2 ps       -100.4 ps      +25.7 ps
   setup WNS shift, placed        -              +288.5 ps      -              +356.6 ps
   setup WNS capture, placed      -              +845.4 ps      -              +766.1 ps
   synthesized cells              65,543         65,192         67,238         65,973

The figures of runs 13 and 15 are those of their records and of the run
table; their shift and capture slack at placement was not recorded.

Spares
======

``flow/spares.tcl`` chose the clusters from the global placement's
register places before detailed placement. Its log line and the floorplan
check's spare rules on the final layout (``make check-spares``, trial runs
at 4 threads, which placed every cell as the 8-thread runs did):

.. code-block:: text

   run 20   Spares: 61 clusters (54 on the grid, 7 along the zones), 1281 cells
            worst reach 17.78 um placed, 18.05 um final (rule 20 um)
   run 21   Spares: 62 clusters (54 on the grid, 8 along the zones), 1302 cells
            worst reach 18.94 um placed, 19.13 um final (rule 20 um)

Release 1.3 placed 61 clusters and 1,281 cells in each grade. The 1.1 GHz
grade's registers lie elsewhere near the keep-out's east edge, which takes
one more point (c20_r07 to c20_r09 against c20_r11 at 1.0 GHz). Its worst
reach leaves 0.87 um to the rule. 16 (run 20) and 12 (run 21) registers
lie beyond the 18 um for which points are added, all within 20 um.

Clock tree and hold
===================

The test modes' hold repair after the tree (``flow/mode_hold.tcl``) reads,
for the FF corner:

.. code-block:: text

   run 20   capture before: hold slow 13.1 fast -1.0 ps    after: hold slow 29.3 fast 15.0 ps
            shift   before: hold slow 30.7 fast 13.9 ps    after: hold slow 30.7 fast 15.0 ps
   run 21   capture before: hold slow 27.4 fast 6.5 ps     after: hold slow 27.4 fast 15.0 ps
            shift   before: hold slow 28.8 fast 13.0 ps    after: hold slow 28.8 fast 15.0 ps

``scan_en`` is repaired with the rest. A scratch timing of its paths alone
on placement parasitics gave +35.9 ps at FF in run 20 and +50.2 ps in run
21, against 4.97 and 15.3 ps in release 1.4's layouts.

Routing and final timing
========================

Detailed routing ended with 0 violations in both runs. The flow's own final
report (``6_finish.rpt``, flow parasitics) gives the worst setup of
+27.5 ps (run 20) and +14.9 ps (run 21). Sign-off's slack check on each
layout with its own extraction (``signoff run CONFIG --only
slack,electrical,corners``) passed 90 of 90 items, with the electrical and
corner checks, in both runs; its figures are given in the release 2.0 run
record.

Abstract
========

``make view-files`` wrote each grade's abstract from its layout. Both came
out byte for byte equal to the committed ``views/pontoon_cie.lef`` of
release 1.4, which stays as it is.

Not checked here
================

The whole sign-off, the own checks other than the spare, scan, Vt and
floorplan checks of the trial runs, the DRC and LVS, the drop and the views'
checks run in the release 2.0 run. Skew, drop, wire length and power of
these layouts are therefore not given here.
