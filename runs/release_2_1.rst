.. =============================================================================
.. release_2_1.rst    Release 2.1 run, both grades of the mended RTL
.. =============================================================================

===============================================================
Release 2.1 run: both grades laid out again from the mended RTL
===============================================================

Release 2.1 mends five defects of release 2.0's RTL (a lite reset during a
commit's load, the throttle at a row boundary, transfers on the third edge
of a reset window, a read of a slot being replaced outside the order rule,
and the BIST status order), restores the testbench's reset-window and
latency checks, and narrows the register-matching exemption. Both grades
are laid out afresh from that RTL with release 2.0's outline, pins, pin
order and flow. Its run was made on commit ``0b5518d``, cloned into an
empty folder with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release`` at 8 threads, 114 minutes in all. It laid
out both grades from the RTL and signed off each layout, one whole run after
the other.

Outcome:

- The 1.0 GHz grade, ``pontoon_cie``: **SIGNOFF PASS** (30 passed; not
  applicable: frozen, antenna, levels, faults), and every own check passed.
- The 1.1 GHz grade, ``pontoon_cie_1100``: **SIGNOFF PASS** (30 passed; not
  applicable: frozen, antenna, levels, faults), and every own check passed.

Both grades of release 2.1 are signed off with ``--release`` and an empty
pending list. The make ended with exit 0 after 6,814 s.

What changed
============

The changes since release 2.0 (``987a042``) are given in this table.

.. code-block:: text

   commit     change
   d2cf4e8    interface and specification: port outcomes that the documents left open
   d836653    the top's scan group titles and the pin script's comment corrected
   2cf87a5    registration takes c, d, ty and H from the entry affine copy
   c6ab1c0    the record throttle counts a row from the edge of its last beat
   b07865f    a first reset stage of its own for every ready and valid register
   2926d7f    a cluster outside the order rule waits until the writer cannot replace its top row
   628fa65    a tile's first record sampled again when the take edge changes the set
   6f260b2    BIST status order and its half-period bound
   3ce431b    testbench: every edge of each reset window, the throttle from a row's last beat, latency
   e6ddefa    testbench: BIST order monitor, a second run after a failing one
   22aeedc    testbench: runs reset_edges, commit_reset, row_throttle and overwrite
   2975cbd    register matching narrowed to the carry-save words in both grades
   63c2542    the reset stages listed as crossings; c12efb1 the test command runs every bench run
   347043b    the skid proof and the synthesis trial's patch in step with the RTL
   00fc3bc    both grades' timing models renewed from runs 22 and 23
   0b5518d    runs 22 and 23 recorded and both grades' sign-off rows renewed

The runs that each defect failed on release 2.0's RTL, in the simulator
and in Verilator, are given in this table (the testbench's messages).

.. code-block:: text

   run            release 2.0's RTL
   commit_reset   no transfer on any stream for 3000 clocks: 472 records unsent, 128 results outstanding
   row_throttle   record tready high on edge 1561, 2 clocks after row 5 completed, with Q at least 30, L 5 and C 6
                  latency of result 91 is 79 clocks, accepted at edge 1561
   reset_edges    record 1 taken on edge 2532 while the core is in reset (window from edge 2532)
                  pixel beat 0 of row 3 taken on edge 7356 while the core is in reset
                  AXI4-Lite write address write data taken on lite edge 15 while the lite domain is in reset
   overwrite      rtl/cie_row_buffer.sv: no_read_during_write failed; in the simulator also a result
                  with S 0278_1643_0504_051e against the model's 0541_1073_09b8_017f
   bist           BIST fail bits changed from 0x820 to 0x000 with done 1 before the edge and 0 after it

On release 2.1's RTL every run of ``make bench`` passes, in the simulator
and in Verilator (17 runs; ``latency_clocks`` 25 at most, 2.000 clocks per
cluster).

The layouts
===========

Each grade's synthesis and final DEF came out byte for byte as in runs 22
and 23 of the development tree:

.. code-block:: text

   file                                                     sha256 (first 16)   as in runs 22, 23
   build/flow/synth/pontoon_cie.v                           81b6e1dd860437cf    yes
   build/flow/synth/choices.txt                             eb301800e95da4ee    yes
   build/flow/orfs/results/.../base/6_final.def             ef4deff508053834    yes
   build/flow/orfs/results/.../base/6_final.v               27388f3f7af0c98e    yes
   build/g1100/synth/pontoon_cie.v                          7a290222f0169d9a    yes
   build/g1100/orfs/results/.../g1100/6_final.def           ab9b0704fb6493c6    yes

The GDS files were not compared byte for byte, since they carry the time at
which they were written. Sign-off's DRC and LVS checks ran on this run's
GDS. Each grade's abstract, written by ``make views`` from its layout,
equals the committed ``views/pontoon_cie.lef`` byte for byte, and the
timing models equal those committed from runs 22 and 23 (the rebuilt
check, 5 of 5 items, in both grades).

The 1.0 GHz grade
=================

``make signoff-1000`` under ``signoff/pontoon_cie.toml``
(``build/flow/signoff.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed, 545 s
   PASS  crossings    10 of 10 items passed
           note: listed with a reason, and not verified: other/rst_n
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.35 %, branches 96.08 %)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 637 of 35125 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed   (30 of 30, 17 of 20; survivors 90, 103, 104)
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults

The report's figures line:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=66051 die_area_um2=35794
   core_area_um2=34965 cell_area_um2=11887 wire_length_um=4.7275e+05 power_mw=53.385 period_ns=1
   setup_slack_ns=0.028099 hold_slack_ns=0.008211 timed_endpoints=1.0972e+05 exceptions=30
   excepted_endpoints=288 max_delays_ns=1.5 multicycles=7

The own checks, all passing (excerpts of the run's log):

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie.toml match the final layout
   0 chains failed   (scan flush, 16 chains; groups 3020, 2849, 2812, 3177; group 3 794 794 794 795)
   pass  TAP and memory BIST on .../base/6_final.v: 11 planted faults reported
   pass  SLVT 3.2% of 78235 cells, limit 28%
   pass  SS func  core_lite_skew           30.3 ps over 11886 sinks (259.4 to 289.7)
   pass  SS shift shift_group3_skew        25.8 ps over 3184 sinks (305.4 to 331.2)
   pass  SS func  port_registers_results   197 registers, worst +10.4 ps from the core_clk mean of 277.6 ps
   pass  VDD_drop             1.41% of 0.70 V at 66.73 mW (0.59% at the shift power alone), limit 3.0%
   capture  FF  scan_enable   setup 2243.2   hold 16.7 u_xtalk.product_carry[0][3][43]$_DFF_P_/SE   (make margins)
   pass  spare_reach          worst 18.46 um (limit 20), u_recin.record_info\[32\]$_DFFE_PP_ to spare_c15_r03
   pass  shift SS      667 ports, 0 outside 5 ps or without a match, largest difference -0.95 ps

The 1.1 GHz grade
=================

``make signoff-1100`` under ``signoff/pontoon_cie_1100.toml``
(``build/g1100/signoff.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed, 536 s
   PASS  crossings    10 of 10 items passed
           note: listed with a reason, and not verified: other/rst_n
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.35 %, branches 96.08 %)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 638 of 35125 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed   (30 of 30, 17 of 20; survivors 90, 103, 104)
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The report's figures line:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=66186 die_area_um2=35794
   core_area_um2=34965 cell_area_um2=11870 wire_length_um=4.7546e+05 power_mw=58.453
   period_ns=0.909 setup_slack_ns=0.015557 hold_slack_ns=0.010353 timed_endpoints=1.0972e+05
   exceptions=30 excepted_endpoints=288 max_delays_ns=1.3635 multicycles=7

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_1100.toml match the final layout
   0 chains failed   (scan flush, 16 chains; groups 3020, 2849, 2812, 3177; group 3 794 794 794 795)
   pass  TAP and memory BIST on .../g1100/6_final.v: 11 planted faults reported
   pass  SLVT 5.8% of 77792 cells, limit 28%
   pass  SS func  core_lite_skew           27.5 ps over 11886 sinks (257.3 to 284.8)
   pass  SS shift shift_group2_skew        24.7 ps over 2817 sinks (297.8 to 322.5)
   pass  SS func  port_registers_results   197 registers, worst +12.5 ps from the core_clk mean of 269.2 ps
   pass  VDD_drop             1.59% of 0.70 V at 73.07 mW (0.64% at the shift power alone), limit 3.0%
   capture  FF  scan_enable   setup 2086.6   hold 10.9 u_call.rank_digits[1][7]$_DFF_P_/SE   (make margins)
   pass  spare_reach          worst 18.09 um (limit 20), u_phase.term_partial\[1\]\[23\]$_DFF_P_ to spare_c20_r11
   pass  shift SS      667 ports, 0 outside 5 ps or without a match, largest difference -0.96 ps

The log holds no failure.

Against release 2.0
===================

The main figures of each grade against release 2.0's run are given in this
table.

.. code-block:: text

   figure                          2.0 (1.0)    2.1 (1.0)    2.0 (1.1)    2.1 (1.1)
   setup, func SS                  +36.8 ps     +28.1 ps     +15.1 ps     +15.6 ps
   hold, worst mode and corner     +9.9 ps      +8.2 ps      +10.0 ps     +10.4 ps
   scan_en hold, capture FF        +27.8 ps     +16.7 ps     +32.8 ps     +10.9 ps
   skew, core and lite, SS         30.3 ps      30.3 ps      27.8 ps      27.5 ps
   workload drop, worst rail       1.61%        1.67%        1.85%        1.75%
   SLVT                            4.8%         3.2%         4.5%         5.8%
   power, TT                       53.30 mW     53.38 mW     58.60 mW     58.45 mW
   synthesized cells               65,181       66,051       65,962       66,186
   placed cells                    78,425       79,537       78,676       79,094
   wire length                     458,187 um   472,750 um   463,120 um   475,462 um
   spare clusters, worst reach     61, 18.05    62, 18.46    62, 19.13    62, 18.09

The setup margin of the 1.0 GHz grade fell by 8.7 ps, and the ``scan_en``
hold by 11.1 and 21.9 ps in the two grades, all still positive. The flow
repairs every hold path, ``scan_en`` included, to a 15 ps margin at FF with
its own parasitics, and sign-off's extraction reads the ``scan_en`` paths
at 16.7 and 10.9 ps. The 870 and 224 added cells are the repairs' logic.
Nothing in the flow was changed to recover margin.

DRC draws
=========

Beside the run, sign-off's DRC deck was drawn three more times on each
grade's layout in the development tree (``signoff run CONFIG --only drc
--seed N``, seeds 2 to 4, the layouts byte for byte as the run's), and
``scripts/drc_windows.py``, the script of ``make drc-cover``, counted the
die windows that the run's own draw and these reached:

.. code-block:: text

   1.0 GHz   188 distinct windows of the die's 384 in 4 runs, every draw PASS
   1.1 GHz   187 distinct windows of the die's 384 in 4 runs, every draw PASS

The other windows were not checked by the deck.

Not checked
===========

- The synthesis record's trial (``make synth-trial``) was not run on release
  2.1's RTL; on release 2.0's it fails its check and stays a listed miss.
- The reset stages of the handshake registers are taken by the crossings
  check on their reason and not verified. Their function is checked by the
  testbench's ``reset_edges`` run.
- The result ``tvalid``, ``bvalid`` and ``rvalid`` are checked by the
  testbench from the fourth edge of a reset window, not the third.
- The integration notes' figures are not renewed from this run.
- ID and IDCODE keep release 2.0's values.
