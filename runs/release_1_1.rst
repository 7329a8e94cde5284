.. =============================================================================
.. release_1_1.rst    Release 1.1, the no-call tie ECO
.. =============================================================================

==================================================
Release 1.1: no-call on a tie, as a functional ECO
==================================================

Release 1.1 is commit ``bb8d73d``. A cluster whose two largest
corrected intensities X(t-1) are equal now gets no-call flag 1
(specification, section 2.6). The block had been handed off, so the change
is made as an ECO on the routed layout of release 1.0.1: the frozen RTL and
the flow's scripts stay as they are, make rebuilds the released database,
and ``eco/no_call_tie.tcl`` changes it. It was cloned into an empty folder
with an empty build folder, and ``make signoff`` and ``signoff run
signoff/pontoon_cie_eco.toml --release`` ran one after the other at 8
threads, 82 minutes in all.

The change
==========

In ``u_call`` the no-call register ``scaled_no_call`` takes
``rank_largest[15] | (rank_largest == 0)``, and ``rank_largest`` and
``rank_second`` are registered one stage earlier. The patch in
``eco/rtl.patch`` adds the term ``rank_second == rank_largest``. The model
(``eco/model.patch``) and the testbench (``eco/bench.patch``) change with
it, and ``make eco-rtl`` applies the three patches to a copy of the frozen
sources. The testbench adds a tile of 36 directed cases to run
``fullscale`` and a tile of 160 records with narrow intensities to run
``backpressure``. On the frozen RTL, ``backpressure``, ``fullscale`` and
``tap`` fail (``tap`` meets one tie by chance in its traffic); on the
patched RTL every run passes.

Before the layout work, the patched copy was synthesized with the
release's synthesis script and settings (``make eco-synth``): 65,386 cells
and 11,899 registers, against 65,543 and 11,899 for the frozen RTL. The
netlists differ in many places, not only in ``u_call``. The equivalence
check of the ECO layout, the start netlist with the ECO's cells, against
the patched RTL with the fresh synthesis' hints (``make eco-equiv``),
passed in 30 s with ``scan_en`` held at 0 and the eleven memories compared
at their pins (log excerpt in ``tools/logs/eco_equiv.txt``). The 88,646
instances that it left out of the layout's netlist are the fill, decap and
tap cells. The same
check on the start layout without the ECO, and on the ECO layout against
the frozen RTL, did not pass: each ended undecided (exit 2) after about 13
minutes, which counts as a failure, and neither named the differing
register. Sign-off's own equivalence check, register by register against
the fresh synthesis, matched all 11,913 registers' next states, so
``u_call``'s carry-save rows were formed as in the release and no register
had to be listed as retimed for it. The ECO's configuration lists only the
base call's carry-save rows (``scaled_sum`` and ``scaled_carry``) as
retimed for the RTL check, not the whole unit as the released
configuration does, so that the no-call register is proved there too.

The ECO
=======

``make eco`` runs ``eco/no_call_tie.tcl`` on the final database as make
rebuilds it and writes the ECO's DEF, netlists, database and GDS into
``build/flow/eco``. The script finds the 16 ``rank_largest`` and 16
``rank_second`` registers and ``scaled_no_call`` by name, and works out from
the cells' functions which of them hold the complement: all 32 rank
outputs carry the complement, so every compare is an XNOR2, and the no-call
register's D carries the value, so the join is an OR2. It then places 22
cells next to the registers (16 XNOR2x1, 5 AND4x1, 1 OR2x2), taking out the
43 fill and decap cells under them and no other cell, connects the
register's input, destroys and routes again the wires of the 55 nets that
it touched (global route between ``-start_incremental`` and
``-end_incremental``, then detailed route), fills the 32 gaps left, and
connects the supplies. The layout script takes 15 s and the GDS merge 13 s.

The router also moved the wires of 12 nets next to the touched ones, so 67
nets were rerouted in all. The router's own check gives the same 4
markers before and after, zero-length end-of-line markers of VSS on M2 at
the keep-out's corners, which stand in the released layout too and which
sign-off's routing check passes. No timing repair was needed. The chain
order traced in the ECO layout equals the start layout's
(``make check-eco-chains``), and ``make check-eco-chains-bad`` fails a
reference with two flip-flops of chain 0 traded.

The ECO region before and after, cells only, with the rank and no-call
registers in one colour and the new cells in another, drawn by ``make
eco-pictures`` from the same ECO layout built in the working tree:

.. image:: release_1_1_eco_before.png
   :width: 400

.. image:: release_1_1_eco_after.png
   :width: 400

Sign-off of the ECO layout
==========================

``make signoff`` rebuilt the released layout (synthesis and the flow),
applied the ECO, synthesized the patched copy, ran sign-off's extraction
of the ECO layout alone, built the hand-off views from it, ran the whole
sign-off command under ``signoff/pontoon_cie_eco.toml``, and then the own
checks, the chain order check, the changed path's timing, and the views'
reports and checks, all on the ECO layout. It exited 0 in 52 minutes. The
whole run's lines (``build/flow/signoff.log`` and ``report.json``):

.. code-block:: text

   PASS  frozen       ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   PASS  goals        cells_added 22 (1 to 30), cells_moved 0 (at most 0),
                      nets_rerouted 67 (at most 80); cells_removed 0, cells_resized 0
   PASS  equiv        11,913 of 11,913 registers' next states proved equal to the
                      patched RTL synthesized afresh
   PASS  rtl          11,479 of 11,999 registers proved; 0 differences in 64 random runs
   PASS  bench        18 of 18
   PASS  gatesim      24 of 24, the fresh synthesis and the ECO netlist
   PASS  coverage     lines 99.2%, branches 96.4%
   PASS  mutants      30 of 30, 18 of 20
   PASS  slack        setup/func/SS +38.7 ps, hold/capture/FF +4.97 ps (scan_en), as before
   PASS  ir           drop/VDD 1.346 %, drop/VSS 1.6486 % (at most 2.4)
   PASS  power        52.99 mW on the workload at TT
   PASS  drc          258 rules on 77 of 384 windows; 34,217 markers in 15 stock rules not judged
   PASS  rebuilt      the committed abstract and four timing models equal those built
   PASS  record       18 of 18 figures within 2% of runs/signoff.csv
   SIGNOFF PASS pontoon_cie_eco: 31 passed; not applicable: antenna, levels, faults

The own checks on the ECO layout, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie.toml match the final layout
   0 chains failed (scan flush of the 16 chains on the ECO netlist)
   pass  TAP and memory BIST on build/flow/eco/6_final.v: 11 planted faults reported
   pass  SLVT 3.7% of 76676 cells, limit 28%
   pass  SS func  core_lite_skew     38.2 ps over 11837 sinks (243.3 to 281.5)
   pass  VDD_drop  1.41% of 0.70 V at 66.23 mW, VSS_drop 2.02%, limit 3.0%
   pass  scan chain order of the ECO layout equals the start layout's
   FAIL  scan chain order ... differs from traded_order.txt   (the bad case, as it must)
   pass  func SS  651 ports, 0 outside 5 ps, largest difference -0.55 ps (views against flat timing)

The changed path, through the new join into ``scaled_no_call``, in func
mode with the ECO run's parasitics (``make eco-timing``):

.. code-block:: text

   ECO func    SS  setup    544.6 ps  u_call.rank_second[13] to u_call.scaled_no_call/D
   ECO func    SS  hold     146.6 ps  u_call.rank_largest[15] to u_call.scaled_no_call/D
   ECO func    FF  setup    769.6 ps  u_call.rank_second[13] to u_call.scaled_no_call/D
   ECO func    FF  hold      58.8 ps  u_call.rank_largest[15] to u_call.scaled_no_call/D

Before and after
================

The figures of the released layout and of the ECO layout are given in this
table, from the release 1.0.1 run and this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - placed cells
     - 76,654
     - 76,676 (22 added, 0 moved, removed or resized)
   * - cell area
     - 11,538.2 um2
     - 11,541.6 um2
   * - wire length
     - 459,340 um
     - 459,552 um (67 nets rerouted)
   * - worst setup (func, SS), worst hold (capture, FF)
     - +38.7 ps, +4.97 ps
     - +38.7 ps, +4.97 ps
   * - power on the workload
     - 52.98 mW
     - 52.99 mW
   * - static drop VDD, VSS
     - 1.346%, 1.6484%
     - 1.346%, 1.6486%
   * - synthesized netlist for the equivalence check
     - 65,532 cells (the frozen RTL)
     - 65,375 cells (the patched RTL, afresh)
   * - no-call on a tie with v1 > 0
     - no (a call of the lowest tied channel)
     - yes

The release run
===============

``signoff run signoff/pontoon_cie_eco.toml --release`` then ran on the
same build (39 minutes at 8 threads) and applied the release bars. Its
lines (``build/flow/signoff_release``):

.. code-block:: text

   PASS  frozen       0 changes; PASS goals 8 of 8 (cells_added 22, cells_moved 0, nets_rerouted 67)
   PASS  slack        setup/func/SS +38.7 ps, hold/capture/FF +4.97 ps, as in the run above
   PASS  mutants      29 of 30 by the bench's 12 runs alone (at least 85%), 18 of 20;
                      survivor 17 (u_pix.front_row[14] stuck at 0), which only run rows,
                      the second bench, catches
   PASS  rebuilt      5 of 5, PASS record 18 of 18
   SIGNOFF PASS pontoon_cie_eco: 31 passed; not applicable: antenna, levels, faults

Both runs are on the layout of this commit, with an empty pending list.
``make ci`` on a clean clone of the same commit passed in 13 minutes, with
the ECO configuration's design and bench checks.

Not checked
===========

The DRC deck ran on the run's own draw of 77 of the die's 384 windows, with
no judged rule broken. Four of them, the columns and rows (21, 6), (21, 7),
(21, 8) and (22, 8) of ``scripts/drc_windows.py``, hold 21 of the 22 new
cells; the window (22, 7), which holds ``u_call.tie_compare_13``, was not
drawn. The ECO's cells were routed by the router, whose own check gives the
same four markers as in the released layout. The router moved the wires of
12 nets that the ECO did not touch; they are counted in the 67 rerouted
nets, which the frozen check allows for, and are not held to their old
shapes. The repair step of the script, which would swap the new cells to a
faster threshold voltage on a setup miss, never ran, since no path missed.
The equivalence check of the start layout without the ECO against the
patched RTL ended undecided rather than with a named difference, so the
check's failure on a missing ECO is shown only as an undecided run, which
the project counts as a failure. The tie tiles of ``fullscale`` and
``backpressure`` ran in neither the bench nor the gate-level check of this
release's sign-off. The copy's design description named the patched model
and testbench sources but kept the frozen testbench folder as the include
path, so both checks read the frozen include files, which hold the runs
(commit ``2412973`` corrected the path after release 1.3). No tie tile ran
on the ECO's final netlist. The tiles passed on the patched RTL when the
testbench patch was written, and the frozen RTL failed ``backpressure``,
``fullscale`` and ``tap`` there (commit ``0c90d57``), which shows that
release 1.0 called the ties that its own runs produced (147 saturated ties
in ``fullscale`` and one in ``tap``). The ECO layout's function rests on
the equivalence checks above. The first-cluster and near-tie cases were
checked against the model only, with no separate reference.
