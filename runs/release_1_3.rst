.. =============================================================================
.. release_1_3.rst    Release 1.3, spare cells in both grades
.. =============================================================================

==========================================
Release 1.3: spare cells in both grades
==========================================

Release 1.3 is commit ``5f13bdb``. It adds spare cells for metal-only
fixes to both speed grades as a placement ECO on each grade's signed-off
routed layout (specification, section 14; integration notes, section 12),
and makes the two spare layouts (runs 16 and 17, ``runs/run16.rst``) the
shipping layouts of ``pontoon_cie`` and ``pontoon_cie_1100``. The commit
was cloned into an empty folder with an empty build folder, and ``make
signoff SIGNOFF_FLAGS=--release`` ran at 8 threads, 89 minutes in all.
It rebuilt release 1.1's ECO layout and release 1.2's layout of the 1.1 GHz
grade, added the spares to each, and signed off both spare layouts, one
whole run after the other. Each whole run inside it was the run with
``--release``, so the release bars applied to both, and no separate release
run followed.

Rebuilt layouts
===============

The starts and the spare layouts came out as in the development tree. The
final DEFs and netlists are byte for byte those of runs 16 and 17 and of
their starts; the GDS files differ only in the time stamps of their cell
records, and KLayout's layout compare found the 1.0 GHz spare GDS equal to
that of run 16.

.. code-block:: text

   file                                           sha256 (first 16)   as in the development tree
   build/flow/eco/6_final.def                     ab021c7b423af19f    yes
   build/flow/spare/6_final.def                   95b937767794c62e    yes
   build/flow/spare/6_final.v                     f389658b9d64c79e    yes
   build/g1100/orfs/.../g1100/6_final.def          8337b68a65176809    yes
   build/g1100/spare/6_final.def                  6f5d05c55cc06d3a    yes
   build/g1100/spare/6_final.v                    0d3dcf73e95d79f6    yes

The 1.0 GHz grade
=================

``make signoff-spare`` under ``signoff/pontoon_cie_spare.toml``
(``build/flow/signoff_spare.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5: views/pontoon_cie.lef and the four models in views/
   PASS  frozen       8 of 8: ports, pins, pin_order, outline, placement, clock_tree, logic 0 changes
   PASS  equiv        11913 of 11913 registers' next states proved equal to the synthesised netlist
   PASS  slack        90 of 90: setup/func/SS +38.7 ps, hold/capture/FF +4.955 ps (scan_en),
                      hold/func/FF +11.9 ps
   PASS  power        52.99 mW on the workload at TT; PASS ir VDD 1.3461 %, VSS 1.6486 %
   PASS  drc          258 rules on 77 of 384 windows
   PASS  mutants      29 of 30 by the bench's 12 runs alone, 18 of 20
   PASS  goals        8 of 8: cells_added 1281, cells_moved 0, nets_rerouted 265
   PASS  record       18 of 18 within runs/signoff.csv
   SIGNOFF PASS pontoon_cie_spare: 31 passed; not applicable: antenna, levels, faults

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_spare.toml match the final layout
   0 chains failed (scan flush of the 16 chains; 122 spare flip-flops apart)
   pass  scan chain order of the spare layout equals its start's
   pass  TAP and memory BIST on build/flow/spare/6_final.v: 11 planted faults reported
   pass  SLVT 3.7% of 76676 cells, limit 28% (1281 LVT spares not counted)
   pass  SS func  core_lite_skew  38.2 ps; FF 19.8 ps; port registers within 10.7 ps
   pass  VDD_drop 1.41%, VSS_drop 2.02% of 0.70 V at 66.24 mW (shift), limit 3.0%
   pass  spare_clusters  61 of 61 clusters complete, 1281 cells
   pass  spare_reach     worst 17.88 um (limit 20), u_recin.record_intensity[116] to spare_c15_r01
   pass  func SS  651 ports, largest difference -0.55 ps (views against flat timing)

The 1.1 GHz grade
=================

``make signoff-1100-spare`` under ``signoff/pontoon_cie_1100_spare.toml``
(``build/g1100/signoff_spare.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5: views/pontoon_cie.lef and the four models in views/pontoon_cie_1100/
   PASS  frozen       8 of 8: ports, pins, pin_order, outline, placement, clock_tree, logic 0 changes
   PASS  equiv        11913 of 11913 registers' next states proved equal to the synthesised netlist
   PASS  slack        90 of 90: setup/func/SS +13.2 ps (s_axis_rec_tvalid to u_recin.record_intensity[102]),
                      hold/func/FF +8.7 ps, hold/func/SS +25.9 ps
   PASS  power        58.73 mW on the workload at TT, clk at 0.91 ns; PASS ir VDD 1.3874 %, VSS 1.8064 %
   PASS  drc          258 rules on 77 of 384 windows
   PASS  mutants      29 of 30 by the bench's 12 runs alone, 18 of 20
   PASS  goals        8 of 8: cells_added 1281, cells_moved 0, nets_rerouted 257
   PASS  record       18 of 18 within runs/signoff.csv
   SIGNOFF PASS pontoon_cie_1100_spare: 31 passed; not applicable: antenna, levels, faults

The own checks, all passing:

.. code-block:: text

   pass  bump feed points in signoff/pontoon_cie_1100_spare.toml match the final layout
   0 chains failed (scan flush of the 16 chains; 122 spare flip-flops apart)
   pass  scan chain order of the spare layout equals its start's
   pass  TAP and memory BIST on build/g1100/spare/6_final.v at 0.909 ns: 11 planted faults reported
   pass  SLVT 5.6% of 79194 cells, limit 28% (1281 LVT spares not counted)
   pass  SS func  core_lite_skew  26.2 ps; FF 17.7 ps; port registers within 9.2 ps
   pass  VDD_drop 1.59%, VSS_drop 2.28% of 0.70 V at 73.41 mW (shift), limit 3.0%
   pass  spare_clusters  61 of 61 clusters complete, 1281 cells
   pass  spare_reach     worst 18.14 um (limit 20), u_gather.cluster_fields[11] to spare_c15_r03
   pass  func SS  651 ports, largest difference -0.54 ps (views against flat timing)

Func setup at SS is 2.0 ps below release 1.2's +15.2 ps on the same path:
the data path is unchanged, and the port budget's reference register at
the mean clock arrival changed (``runs/run16.rst``). Every own check of
both grades passed; the only failures in the log are the traded chain
orders of ``check-spare-chains-bad``, which must fail.

Before and after
================

Each grade's start (release 1.1's ECO layout, release 1.2's layout) and its
spare layout in this release are compared in this table, from the starts'
records and this release's runs.

.. code-block:: text

   figure                         1.0 GHz start   1.0 GHz spare   1.1 GHz start   1.1 GHz spare
   setup func SS                  +38.7 ps        +38.7 ps        +15.2 ps        +13.2 ps
   hold FF, worst                 +4.97 ps        +4.955 ps       +8.7 ps         +8.7 ps
   workload power, TT             52.99 mW        52.99 mW        58.73 mW        58.73 mW
   drop at the workload, VDD/VSS  1.35/1.65%      1.35/1.65%      1.39/1.81%      1.39/1.81%
   cell area, sign-off            11,541.6 um2    11,715 um2      11,794.4 um2    11,967.8 um2
   wire length                    459,552 um      460,628 um      462,853 um      463,978 um
   placed cells                   76,676          77,957          79,194          80,475
   spare clusters, cells          none            61, 1,281       none            61, 1,281
   worst register to a cluster    -               17.88 um        -               18.14 um
   cells moved, nets rerouted     -               0, 265          -               0, 257
   chain order, abstract          -               equal           -               equal

DRC draws
=========

The drc check of a whole run draws 77 of the die's 384 windows. It was run
alone on each spare layout of runs 16 and 17, whose final DEFs this release
rebuilt byte for byte, with six further seeds (``signoff run CONFIG --only
drc --seed N``, each into its own folder, two threads each), and
``scripts/drc_windows.py`` named the windows that each draw checked, with
the whole run's own draw first. No draw broke a judged rule.

.. code-block:: text

   1.0 GHz, run 16                              1.1 GHz, run 17
   draw    windows  new  stock markers          draw    windows  new  stock markers
   whole   77       77   34,404 in 15 rules     whole   77       77   33,915 in 13 rules
   seed 2  77       52   34,603 in 15 rules     seed 2  77       51   35,143 in 15 rules
   seed 3  77       33   34,762 in 15 rules     seed 3  77       36   34,543 in 15 rules
   seed 4  77       22   34,788 in 15 rules     seed 4  77       23   36,267 in 15 rules
   seed 5  77       14   34,961 in 12 rules     seed 5  77       11   34,893 in 14 rules
   seed 6  77       14   36,409 in 15 rules     seed 6  77       12   36,431 in 15 rules
   seed 7  77        8   36,744 in 15 rules     seed 7  77       11   35,877 in 16 rules
   union   220 of 384                           union   221 of 384

The windows that no draw reached, 164 and 163, were not checked, and the
markers in the rules that stock blocks also break are not judged.

Pictures
========

The spare maps of both grades, cells only with the spares in green, from
``make spare-pictures`` and ``make g1100-spare-pictures``:

.. image:: release_1_3_spares_1000.png
   :width: 600

.. image:: release_1_3_spares_1100.png
   :width: 600

Not checked
===========

- The DRC deck ran on a sample of the windows (the union above); the other
  windows and the markers in the rules that stock blocks also break were
  not judged.
- The memories' timing and power are estimates (typical views, the
  specification's figures), so the paths through them, the power and the
  drop are estimates in both grades.
- The scan flush and the netlist BIST run without cell delays.
- The spare rules judge untouched spares, hold each input to its cluster's
  tie nets but not to its tie value, and find spares by name and ties.
- No metal-only fix has been laid out or timed with the spares; the
  capacity for release 1.1's tie fix (integration notes, section 12.4) is
  worked from the spare map.
- In a release run the mutants check takes the bench's 12 runs alone, so
  mutant 17 (caught by run rows) and the two control mutants survive, as
  in releases 1.1 and 1.2.
- The tie tiles of ``fullscale`` and ``backpressure`` ran in neither
  grade's sign-off bench and gate-level checks, which read the frozen
  testbench's include files through the copies' design descriptions
  (corrected after this release in commit ``2412973``).
