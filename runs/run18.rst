.. =============================================================================
.. run18.rst    Counter-saturation fix on both grades, runs 18 and 19
.. =============================================================================

===================================================
Runs 18 and 19: counter-saturation fix, metal only
===================================================

Runs 18 and 19 join the counter-saturation interrupt and the new ID from
the spares of each grade's spare layout by metal alone (specification,
section 15). Run 18 starts from the 1.0 GHz grade's spare layout
(``build/flow/spare``) and run 19 from the 1.1 GHz grade's
(``build/g1100/spare``), each as make rebuilds it. ``eco/metal_logic.py``
wrote each grade's plan in about 5 s and ``eco/metal_fix.tcl`` ran at 8
threads in about 10 s (``make metal``, ``make g1100-metal``).

Plan
====

The plan reads the counters' incrementer carries for the 15 low bits, so
the saturation detect is one OAI22, and 15 gates serve the 1.0 GHz grade.
The 1.1 GHz netlist has no net of the write data bit 3 and none of the
word-3 read decode, so the plan builds them and takes 18 gates. Of the
nets that matched the lite reset on the random vectors, 91 (1.0 GHz) and
104 (1.1 GHz) read the write path as well, a reset merged with a rare write
condition, and the comparison on every assignment of their inputs rejected
them. A first plan, which took the nearest of them, failed sign-off's
equivalence check on the registers that it fed. The write
decodes of IRQ_STATUS and IRQ_ENABLE read 30 inputs and rest on the
vectors and the equivalence checks.

ECO
===

Each fix's report (``metal_report.txt`` in the fix's folder) reads:

.. code-block:: text

   figure                                       run 18 (1.0 GHz)   run 19 (1.1 GHz)
   spare gates, spare flip-flops used           15, 2              18, 2
   clusters used                                4                  4
   cells added, moved, resized, removed         0                  0
   nets rerouted (new nets among them)          49 (17)            54 (20)
   unchanged nets whose wires moved             0                  0
   nets held as special wiring                  16,855             13,794
   router's own DRC markers, before and after   4, 4               4, 4
   layers of the changed wires                  M1 to M7, V1 to V6 M1 to M7, V1 to V6

The router's own last count in each log includes the held copies, which
overlap their nets' own wires and read as cut shorts; ``check_drc`` on the
database after the copies are removed gives the 4 markers of the start.
The status flip-flop went into chain 12 in both grades and the enable
flip-flop into chain 14 (1.0 GHz) or 13 (1.1 GHz), each between two
neighbours on its lite leaf net within 1.7 um (integration notes, section
13.2).

Equivalence
===========

``make metal-equiv`` proved each fixed layout equal to the doubly patched
RTL in about 3 minutes, with the two spare flip-flops renamed in its copy
of the layout's netlist to the registers that they hold (log excerpt in
``tools/logs/metal_equiv.txt``). Sign-off's equivalence check pairs
registers by name with the fresh synthesis, so its netlist copy names the
two registers as the spares (``make metal-synth-named``). In the 1.1 GHz
grade it passed. In the 1.0 GHz grade it proved every point but one, the
next state of ``u_issue.k2_low[3][17]``, a register that the fix does not
touch, which stays undecided at patience 1, 4 and 16 and at 3, 8 and 12
threads. ``make metal-exhaustive`` compares that register's next state in
the fixed layout and the fresh synthesis on all 2^24 assignments of its 24
inputs and finds them equal, and the item stands in ``signoff/pending``
with that reason.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off of run 18
and then of run 19, each with the own checks and the views taken from it.
Both runs read ``views/`` and ``views/pontoon_cie_1100/`` as they stood,
the spare layouts' models, so the rebuilt check failed on the four timing
models of each grade, as it must before the models are renewed; the models
of these runs are committed with this record. The abstract was equal. The
checks' results are given in this table.

.. code-block:: text

   check        run 18 (1.0 GHz)                       run 19 (1.1 GHz)
   rebuilt      FAIL 1 of 5 (the four models, renewed)  FAIL 1 of 5 (the four models, renewed)
   equiv        OPEN 5 of 6 (u_issue.k2_low[3][17]     PASS 6 of 6
                undecided, signoff/pending)
   every other  PASS (28 checks)                        PASS (28 checks)
   verdict      SIGNOFF FAIL: failed rebuilt, open      SIGNOFF FAIL: failed rebuilt
                equiv

The figures of the two runs against the spare layouts of runs 16 and 17
are given in this table, from ``runs/signoff.csv`` and the own checks.

.. code-block:: text

   figure                                 run 16     run 18     run 17     run 19
   setup at SS, func (ps)                 +38.7      +38.7      +13.2      +15.7
   hold, worst of every mode (ps)         +4.96      +5.77      +8.7       +8.7
   hold at FF outside scan_en (ps)        +11.9      +11.9      +8.7       +8.7
   workload power, TT (mW)                52.99      52.99      58.73      58.73
   static drop, sign-off (%)              1.65       1.65       1.81       1.81
   core and lite skew, SS (ps)            38.2       36.9       26.2       28.6
   port registers from the mean (ps)      10.7       9.8        9.2        9.2
   wire length (um)                       460,628    461,076    463,978    464,559
   nets rerouted (sign-off's count)       265        49         257        54
   group 3 chains                         793 794 794 794   794 794 795 794   793 794 794 794   794 795 794 794

The hold figure of every mode is capture at FF, from ``scan_en`` to a scan
enable, in both runs of the 1.0 GHz grade. In the 1.1 GHz grade func setup
rose from +13.2 to +15.7 ps with the same data path, since the port
budget's reference register at the mean clock arrival changed again.

Paths through the used spares
-----------------------------

``make metal-timing`` reported, on each run's own extraction, the worst
path through each used spare in each mode at SS and FF. The worst of them
are given in this table (ps).

.. code-block:: text

   grade     worst setup, SS           worst hold, FF        hold bar at FF
   1.0 GHz   +147.3 (func, mbist)      +19.5                 11.9
   1.1 GHz   +137.4 (func, mbist)      +21.8                 8.7

The scan enable pins of the new flip-flops hold +173.2 and +74.5 ps in
capture mode at FF (1.0 GHz), against +152.1 and +60.5 ps for the worst
other pin on their nets, and +131.8 and +153.6 ps (1.1 GHz) against +117.8
and +141.4 ps.

DRC draws
=========

The drc check of a whole run draws 77 of the die's 384 windows, and the
draws follow the seed alone, so they are those of release 1.3's record.
``make metal-windows`` lists the windows that hold a wire of a changed net,
17 in the 1.0 GHz grade and 22 in the 1.1 GHz grade, and ``make
metal-drc-cover`` those that the draws reached. On run 18 nine further
draws ran (seeds 2 to 10, ``signoff run signoff/pontoon_cie_metal.toml
--only drc --seed N``, two threads each), and no draw broke a judged rule:

.. code-block:: text

   build/flow/signoff_metal/drc: 77 windows, 77 not in the runs above
   build/flow/metal_drc/seed2/drc: 77 windows, 52 not in the runs above
   build/flow/metal_drc/seed3/drc: 77 windows, 33 not in the runs above
   build/flow/metal_drc/seed4/drc: 77 windows, 22 not in the runs above
   build/flow/metal_drc/seed5/drc: 77 windows, 14 not in the runs above
   build/flow/metal_drc/seed6/drc: 77 windows, 14 not in the runs above
   build/flow/metal_drc/seed7/drc: 77 windows, 8 not in the runs above
   build/flow/metal_drc/seed8/drc: 77 windows, 7 not in the runs above
   build/flow/metal_drc/seed9/drc: 77 windows, 7 not in the runs above
   build/flow/metal_drc/seed10/drc: 77 windows, 7 not in the runs above
   241 distinct windows of the die's 384 in 10 runs
   16 of the 17 needed windows reached; not reached: (15 9)

On run 19 only the whole run's own draw finished in time; further draws
with seeds 2 and 3 were still running when this record was written. The
whole run's draw reached 3 of the 22 windows; the other 19, (14 7) to
(14 13), (15 8), (15 9), (15 11), (15 13) to (15 15), (16 9), (16 10) and
(16 12) to (16 15), were not checked by DRC.

Not checked
===========

- Window (15 9) of run 18 and 19 windows of run 19 that hold a changed
  wire were not reached by any DRC draw; at most twelve draws a grade are
  planned, two more for run 18 and up to eleven for run 19.
- Release 1.4's run from a clean checkout was not made.
- Sign-off's equivalence check of run 18 leaves one register undecided
  (``signoff/pending``).
- The memories' timing and power are estimates, as in every earlier run.
- The scan flush and the netlist BIST run without cell delays.

Own checks
==========

Every own check of ``make signoff-metal`` passed on run 18 but the chain
listing check, which took the used flip-flops from the wrong column of the
used-spare list and so failed the good listing. The check was mended and
run again by hand on the same layout: it passes the good listing and still
fails a listing with a dropped register. The figures of the own checks of
run 18 are: SLVT 3.7% of 76,693 cells (1,264 unused spares apart); core and
lite skew 36.9 ps at SS; shift group skew at most 21.1 ps; port registers
within 9.8 ps of their clock's mean; static drop at 1.25 times the larger
of workload and shift power 1.41% (VDD) and 2.02% (VSS); the scan flush of
all 16 chains, chain 12 now of polarity 0 and chain 14 of polarity 1; the
memory BIST and TAP on the final netlist, done with no memory failing; the
floorplan check with the used spares, 0 rules failed, group 3 at 794, 794,
795 and 794; ``make metal-equiv`` equivalent; ``make metal-exhaustive``
equal on 16,777,216 assignments, and its bad case differing.
