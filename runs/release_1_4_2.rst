.. =============================================================================
.. release_1_4_2.rst    Release 1.4.2 run, fix references like their layouts
.. =============================================================================

==========================================================
Release 1.4.2 run: each fix reference built like its start
==========================================================

Release 1.4.2 changes no layout, netlist, RTL or testbench. Each grade's
fix reference, the doubly patched RTL that sign-off's equivalence check
compares the fixed layout with, is now synthesized following the record of
the synthesis that the grade's layout was built from. Its run was made on
commit ``19f031f``, cloned into an empty folder with an empty build folder:
``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, 95 minutes in
all. It rebuilt both grades' starts, spare layouts and fixed layouts and
signed off the two fixed layouts, one whole run after the other.

Outcome:

- The 1.0 GHz grade, ``pontoon_cie_metal``: **SIGNOFF PASS**, and every
  own check passed. Sign-off's equivalence check proved all 11,915
  registers, ``u_issue.k2_low[3][17]`` among them, so the ``tool:`` row of
  releases 1.4 and 1.4.1 is gone and ``signoff/pending`` with it.
- The 1.1 GHz grade, ``pontoon_cie_1100_metal``: **SIGNOFF FAIL**, on the
  record item alone. Its equivalence check proved every register, and every
  other check and every own check passed. The record check holds each main
  figure within 2% of ``runs/signoff.csv``, and ``synth_cells``, which
  counts the fix reference, moved from 65,561 to 67,218 (2.5%), because the
  reference now follows the layout synthesis of 67,238 cells. The 1.0 GHz
  reference moved by 0.3% (65,179 to 65,371), within the band.

After the run both ``synth_cells`` rows of ``runs/signoff.csv`` were renewed
from this run's builds with ``signoff run CONFIG --only size --record``
(65,371 and 67,218), as the record check asks after a change that moves a
figure. No other row changed. The 1.1 GHz grade is therefore not signed
off by this run. A second release run on the commit with the renewed rows
followed (section "Second run" below) and gave SIGNOFF PASS on both
grades.

What changed
============

Releases 1.4 and 1.4.1 synthesized each fix reference afresh. A fresh flat
synthesis of a slightly changed text draws some operators anew, and at
1.0 GHz it built the 16 x 9 product behind ``u_issue.k2_low[3][17]``, which
the fix does not touch, from other gates than the layout holds. The prover
stopped at its conflict limit on that cone, at patience 1, 4 and 16.

Synthesis now writes ``choices.txt`` beside each netlist: how each operator
was built and which polarity each register took. Writing it leaves the
netlist as it was. The fix reference's synthesis names the record of the
grade's layout synthesis and builds each operator that is the same and
leads to the same registers and ports as the record tells. The make rule
fails if the log does not count the operators that followed. The changes
since release 1.4.1's run at ``8a0f286`` are given in this table.

.. code-block:: text

   commit     change
   72e2ced    make survivor-trace (outside sign-off and CI)
   a6e2c8b    README open list
   5c185ee    release 1.4.1's run record
   2b2c4b7    synthesis writes its record; a reference can follow one
   e1cc4c0    each grade's fix reference follows its layout synthesis's record;
              the pending list removed
   19f031f    the shipping layout's scan_en hold in the integration notes;
              DRC draws listed by seed number

The synthesis log's count of the operators that followed the record, in
each grade's fix reference (``build/flow/metal/synth/synth.log`` and
``build/g1100/metal/synth/synth.log``):

.. code-block:: text

   1.0 GHz   Note: [FLOW-063] 218 of 237 operators are built as the file of -like tells
   1.1 GHz   Note: [FLOW-063] 218 of 237 operators are built as the file of -like tells

The 19 operators that did not follow are new or changed by the two patches
or lead to other registers. The log gives no count of registers: the
synthesis keeps every register by name and polarity in both runs, so no
register's polarity was left to the record.

Rebuilt layouts
===============

The starts, the spare layouts, the fixed layouts, their netlists and the
layout syntheses came out byte for byte as in release 1.4.1's run, and the
records came out as in the development tree. The fix references are new.

.. code-block:: text

   file                                    sha256 (first 16)   as in release 1.4.1
   build/flow/synth/pontoon_cie.v              416fa9483f54f75f    yes
   build/flow/synth/choices.txt                4358a1cd44475026    new file
   build/flow/eco/6_final.def                  ab021c7b423af19f    yes
   build/flow/spare/6_final.def                95b937767794c62e    yes
   build/flow/metal/6_final.def                2581b0dbd8b40e66    yes
   build/flow/metal/6_final.v                  22ae5df6440b7c43    yes
   build/flow/metal/synth/pontoon_cie.v        4afb2e01a82e77b8    new (was 1d7631990931b5ce)
   build/g1100/synth/pontoon_cie.v             fcdfeb05308926c6    yes
   build/g1100/synth/choices.txt               58a340fcdf1e7355    new file
   build/g1100/spare/6_final.def               6f5d05c55cc06d3a    yes
   build/g1100/metal/6_final.def               84a84edeadaf4975    yes
   build/g1100/metal/6_final.v                 53b19ee4fdf61358    yes
   build/g1100/metal/synth/pontoon_cie.v       ffa9e6c1597b0875    new (was b78b577c416ccb5a)

The GDS files were not compared byte for byte, since they carry the time at
which they were written. Sign-off's DRC and LVS checks ran on this run's
GDS.

The equivalence check
=====================

Sign-off's equivalence item on the 1.0 GHz fixed layout, in release 1.4.1's
run and in this run:

.. code-block:: text

   1.4.1   ERROR equiv        5 of 6 items passed, 324 s
             error registers: 1 of 11915 registers' next states are undecided: u_issue.k2_low[3][17]
   1.4.2   PASS  equiv        6 of 6 items passed, 866 s
             registers: 11915 of 11915 registers' next states proved equal to the synthesised netlist

On the 1.1 GHz fixed layout:

.. code-block:: text

   1.4.1   PASS  equiv        6 of 6 items passed, 357 s
   1.4.2   PASS  equiv        6 of 6 items passed, 462 s

The times vary with the load. In the development tree, with the machine
otherwise idle, the 1.0 GHz check took 195 s and the 1.1 GHz check 75 s on
the same references. ``make metal-exhaustive`` still finds
``u_issue.k2_low[3][17]``'s next state equal to the new reference's on all
2^24 assignments of its 24 inputs, and ``make metal-equiv`` still proves
both fixed layouts equal to the doubly patched RTL (EQUIVALENT).

The 1.0 GHz grade
=================

``make signoff-metal`` under ``signoff/pontoon_cie_metal.toml``
(``build/flow/signoff_metal.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed, 866 s
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1713 s
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie_metal: 31 passed; not applicable: antenna, levels, faults

The report's figures line. Every figure equals release 1.4.1's but
``synth_cells``, which counts the new reference (65,371 against 65,179):

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=65371 die_area_um2=35794
   core_area_um2=34965 cell_area_um2=11715 wire_length_um=4.6108e+05 power_mw=52.993 period_ns=1
   setup_slack_ns=0.038718 hold_slack_ns=0.00577 timed_endpoints=1.0934e+05 exceptions=29
   excepted_endpoints=198 max_delays_ns=1 multicycles=7

The own checks, all passing (excerpts of the run's log):

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_metal.toml match the final layout
   0 chains failed   (scan flush, 16 chains; group 3 794 794 795 794)
   pass  TAP and memory BIST on build/flow/metal/6_final.v: 11 planted faults reported
   pass  SLVT 3.7% of 76693 cells, limit 28%
   pass  SS func  core_lite_skew           36.9 ps over 11839 sinks (244.5 to 281.5)
   pass  SS func  port_registers_records   198 registers, worst -9.8 ps from the core_clk mean of 263.7 ps
   pass  VDD_drop             1.41% of 0.70 V at 66.24 mW (0.59% at the shift power alone), limit 3.0%
   pass  spare_used           17 used spares, 66 pins, 0 off their fix nets
   pass  chain listing: the start's with spare_c15_r12_sdfh_2 spare_c17_r13_sdfh_2 added
   PATHS func SS: 0 misses   (and func FF, shift, capture and mbist at SS and FF)
   Verdict: EQUIVALENT (exit 0)   (make metal-equiv, the whole layout against the doubly patched RTL)
   equal: u_issue.k2_low[3][17] against u_issue.k2_low[3][17], 24 inputs, 16777216 assignments
   pass  func SS       651 ports, 0 outside 5 ps or without a match, largest difference -0.55 ps

The 1.1 GHz grade
=================

``make signoff-1100-metal`` under ``signoff/pontoon_cie_1100_metal.toml``
(``build/g1100/signoff_metal.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1776 s
   PASS  goals        9 of 9 items passed
   FAIL  record       17 of 18 items passed
           fail synth_cells: 67218, recorded as 65561 (within 1.31e+03)
   SIGNOFF FAIL pontoon_cie_1100_metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The report's figures line. Every figure equals release 1.4.1's but
``synth_cells``:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=67218 die_area_um2=35794
   core_area_um2=34965 cell_area_um2=11968 wire_length_um=4.6456e+05 power_mw=58.732
   period_ns=0.909 setup_slack_ns=0.015722 hold_slack_ns=0.008722 timed_endpoints=1.0934e+05
   exceptions=29 excepted_endpoints=198 max_delays_ns=0.909 multicycles=7

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_1100_metal.toml match the final layout
   0 chains failed   (scan flush, 16 chains; group 3 794 795 794 794)
   pass  TAP and memory BIST on build/g1100/metal/6_final.v: 11 planted faults reported
   pass  SLVT 5.6% of 79214 cells, limit 28%
   pass  SS func  core_lite_skew           28.6 ps over 11839 sinks (264.9 to 293.5)
   pass  SS func  port_registers_records   198 registers, worst -9.2 ps from the core_clk mean of 277.7 ps
   pass  VDD_drop             1.59% of 0.70 V at 73.41 mW (0.64% at the shift power alone), limit 3.0%
   pass  spare_used           20 used spares, 77 pins, 0 off their fix nets
   pass  spare_inputs         0 of 2688 inputs of 1139 spares off their cluster's tie nets
   pass  chain listing: the start's with spare_c15_r13_sdfh_1 spare_c15_r13_sdfh_2 added
   PATHS func SS: 0 misses   (and func FF, shift, capture and mbist at SS and FF)
   Verdict: EQUIVALENT (exit 0)   (make metal-equiv)
   pass  func SS       651 ports, 0 outside 5 ps or without a match, largest difference -0.55 ps

The only failures in the log besides the 1.1 GHz grade's verdict are the
chain listings with a line deleted, which ``check-metal-chains-bad`` must
see failing, and the exhaustive comparison of two different nets, which
``metal-exhaustive-bad`` must see differ.

The sign-off figures
====================

The rows of ``runs/signoff.csv`` for the two fixed layouts after the
renewal are given here. Only the two ``synth_cells`` rows changed.

.. code-block:: text

   pontoon_cie_1100_metal,synth_cells,67218     (was 65561)
   pontoon_cie_metal,synth_cells,65371          (was 65179)

Every other row of the two layouts is as release 1.4.1's record gives it.

Before and after
================

Release 1.4.1's run and this run, from their reports and own checks:

.. code-block:: text

   figure                         1.0 GHz 1.4.1  1.0 GHz 1.4.2  1.1 GHz 1.4.1  1.1 GHz 1.4.2
   sign-off verdict, --release    FAIL (equiv)   PASS           PASS           FAIL (record)
   second run, --release          -              PASS           -              PASS
   equiv, registers proved        11,914         11,915         11,915         11,915
   fix reference, cells           65,179         65,371         65,561         67,218
   setup func SS                  +38.7 ps       +38.7 ps       +15.7 ps       +15.7 ps
   hold, worst of every mode      +5.77 ps       +5.77 ps       +8.7 ps        +8.7 ps
   workload power, TT             52.99 mW       52.99 mW       58.73 mW       58.73 mW
   core and lite skew, SS         36.9 ps        36.9 ps        28.6 ps        28.6 ps
   mutants, all and control       29/30, 18/20   29/30, 18/20   29/30, 18/20   29/30, 18/20

Second run
==========

The second run was made on commit ``3318684``, which holds this record's
first part and the two renewed ``synth_cells`` rows and changes nothing
else that a layout or a check reads. It ran as the first did, cloned into
an empty folder with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--release`` at 8 threads, 110 minutes in all while other
work shared the machine, and ended with exit 0.

Every start, spare and fixed layout, final netlist, layout synthesis,
record and fix reference of the table above came out byte for byte as in
the first run. The verdicts:

.. code-block:: text

   1.0 GHz   PASS  equiv        6 of 6 items passed, 326 s
             PASS  mutants      2 of 2 items passed, 1910 s
             PASS  record       18 of 18 items passed
             SIGNOFF PASS pontoon_cie_metal: 31 passed; not applicable: antenna, levels, faults
   1.1 GHz   PASS  equiv        6 of 6 items passed, 856 s
             PASS  mutants      2 of 2 items passed, 2457 s
             PASS  record       18 of 18 items passed
             SIGNOFF PASS pontoon_cie_1100_metal: 31 passed; not applicable: antenna, levels, faults

Every own check passed in both grades. The only failures in the log are the
two chain listings with a line deleted, which ``check-metal-chains-bad``
must see failing. Both grades of release 1.4.2 are therefore signed off,
with ``--release`` and an empty pending list, at commit ``3318684``.

Open
====

- The DRC windows that hold a changed wire and that no draw reached in
  release 1.4's twelve draws a grade, (15 9) at 1.0 GHz and (14 10),
  (15 8), (15 9), (16 9) and (16 10) at 1.1 GHz, as in release 1.4.1.
- The memories have typical timing views only, so timing, power and static
  drop through them are estimates.
- Mutants 17, 99 and 100 survive in both grades (verification plan,
  section 7.1).
- Four lanes give one cluster per two clocks (specification, section 1.2).

Not checked
===========

- No further DRC draws were made. The layouts equal release 1.4's, whose
  draws stand.
- The GDS files were not compared byte for byte with release 1.4.1's.
- The registers' polarity under the record: the log counts only the
  operators, and every register was kept by name and polarity as before.

