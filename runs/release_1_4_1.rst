.. =============================================================================
.. release_1_4_1.rst    Release 1.4.1 run, hand-off documents and CI
.. =============================================================================

=====================================================
Release 1.4.1 run: hand-off documents, CI and mutants
=====================================================

Release 1.4.1 changes no layout, no RTL and no testbench. It brings the
README to the short hand-off form with the release history in the release
notes, runs CI in four lanes side by side, derives the four-lane throughput
limit in the specification (section 1.2), shows from their traces why the
three mutants that survive a release run cannot be caught within the
bench's limits (verification plan, section 7.1), draws the whole fixed
layout for the README and marks the used spares in the fix pictures, and
corrects the run records of releases 1.1 to 1.3. Its run was made on commit
``8a0f286``, cloned into an empty folder with an empty build folder:
``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, 92 minutes in
all. It rebuilt both grades' starts, spare layouts and fixed layouts and
signed off the two fixed layouts, one whole run after the other.

Outcome:

- The 1.1 GHz grade, ``pontoon_cie_1100_metal``: **SIGNOFF PASS**, and
  every own check passed.
- The 1.0 GHz grade, ``pontoon_cie_metal``: **SIGNOFF FAIL**, on its
  ``tool:`` row alone, as in release 1.4. Sign-off's equivalence check
  leaves ``u_issue.k2_low[3][17]`` undecided against the fresh synthesis of
  the doubly patched RTL (324 s), and a release run counts the open item of
  ``signoff/pending`` as a failure. Every other check and every own check
  passed, among them the project's equivalence check of the whole layout
  (EQUIVALENT) and the exhaustive comparison of that register on all 2^24
  assignments of its inputs. The 1.0 GHz grade is therefore not signed off.

What changed
============

The changes since release 1.4's run at ``025cbe1`` are given in this table.
None of them reaches a layout, a netlist or a bench that sign-off runs.

.. code-block:: text

   commit     change
   f4a99db    the hand-off reports' heading names the views' own DEF
   6894638    release 1.4's run record
   092a88c    the specification derives the four-lane limit (section 1.2)
   a6cc426    CI in four lanes, each step timed
   858ea43    release 1.1 to 1.3 records corrected (tie tiles not run in sign-off)
   10a2a59    make layout-picture, and the used spares marked in the fix pictures
   ba02513    the flow tools' step table lists the picture
   8a0f286    the short README, doc/release_notes.rst, verification plan section 7.1

After the run, ``72e2ced`` added ``make survivor-trace`` (verification plan,
section 7.1), which runs outside sign-off and CI, and the README was
tightened.

Rebuilt layouts
===============

The starts, the spare layouts, the fixed layouts and the fresh synthesis of
the doubly patched RTL came out byte for byte as in release 1.4's run and
in the development tree of runs 18 and 19:

.. code-block:: text

   file                                           sha256 (first 16)   as in release 1.4
   build/flow/eco/6_final.def                         ab021c7b423af19f    yes
   build/flow/spare/6_final.def                       95b937767794c62e    yes
   build/flow/metal/6_final.def                       2581b0dbd8b40e66    yes
   build/flow/metal/6_final.v                         22ae5df6440b7c43    yes
   build/flow/metal/synth/pontoon_cie.v               1d7631990931b5ce    yes
   build/g1100/spare/6_final.def                      6f5d05c55cc06d3a    yes
   build/g1100/metal/6_final.def                      84a84edeadaf4975    yes
   build/g1100/metal/6_final.v                        53b19ee4fdf61358    yes
   build/g1100/metal/synth/pontoon_cie.v              b78b577c416ccb5a    yes

The GDS files were not compared byte for byte, since they carry the time at
which they were written. Sign-off's DRC and LVS checks ran on this run's
GDS.

The 1.0 GHz grade
=================

``make signoff-metal`` under ``signoff/pontoon_cie_metal.toml``
(``build/flow/signoff_metal.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       8 of 8 items passed
   ERROR equiv        5 of 6 items passed, 324 s
           error registers: 1 of 11915 registers' next states are undecided: u_issue.k2_low[3][17]
           [open: tool: ...]
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 523 of 37252 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed   (lines 99.343 %, branches 96.583 %)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
   PASS  mutants      2 of 2 items passed   (29 of 30, 18 of 20; survivors 17, 99, 100)
   PASS  goals        9 of 9 items passed   (bench_max_latency_clocks 25, limit 26)
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pontoon_cie_metal (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Figures from its report, each equal to release 1.4's: setup at SS +38.7 ps
(func), hold +5.77 ps (capture at FF, ``scan_en``), 52.99 mW on the
workload at TT, 65,179 synthesized cells, 461,076 um of wire. The report's
figures line:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=65179 die_area_um2=35794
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

The hand-off reports' heading now names the fixed layout's DEF ("on
6_final.def (sha256 2581b0dbd8b4)").

The 1.1 GHz grade
=================

``make signoff-1100-metal`` under ``signoff/pontoon_cie_1100_metal.toml``
(``build/g1100/signoff_metal.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed, 357 s
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.343 %, branches 96.583 %)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, 18 of 20; survivors 17, 99, 100)
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie_1100_metal: 31 passed; not applicable: antenna, levels, faults

Figures from its report, each equal to release 1.4's: setup at SS +15.7 ps
(func), hold +8.7 ps at FF, 58.73 mW on the workload at TT, 65,561
synthesized cells, 464,559 um of wire. The report's figures line:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=65561 die_area_um2=35794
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

The only failures in the log besides the 1.0 GHz grade's verdict are the
chain listings with a line deleted, which ``check-metal-chains-bad`` must
see failing, and the exhaustive comparison of two different nets, which
``metal-exhaustive-bad`` must see differ, in each grade.

The sign-off figures
====================

The record check compares each run's main figures with ``runs/signoff.csv``
and passed in both grades, 18 of 18 items, so the file is unchanged. Its
rows for the two fixed layouts are:

.. code-block:: text

   pontoon_cie_1100_metal,bench_clocks_per_cluster,2
   pontoon_cie_1100_metal,bench_latency_clocks,23
   pontoon_cie_1100_metal,cell_area_um2,11967.8
   pontoon_cie_1100_metal,core_area_um2,34964.7
   pontoon_cie_1100_metal,die_area_um2,35794.2
   pontoon_cie_1100_metal,excepted_endpoints,198
   pontoon_cie_1100_metal,exceptions,29
   pontoon_cie_1100_metal,hold_slack_ns,0.008722
   pontoon_cie_1100_metal,max_delays_ns,0.909
   pontoon_cie_1100_metal,multicycles,7
   pontoon_cie_1100_metal,period_ns,0.909
   pontoon_cie_1100_metal,power_mw,58.7319
   pontoon_cie_1100_metal,setup_slack_ns,0.015722
   pontoon_cie_1100_metal,synth_cells,65561
   pontoon_cie_1100_metal,timed_endpoints,109341
   pontoon_cie_1100_metal,wire_length_um,464559
   pontoon_cie_metal,bench_clocks_per_cluster,2
   pontoon_cie_metal,bench_latency_clocks,23
   pontoon_cie_metal,cell_area_um2,11715
   pontoon_cie_metal,core_area_um2,34964.7
   pontoon_cie_metal,die_area_um2,35794.2
   pontoon_cie_metal,excepted_endpoints,198
   pontoon_cie_metal,exceptions,29
   pontoon_cie_metal,hold_slack_ns,0.00577
   pontoon_cie_metal,max_delays_ns,1
   pontoon_cie_metal,multicycles,7
   pontoon_cie_metal,period_ns,1
   pontoon_cie_metal,power_mw,52.9935
   pontoon_cie_metal,setup_slack_ns,0.038718
   pontoon_cie_metal,synth_cells,65179
   pontoon_cie_metal,timed_endpoints,109341
   pontoon_cie_metal,wire_length_um,461076

Before and after
================

Release 1.4's run and this run, from their reports and own checks:

.. code-block:: text

   figure                         1.0 GHz 1.4    1.0 GHz 1.4.1  1.1 GHz 1.4    1.1 GHz 1.4.1
   sign-off verdict, --release    FAIL (equiv)   FAIL (equiv)   PASS           PASS
   equiv, seconds                 724            324            566            357
   setup func SS                  +38.7 ps       +38.7 ps       +15.7 ps       +15.7 ps
   hold, worst of every mode      +5.77 ps       +5.77 ps       +8.7 ps        +8.7 ps
   workload power, TT             52.99 mW       52.99 mW       58.73 mW       58.73 mW
   core and lite skew, SS         36.9 ps        36.9 ps        28.6 ps        28.6 ps
   mutants, all and control       29/30, 18/20   29/30, 18/20   29/30, 18/20   29/30, 18/20
   coverage, lines and branches   99.3, 96.6%    99.3, 96.6%    99.3, 96.6%    99.3, 96.6%

The whole ``make signoff`` of both grades took 106 minutes in release 1.4
and 92 minutes in this run. The equivalence check's time varies with the
machine's load; its verdicts did not change.

CI
==

``.ci/run`` on a clean checkout of ``a6cc426``, the commit that
introduced the four lanes, took 371 s against 1,281 s at ``6894638``, with
a peak load average of 15.3 on the machine's 15 cores. Its step times
(``CI step ... passed in N s``):

.. code-block:: text

   lane     step and seconds
   sources  eco-rtl 0, metal-rtl 0, g1100-rtl 2, g1100-metal-rtl 0
   sim      signoff-ci 366 (lock, design, bench, coverage, mutants)
   config   signoff-ci-eco 57, signoff-ci-1100 76, signoff-ci-metal 156,
            signoff-ci-spare 1, bench-scan-en-bad 0
   flow     synth 27, place 34, check-flow 0, check-floorplan 1, equiv 31,
            early 246, ci-checks 2, check-spares-bad 3, the other bad cases 1
   grade    g1100-synth 26, g1100-place 35, g1100-early 238, g1100-equiv 18

Pictures
========

``make layout-picture``, ``make metal-pictures`` and ``make
g1100-metal-pictures``, run in the release clone after the run on the
layouts that it rebuilt, gave the committed ``runs/run18_layout_1000.png``,
``runs/run18_fix_1000.png`` and ``runs/run18_fix_1100.png`` byte for byte.

.. image:: run18_layout_1000.png
   :width: 600

.. image:: run18_fix_1000.png
   :width: 600

.. image:: run18_fix_1100.png
   :width: 600

Open
====

These items are open after this run, as after release 1.4:

- The 1.0 GHz grade's ``tool:`` row, above.
- The DRC windows that hold a changed wire and that no draw reached in
  release 1.4's twelve draws a grade, (15 9) at 1.0 GHz and (14 10),
  (15 8), (15 9), (16 9) and (16 10) at 1.1 GHz. This run's draws are the
  whole runs' own, as in release 1.4. The command's draw favours windows
  that hold more wires, and those over the keep-out, where five of the six
  lie, hold only M6 and M7 wires.
- The memories have typical timing views only, so timing, power and static
  drop through them are estimates.
- Mutants 17, 99 and 100 survive the twelve runs in both grades, and no run
  within the bench's limits can catch them (verification plan, section
  7.1).
- Four lanes give one cluster per two clocks, not the one per clock that
  the requirements ask (specification, section 1.2).

Not checked
===========

- No further DRC draws were made in this run. The layouts equal release
  1.4's, whose draws stand.
- The GDS files were not compared byte for byte with release 1.4's.
- The release 1.3 configurations' rebuilt check was not run again.
- The mutants 99 and 100 are shown unreachable at ``LANES`` = 2 by the
  argument and the counts of the verification plan, not by a proof, and
  four lanes are not simulated.
