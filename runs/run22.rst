.. =============================================================================
.. run22.rst    Release 2.1 layouts of both grades, runs 22 and 23
.. =============================================================================

=====================================================
Runs 22 and 23: both grades laid out for release 2.1
=====================================================

Runs 22 (1.0 GHz) and 23 (1.1 GHz) lay both grades out afresh from the
RTL of release 2.1, which mends release 2.0's defects: the lite reset
during a commit's load, the throttle's lag at a row boundary, transfers
taken on the third edge of a reset window, the cluster read as its slot is
replaced outside the order rule, and the BIST status order at its
synchronizers. The outline, pins, pin order, flow settings and spare
insertion are release 2.0's. A new layout was chosen over a fix in the
metal layers, because the repairs touch seven units and synthesis adds
870 cells and 47 registers, which the spare clusters' fixed cells could
not build near each change. Each run is ``make final`` (``make
g1100-final``) at 8 threads in the development tree on commit
``bad1723``'s RTL, constraints and flow, which the later commits of the
release leave as they are, in about four minutes a grade.

Synthesis and placement
=======================

The placed database of each run, ``make timing`` (func mode at SS, with the
flow's placement parasitics, before repair), against runs 20 and 21 of
release 2.0:

.. code-block:: text

   figure                         run 20 (1.0)   run 22 (1.0)   run 21 (1.1)   run 23 (1.1)
   setup WNS func, placed         +35.2 ps       +14.7 ps       +25.7 ps       -3.3 ps
   setup WNS shift, placed        +288.5 ps      +298.7 ps      +356.6 ps      +367.9 ps
   setup WNS capture, placed      +845.4 ps      +808.9 ps      +766.1 ps      +721.9 ps
   hold WNS func, placed          +27.0 ps       +31.7 ps       +30.4 ps       +32.2 ps
   synthesized cells              65,192         66,062         65,973         66,197
   registers (synthesis)          11,901         11,948         -              -

Synthesis counts 66,062 cells and 11,948 registers at 1.0 GHz, 870 cells
and 47 registers more than release 2.0. The new registers are the eight
reset stages of the handshake registers, the pixel writer's ready of a
row's last beat, the BIST status clear, and the second sample of a tile's
first record. The 1.1 GHz grade's placed func setup of -3.3 ps (TNS
-7.8 ps) is repaired by the flow after the clock tree.

Spares, clock tree and hold
===========================

``flow/spares.tcl`` placed 62 clusters (54 on the grid, 8 along the zones)
and 1,302 cells in each grade, one cluster more than release 2.0's 1.0 GHz
layout. The test modes' hold repair after the tree (``flow/mode_hold.tcl``)
reads, for the FF corner:

.. code-block:: text

   run 22   capture before: hold slow 16.4 fast -1.8 ps    after: hold slow 29.3 fast 15.0 ps
            shift   before: hold slow 29.3 fast 13.7 ps    after: hold slow 29.3 fast 15.0 ps
   run 23   capture before: hold slow 8.4 fast 2.3 ps      after: hold slow 25.4 fast 15.0 ps
            shift   before: hold slow 30.6 fast 15.0 ps    after: hold slow 30.6 fast 15.0 ps

Routing and final timing
========================

Detailed routing ended with 0 violations in both runs. The flow's own
final report (``6_report.log``, flow parasitics) reads:

.. code-block:: text

   run 22   Final slow setup WNS  14.3 TNS 0.0  hold WNS 24.7     fast hold WNS  7.0
   run 23   Final slow setup WNS  12.2 TNS 0.0  hold WNS 36.3     fast hold WNS 12.4

Development sign-off
====================

Run 22 was signed off whole in the development tree (``make signoff-1000
SIGNOFF_FLAGS=--record``, 54 minutes), before the bench list and the
timing models were brought to it. It passed 27 checks and failed two:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 16 runs (at most 12)
   FAIL  rebuilt      1 of 5 items passed
           fail views/pontoon_cie_func_FF.lib: 1 entries differ from build/flow/views/pontoon_cie_func_FF.lib: (its groups)
   PASS  crossings    10 of 10 items passed
           note: listed with a reason, and not verified: other/rst_n
   PASS  slack        90 of 90 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The design check allows at most 12 bench runs in the design description,
which then held 16, so the four new runs went back out of it and into the
test command's ``make bench``. The rebuilt check compared the committed
models of release 2.0 with this layout's, which were then renewed from runs
22 and 23 (``make views-update``). Every own check passed. Run 23 was
extracted, its views written, and its timing, electrical, power, drop,
placement, size, routing, constraint and bench checks run with
``--record``. Both grades' abstracts equal the committed
``views/pontoon_cie.lef`` byte for byte.

The figures of these runs are given in the release 2.1 run record, whose
clean build laid out both grades again.
