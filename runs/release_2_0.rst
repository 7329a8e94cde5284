.. =============================================================================
.. release_2_0.rst    Release 2.0 run, the base-layer revision of both grades
.. =============================================================================

=====================================================
Release 2.0 run: a base-layer revision of both grades
=====================================================

Release 2.0 lays both grades out afresh from one RTL, which holds the tie
no-call of release 1.1 and the counter-saturation interrupt of release 1.4
as ordinary source, with ID 0x0C1E0200 and IDCODE 0x20C1E001. Release 1.4's
outline, pins and pin order stay, so a top places either grade from the
committed abstract ``views/pontoon_cie.lef``. The spare clusters are
inserted by the flow after global placement, and ``scan_en`` is repaired
for hold like every other path. Its run was made on commit ``987a042``,
cloned into an empty folder with an empty build folder: ``make signoff
SIGNOFF_FLAGS=--release`` at 8 threads, 92 minutes in all. It laid
out both grades from the RTL and signed off each layout, one whole run after
the other.

Outcome:

- The 1.0 GHz grade, ``pontoon_cie``: **SIGNOFF PASS** (30 passed; not
  applicable: frozen, antenna, levels, faults), and every own check passed.
- The 1.1 GHz grade, ``pontoon_cie_1100``: **SIGNOFF PASS** (30 passed; not
  applicable: frozen, antenna, levels, faults), and every own check passed.

Both grades of release 2.0 are signed off with ``--release`` and an empty
pending list. The make ended with exit 0.

What changed
============

The changes since release 1.4.2 (``3318684``) are given in this table.

.. code-block:: text

   commit     change
   32e0fc9    the tie no-call and IRQ bit 3 folded into the RTL, model and bench; new ID and IDCODE
   f04fc16    bank enable and result spacing assertions; skid register proof (make proof-skid)
   c40465c    spare clusters inserted by the flow before detailed placement; stitcher passes over spares
   1552dd2    make synth-trial, the synthesis record's trial
   2977642    both grades from one RTL and one flow setting; 1.x-only files removed; CI on the new sources
   9d33a82    specification, interface, design review (R24 to R28), verification plan, release notes
   f06341e    the flow tools' step table
   f47f7fa    both grades' timing models renewed from runs 20 and 21
   b33421f    runs 20 and 21
   6b100c9    integration notes brought to release 2.0's facts
   987a042    release 1.4.2's second run; the two grades' sign-off rows renewed from runs 20 and 21

The layouts
===========

Each grade's final DEF came out byte for byte as in runs 20 and 21 of the
development tree:

.. code-block:: text

   file                                                     sha256 (first 16)   as in runs 20, 21
   build/flow/synth/pontoon_cie.v                           6fe0f1f98216d7df    yes
   build/flow/synth/choices.txt                             0a930d069e5228e9    yes
   build/flow/orfs/results/.../base/6_final.def             6a50a5fc92cfeb8f    yes
   build/flow/orfs/results/.../base/6_final.v               4a39059e140b93f4    yes
   build/g1100/synth/pontoon_cie.v                          3a0942ad429666ab    yes
   build/g1100/orfs/results/.../g1100/6_final.def           b4ecb4adcc8b89aa    yes

The GDS files were not compared byte for byte, since they carry the time at
which they were written. Sign-off's DRC and LVS checks ran on this run's
GDS. Each grade's abstract, written by ``make views`` from its layout,
equals the committed ``views/pontoon_cie.lef`` byte for byte, and the
timing models equal those committed from runs 20 and 21 (the rebuilt
check, 5 of 5 items, in both grades).

The 1.0 GHz grade
=================

``make signoff-1000`` under ``signoff/pontoon_cie.toml``
(``build/flow/signoff.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.34 %, branches 96.58 %)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, 18 of 20; survivors 17, 99, 100)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 519 of 37780 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie: 30 passed; not applicable: frozen, antenna, levels, faults

The report's figures line:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=65181 die_area_um2=35794
   core_area_um2=34965 cell_area_um2=11783 wire_length_um=4.5819e+05 power_mw=53.299 period_ns=1
   setup_slack_ns=0.036753 hold_slack_ns=0.00994 timed_endpoints=1.0934e+05 exceptions=29
   excepted_endpoints=198 max_delays_ns=1 multicycles=7

The own checks, all passing (excerpts of the run's log):

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie.toml match the final layout
   0 chains failed   (scan flush, 16 chains; group 3 794 794 794 795)
   pass  TAP and memory BIST on .../base/6_final.v: 11 planted faults reported
   pass  SLVT 4.8% of 77144 cells, limit 28%
   pass  SS func  core_lite_skew           30.3 ps over 11839 sinks (246.6 to 276.9)
   pass  SS shift shift_group3_skew        39.3 ps over 3179 sinks (277.3 to 316.5)
   pass  SS func  port_registers_results   197 registers, worst +13.3 ps from the core_clk mean of 263.0 ps
   pass  VDD_drop             1.41% of 0.70 V at 66.62 mW (0.59% at the shift power alone), limit 3.0%
   capture  FF  scan_enable   setup 2232.7   hold 27.8 u_call.threshold[15][9]$_DFF_P_/SE   (make margins)
   pass  spare_reach          worst 18.05 um (limit 20)
   pass  shift SS      667 ports, 0 outside 5 ps or without a match, largest difference -0.69 ps

The 1.1 GHz grade
=================

``make signoff-1100`` under ``signoff/pontoon_cie_1100.toml``
(``build/g1100/signoff.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  slack        90 of 90 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed   (lines 99.34 %, branches 96.58 %)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, 18 of 20; survivors 17, 99, 100)
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 519 of 37252 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The report's figures line:

.. code-block:: text

   bench_latency_clocks=23 bench_clocks_per_cluster=2 synth_cells=65962 die_area_um2=35794
   core_area_um2=34965 cell_area_um2=11840 wire_length_um=4.6312e+05 power_mw=58.598
   period_ns=0.909 setup_slack_ns=0.015093 hold_slack_ns=0.010026 timed_endpoints=1.0934e+05
   exceptions=29 excepted_endpoints=198 max_delays_ns=0.909 multicycles=7

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_1100.toml match the final layout
   0 chains failed   (scan flush, 16 chains; group 3 794 794 794 795)
   pass  TAP and memory BIST on .../g1100/6_final.v: 11 planted faults reported
   pass  SLVT 4.5% of 77374 cells, limit 28%
   pass  SS func  core_lite_skew           27.8 ps over 11839 sinks (260.4 to 288.2)
   pass  SS shift shift_group2_skew        23.0 ps over 2815 sinks (286.0 to 309.0)
   pass  SS func  port_registers_results   197 registers, worst -10.7 ps from the core_clk mean of 272.9 ps
   pass  VDD_drop             1.59% of 0.70 V at 73.25 mW (0.64% at the shift power alone), limit 3.0%
   capture  FF  scan_enable   setup 2303.0   hold 32.8 u_call.threshold[13][14]$_DFF_P_/SE   (make margins)
   pass  spare_reach          worst 19.13 um (limit 20)
   pass  shift SS      667 ports, 0 outside 5 ps or without a match, largest difference -0.69 ps

The log holds no failure.

Spares
======

The floorplan check's spare rules on each final layout (``make
check-spares``, among the own checks):

.. code-block:: text

   1.0 GHz  pass  spare_clusters  61 of 61 clusters complete, 1281 cells
            pass  spare_reach     worst 18.05 um (limit 20), u_phase.g_pass[1].u_pass_gate.u_icg to spare_c21_r09
            pass  scan_members    11819 in chains, 11819 scan flip-flops, 122 tied spare flip-flops apart
   1.1 GHz  pass  spare_clusters  62 of 62 clusters complete, 1302 cells
            pass  spare_reach     worst 19.13 um (limit 20), u_phase.term_intensity[0][5] to spare_c18_r12
            pass  scan_members    11819 in chains, 11819 scan flip-flops, 124 tied spare flip-flops apart

Release 1.3 placed 61 clusters and 1,281 cells in each grade by a placement
ECO. The flow now places them before detailed placement, from the global
placement's register places, so the points added along the keep-out and
the macros follow each grade's own registers: seven at 1.0 GHz and eight at
1.1 GHz.

Synthesis record trial
======================

``make synth-trial`` synthesizes release 2.0's RTL, a copy with a STATUS
bit from an all-ones detect on RESULT_COUNT (which ``u_status`` drives),
following the release's record, and the same copy afresh, and compares
every unit's cells with the release's (``scripts/unit_cells.py``, an exact
structural comparison, in the development tree at 4 threads, 78 s). The
synthesis that followed the record logged:

.. code-block:: text

   Note: [FLOW-063] 237 of 237 operators are built as the file of -like tells

Its cells by unit are given here (``same``: the unit's cells are the
release's, connection for connection):

.. code-block:: text

   unit          release 2.0  with record  same   afresh  same   masters moved with record
   u_bist              181         174     no       172   no     +18 -25
   u_call           12,876      12,918     no    12,979   no     +437 -395
   u_clocks             26          26     yes       26   yes
   u_core_rst           12          13     no        13   no     +2 -1
   u_gather          7,984       7,999     no     7,969   no     +350 -335
   u_issue           8,908       8,861     no     8,760   no     +407 -454
   u_lite_rst            4           4     yes        4   yes
   u_out             1,171       1,174     no     1,177   no     +9 -6
   u_phase           2,779       2,766     no     2,758   no     +164 -177
   u_pix             1,139       1,138     no     1,130   no     +41 -42
   u_recin           3,924       3,937     no     3,895   no     +370 -357
   u_recq              862         855     no       858   no     +31 -38
   u_regn            5,777       5,779     no     5,686   no     +343 -341
   u_regs            4,009       4,025     no     4,027   no     +138 -122 (the changed unit)
   u_rowbuf          2,464       2,456     no     2,455   no     +52 -60
   u_status            367         366     no       370   no     +44 -45
   u_tap               226         225     no       225   no     +13 -14
   u_xtalk          12,355      12,420     no    12,542   no     +593 -528

Every operator followed the record and every register kept its name and
polarity, yet every unit but the clock unit and the lite reset
synchronizer came out of other cells, and 288 of the 11,976 named cells
changed master (flip-flops between RVT and LVT, and x1 and x2 sizes). The
record narrows the change against the fresh synthesis but does not remove
it, so the trial's check fails (``make synth-trial`` exits 2), and it stays
in as a listed miss. ``make synth-trial-bad`` passes: a u_status gate with
another threshold voltage is named as u_status's difference and nothing
else. A later fix's reference therefore differs from its layout in units
that the fix does not touch, and the equivalence check proves those by
function, as release 1.4.2's did.

Mutants and the skid register
=============================

The mutants check of the release run caught 29 of 30 mutants and 18 of 20
control mutants in both grades, with the design's own bench alone, as in
releases 1.4 to 1.4.2. The three survivors keep their numbers:

.. code-block:: text

   survivor 17 (all): rtl/cie_pixel_writer.sv:57: u_pix.front_row[14] stuck at 0
   survivor 99 (control): rtl/cie_result_output.sv:102: u_out.send stuck at 1 in '~send', in the logic of u_out.skid_valid
   survivor 100 (control): rtl/cie_row_buffer.sv:59: u_rowbuf.read_hit[1] stuck at 1 in 'read_hit[slot] | write_hit[slot]'

Mutant 17 first differs after 4,194,304 pixel beats (verification plan,
section 7.1).

``make proof-skid`` (development tree) proves by k-induction on the result
output unit at ``LANES`` = 2, with the two-clock spacing as its
assumption, that the skid register is never loaded, and reaches every
cover, a skid load at ``LANES`` = 4 among them:

.. code-block:: text

   successful proof by k-induction.
   proof-skid prove: PASS
   proof-skid reach: PASS
   proof-skid serves: PASS

``make proof-skid-bad`` sees the proof fail without the assumption and
stay undecided at depth 1. The row buffer's assertion
``bank_enabled_on_request_only`` fails all thirteen bench runs of a copy
with the slot 1 banks always enabled (mutant 100 applied by hand), but
sign-off's mutants check builds each mutant without the RTL's assertions,
so mutant 100 survives there too.

DRC draws
=========

Each layout was drawn by the whole run's own DRC check and by three
further draws with seeds 2, 3 and 4 (``make drc-draws DRC_SEEDS="2 3 4"``
and ``make g1100-drc-draws``, on the development tree's layouts, which
this run rebuilt byte for byte). Every draw passed (3 of 3 items). The
windows that the four draws reached, from ``scripts/drc_windows.py`` (``make
drc-cover``):

.. code-block:: text

   1.0 GHz   whole run 77 windows; seed 2 51 new; seed 3 32 new; seed 4 22 new
             182 distinct windows of the die's 384 in 4 runs
   1.1 GHz   whole run 77 windows; seed 2 51 new; seed 3 35 new; seed 4 24 new
             187 distinct windows of the die's 384 in 4 runs

The draws of seeds 5 and 6 of the 1.0 GHz grade were stopped to keep the
machine free for this run, and none was made beyond seed 4. The other
windows, about half the die, were not checked by the deck.

Before and after
================

Release 1.4.2's shipping layouts (the fixed layouts of runs 18 and 19) and
this run's, from their sign-off reports and own checks:

.. code-block:: text

   figure                          1.0 GHz 1.4.2  1.0 GHz 2.0    1.1 GHz 1.4.2  1.1 GHz 2.0
   sign-off verdict, --release     PASS           PASS           PASS           PASS
   setup func SS                   +38.7 ps       +36.8 ps       +15.7 ps       +15.1 ps
   hold, worst of every mode       +5.77 ps       +9.9 ps        +8.7 ps        +10.0 ps
   hold of scan_en, capture FF     +5.77 ps       +27.8 ps       not read       +32.8 ps
   core and lite skew, SS          36.9 ps        30.3 ps        28.6 ps        27.8 ps
   static drop, workload, worst    1.65%          1.61%          1.81%          1.85%
   drop, shift scaled, VDD         1.41%          1.41%          1.59%          1.59%
   workload power, TT              52.99 mW       53.30 mW       58.73 mW       58.60 mW
   SLVT share                      3.7%           4.8%           5.6%           4.5%
   synthesized cells (sign-off)    65,371         65,181         67,218         65,962
   placed cells, spares included   77,957         78,425         80,475         78,676
   wire length                     461,076 um     458,187 um     464,559 um     463,120 um
   spare clusters, worst reach     61, 17.88 um   61, 18.05 um   61, 18.14 um   62, 19.13 um
   mutants, all and control        29/30, 18/20   29/30, 18/20   29/30, 18/20   29/30, 18/20

The synthesized cells of release 1.4.2 count its fix references. The
1.1 GHz grade's scan_en hold at FF in release 1.4.2 was not read by itself
from its run. The worst reach of the spares before release 2.0 is that of release 1.3's
run, whose placement releases 1.4 to 1.4.2 kept.

Open
====

- The synthesis record trial's check fails (above); it stays in as a listed
  miss, and R26 of the design review stays open.
- Mutants 17, 99 and 100 survive (above).
- The DRC draws reached 182 and 187 of the die's 384 windows; the rest were
  not checked by the deck.
- The memories have typical timing views only, so timing, power and drop
  through them are estimates.
- The integration notes still give many figures of earlier layouts, each
  with its run; they are to be renewed from this run.
- Four lanes give one cluster per two clocks (specification, section 1.2).

Not checked
===========

- The survivor trace (``make survivor-trace``) was not run on release 2.0's
  sources; the counts for mutant 17 are those of release 1.4's sources.
- ``make synth-trial``, ``make proof-skid`` and the further DRC draws ran
  in the development tree, not in the release clone.
- The GDS files were not compared byte for byte with the development
  tree's.
