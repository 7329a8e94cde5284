.. =============================================================================
.. release_1_4.rst    Release 1.4 run, the counter-saturation fix in both grades
.. =============================================================================

==================================================================
Release 1.4 run: counter-saturation interrupt as a metal-only fix
==================================================================

Release 1.4 adds IRQ_STATUS and IRQ_ENABLE bit 3 (an event counter holds
0xFFFF) and the ID 0x0C1E0101 to both speed grades as a metal-only fix on
each grade's spare layout of release 1.3, with the spare cells alone
(specification, section 15; integration notes, section 13). Its run was
made on commit ``025cbe1``, cloned into an empty folder with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads, 106 minutes
in all. It rebuilt release 1.1's ECO layout and release 1.2's layout of the
1.1 GHz grade, added the spares, applied the fix to each and signed off
both fixed layouts, one whole run after the other, each whole run being
the run with ``--release``.

Outcome:

- The 1.1 GHz grade, ``pontoon_cie_1100_metal``: **SIGNOFF PASS**, and
  every own check passed.
- The 1.0 GHz grade, ``pontoon_cie_metal``: **SIGNOFF FAIL**. Every check
  but one passed; the equivalence check leaves one register,
  ``u_issue.k2_low[3][17]``, undecided against the fresh synthesis, and a
  release run counts the open item of ``signoff/pending`` as a failure.
  Every own check passed, among them the project's equivalence check of
  the whole layout against the doubly patched RTL and the exhaustive
  comparison of that register. The 1.0 GHz grade of release 1.4 is
  therefore not signed off; ``make signoff`` exits 2 for it.

Rebuilt layouts
===============

The starts, the spare layouts and the fixed layouts came out byte for byte
as in the development tree of runs 18 and 19 (``runs/run18.rst``), and so
did the fresh synthesis of the doubly patched RTL:

.. code-block:: text

   file                                           sha256 (first 16)   as in the development tree
   build/flow/eco/6_final.def                     ab021c7b423af19f    yes
   build/flow/spare/6_final.def                   95b937767794c62e    yes
   build/flow/metal/6_final.def                   2581b0dbd8b40e66    yes
   build/flow/metal/6_final.v                     22ae5df6440b7c43    yes
   build/flow/metal/synth/pontoon_cie.v           1d7631990931b5ce    yes
   build/g1100/spare/6_final.def                  6f5d05c55cc06d3a    yes
   build/g1100/metal/6_final.def                  84a84edeadaf4975    yes
   build/g1100/metal/6_final.v                    53b19ee4fdf61358    yes
   build/g1100/metal/synth/pontoon_cie.v          b78b577c416ccb5a    yes

The 1.0 GHz grade
=================

``make signoff-metal`` under ``signoff/pontoon_cie_metal.toml``
(``build/flow/signoff_metal.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        90 of 90 items passed
   ERROR equiv        5 of 6 items passed, 724 s
           error registers: 1 of 11915 registers' next states are undecided: u_issue.k2_low[3][17]
           [open: tool: ...]
   PASS  bench        18 of 18 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 77 of the die's 384 windows; --seed draws others
           note: 34429 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL pontoon_cie_metal (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

Figures from its report: setup at SS +38.7 ps (func), hold +5.77 ps
(capture at FF, ``scan_en``) and +11.9 ps at FF in func, 52.99 mW on the
workload at TT, 1.65% static drop, 0 cells added, moved, resized or
removed, 49 nets rerouted, 77,957 placed cells, 461,076 um of wire.

The own checks, all passing (excerpts of the run's log):

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_metal.toml match the final layout
   0 chains failed   (scan flush; chain 12 polarity 0, chain 14 polarity 1)
   pass  TAP and memory BIST on build/flow/metal/6_final.v: 11 planted faults reported
   pass  SLVT 3.7% of 76693 cells, limit 28%
   pass  SS func  core_lite_skew           36.9 ps over 11839 sinks (244.5 to 281.5)
   pass  VDD_drop             1.41% of 0.70 V at 66.24 mW (0.59% at the shift power alone), limit 3.0%
   pass  group3_chains        lengths {794 794 795 794}
   pass  spare_used           17 used spares, 66 pins, 0 off their fix nets
   pass  spare_inputs         0 of 2696 inputs of 1142 spares off their cluster's tie nets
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
   PASS  equiv        6 of 6 items passed
   PASS  slack        90 of 90 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pontoon_cie_1100_metal: 31 passed; not applicable: antenna, levels, faults

Figures from its report: setup at SS +15.7 ps (func), hold +8.7 ps at FF,
58.73 mW on the workload at TT, 1.81% static drop, 0 cells added, moved,
resized or removed, 54 nets rerouted, 80,475 placed cells, 464,559 um of
wire.

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_1100_metal.toml match the final layout
   0 chains failed   (scan flush)
   pass  TAP and memory BIST on build/g1100/metal/6_final.v: 11 planted faults reported
   pass  SLVT 5.6% of 79214 cells, limit 28%
   pass  SS func  core_lite_skew           28.6 ps over 11839 sinks (264.9 to 293.5)
   pass  VDD_drop             1.59% of 0.70 V at 73.41 mW (0.64% at the shift power alone), limit 3.0%
   pass  group3_chains        lengths {794 795 794 794}
   pass  spare_used           20 used spares, 77 pins, 0 off their fix nets
   pass  spare_inputs         0 of 2688 inputs of 1139 spares off their cluster's tie nets
   pass  chain listing: the start's with spare_c15_r13_sdfh_1 spare_c15_r13_sdfh_2 added
   PATHS func SS: 0 misses   (and func FF, shift, capture and mbist at SS and FF)
   Verdict: EQUIVALENT (exit 0)   (make metal-equiv)
   pass  func SS       651 ports, 0 outside 5 ps or without a match, largest difference -0.55 ps

The only failures in the log besides the 1.0 GHz grade's verdict are the
chain listings with a line deleted, which ``check-metal-chains-bad`` must
see failing, and the exhaustive comparison of two different nets, which
``metal-exhaustive-bad`` must see differ.

Before and after
================

Each grade's spare layout of release 1.3 and its fixed layout in this run,
from release 1.3's record and this run's reports and own checks:

.. code-block:: text

   figure                         1.0 GHz 1.3    1.0 GHz 1.4    1.1 GHz 1.3    1.1 GHz 1.4
   sign-off verdict, --release    PASS           FAIL (equiv)   PASS           PASS
   setup func SS                  +38.7 ps       +38.7 ps       +13.2 ps       +15.7 ps
   hold, worst of every mode      +4.955 ps      +5.77 ps       +8.7 ps        +8.7 ps
   hold FF outside scan_en        +11.9 ps       +11.9 ps       +8.7 ps        +8.7 ps
   workload power, TT             52.99 mW       52.99 mW       58.73 mW       58.73 mW
   static drop, sign-off          1.65%          1.65%          1.81%          1.81%
   core and lite skew, SS         38.2 ps        36.9 ps        26.2 ps        28.6 ps
   cell area, sign-off            11,715 um2     11,715 um2     11,967.8 um2   11,967.8 um2
   wire length                    460,628 um     461,076 um     463,978 um     464,559 um
   placed cells                   77,957         77,957         80,475         80,475
   spares used                    -              15 + 2 SDFH    -              18 + 2 SDFH
   cells added/moved/resized      1,281/0/0      0/0/0          1,281/0/0      0/0/0
   nets rerouted (sign-off)       265            49             257            54
   group 3 chains, 1.0 GHz        793 794 794 794 (1.3), 794 794 795 794 (1.4)
   group 3 chains, 1.1 GHz        793 794 794 794 (1.3), 794 795 794 794 (1.4)
   ID register                    0x0C1E0100     0x0C1E0101     0x0C1E0100     0x0C1E0101

The synthesized cell count of sign-off's size check is that of the fresh
synthesis of the doubly patched RTL: 65,179 (1.0 GHz) and 65,561 (1.1 GHz).

DRC draws
=========

The drc check of a whole run draws 77 of the die's 384 windows, and the
draws follow the seed alone. ``make metal-windows`` lists the windows that
hold a wire of a changed net, 17 in the 1.0 GHz grade and 22 in the
1.1 GHz grade. On the fixed layouts of runs 18 and 19, whose final DEFs
this run rebuilt byte for byte, eleven further draws ran on each grade
(seeds 2 to 12, ``signoff run CONFIG --only drc --seed N``, each into its
own folder, two threads each), twelve draws a grade with the whole run's
own, and ``make metal-drc-cover`` / ``make g1100-metal-drc-cover`` named
the windows that they reached. No draw broke a judged rule.

.. code-block:: text

   1.0 GHz: 249 distinct windows of the die's 384 in 12 runs
            16 of the 17 needed windows reached; not reached: (15 9)
   1.1 GHz: 245 distinct windows of the die's 384 in 12 runs
            17 of the 22 needed windows reached; not reached: (14 10) (15 8) (15 9) (16 9) (16 10)

The windows that hold a changed wire and that no draw reached, one in the
1.0 GHz grade and five in the 1.1 GHz grade, were not checked by the DRC
deck; twelve draws a grade is the bound that this release set itself.
The router reported no violation on either fixed layout, and the routing
check of sign-off passed on both.

Pictures
========

The fix regions of both grades, with the used spares marked
(``runs/run18_fix_1000.png`` and ``runs/run18_fix_1100.png``, from ``make
metal-pictures`` on the layouts that this run rebuilt byte for byte). The
files were drawn again for release 1.4.1, from the same layouts, with the
used spares framed and labelled:

.. image:: run18_fix_1000.png
   :width: 600

.. image:: run18_fix_1100.png
   :width: 600

The release run signs off the two fixed layouts only. The rebuilt check
of the release 1.3 configurations, which now read the spare layouts'
models from ``views/spare/`` and ``views/pontoon_cie_1100/spare/``, was
run alone in the development tree after this run (``signoff run
signoff/pontoon_cie_spare.toml --only rebuilt`` and the same for
``pontoon_cie_1100_spare``), on views built from the spare layouts that
this run rebuilt byte for byte: 5 of 5 items passed in each.

Found after the run
===================

The hand-off reports of this run (``build/flow/views_metal/reports``,
``build/g1100/views_metal/reports``) name the spare layout's DEF in their
heading ("on 6_final.def (sha256 95b937767794)" in the 1.0 GHz grade),
the last DEF among the sign-off run's inputs, though their figures are the
fixed layout's. ``scripts/views_reports.tcl`` now takes the views' own DEF
and fails if the run's inputs lack it; the reports of this run were not
written again.

Open
====

These items are open after this run:

- The 1.0 GHz grade's ``tool:`` row in ``signoff/pending``. Sign-off's
  equivalence check leaves ``u_issue.k2_low[3][17]`` undecided, so the
  grade is not signed off. The project's equivalence check of the whole
  layout and the exhaustive comparison of that register stand in (above).
- The DRC windows that hold a changed wire and that no draw reached: (15 9)
  in the 1.0 GHz grade, and (14 10), (15 8), (15 9), (16 9) and (16 10) in
  the 1.1 GHz grade. The command's draw favours windows that hold more
  wires, and those over the keep-out hold only M6 and M7 wires, so they are
  seldom drawn. Five of the six lie over the keep-out, and (14 10) at its
  west edge (windows of 9.657 x 9.653 um, keep-out from x 144.9 to 202.8 um
  and y 51.5 to 103.0 um).
- The memories have typical timing views only, so timing, power and static
  drop through them are estimates.
- The three mutants that survive the twelve runs of a release run in both
  grades (17, 99 and 100) cannot be caught by any run within the bench's
  limits (verification plan, section 7.1): bit 14 of the pixel writer's
  row count first differs after 4,194,304 pixel beats, and the two control
  mutants change no port at ``LANES`` = 2.
- Four lanes give one cluster per two clocks, not the one per clock that
  the requirements ask. The design accepts a record at most once every two
  clocks at either ``LANES`` setting (specification, section 1.2).

Not checked
===========

- Sign-off's equivalence check did not decide ``u_issue.k2_low[3][17]`` of
  the 1.0 GHz fixed layout (a bit of a 16 x 9 product, which the fresh
  synthesis builds from other gates than the layout's); the project's
  equivalence check and the exhaustive comparison stand in, and the
  1.0 GHz grade is not signed off.
- The DRC deck ran on a sample of the windows (above); one and five
  windows with a changed wire were not reached, and the markers in the
  rules that stock blocks also break were not judged.
- The memories' timing and power are estimates (typical views, the
  specification's figures), so the paths through them, the power and the
  drop are estimates in both grades.
- The scan flush and the netlist BIST run without cell delays.
- The write decodes that the fix reuses read 30 inputs and are matched on
  random vectors by the plan; the equivalence checks cover them.
- In a release run the mutants check takes the bench's 12 runs alone, so
  mutant 17 (caught by run rows) and the two control mutants survive, as
  in releases 1.1 to 1.3.
