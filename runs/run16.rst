.. =============================================================================
.. run16.rst    Spare cells on both grades, runs 16 and 17
.. =============================================================================

==============================================
Runs 16 and 17: spare cells on both grades
==============================================

Runs 16 and 17 add spare cells for metal-only fixes to the two signed-off
layouts as a placement ECO (specification, section 14). Run 16 starts from
release 1.1's ECO layout of the 1.0 GHz grade (``build/flow/eco``) and run
17 from release 1.2's layout of the 1.1 GHz grade (run 15), each as make
rebuilds it. ``eco/spare_cells.tcl`` ran on each start at 8 threads
(``make spare``, ``make g1100-spare``) in about 10 s, and the GDS merge in
11 to 12 s.

Spare ECO
=========

The script found the same grid in both grades, since they share the
floorplan. Its report (``spare_report.txt`` in the spare folder) reads:

.. code-block:: text

   Grid: pitch 20.0 um asked, 11 x 8 cells of 20.87 x 19.04 um
   Clusters placed: 61 (54 on the grid, 7 along the skipped zones)

   figure                                      run 16 (1.0 GHz)   run 17 (1.1 GHz)
   worst register to a complete cluster        17.88 um           18.14 um
   cells added                                 1,281              1,281
   cells moved, start cells removed            0, 0               0, 0
   fill and decap removed, added in the gaps   1,390, 1,348       1,439, 1,308
   tie nets routed                             122                122
   nets rerouted (router's count)              252                246
     of them untouched neighbours              130                124
   router's own DRC markers, before and after  4, 4               4, 4
   placement check                             legal              legal

The worst registers are ``u_recin.record_intensity[116]`` (run 16) and
``u_gather.cluster_fields[11]`` (run 17), both against the bound of 20 um.
Of the seven points along the zones, six are the same in both grades, and
the seventh differs because the grades' registers do. Among the neighbours
whose wires the router moved in run 16 are three clock leaf nets; sign-off's
frozen check of the clock tree compares its cells, places and sinks, and
passed.

Spare flip-flops
================

The first sign-off run on the spare layout, an early run on run 16's DEF
(``signoff run --early``), decided how the spare flip-flops are clocked.
Its constrained check, which reads ``check_setup``, gave this line in each
of the modes func, shift, capture and mbist:

.. code-block:: text

   clock/func   0 register clock pins have no clock

A clock pin tied low is not read as an unclocked register, so the spare
flip-flops keep the tied clock, and none joins a leaf net of ``core_clk``.

Sign-off
========

``make signoff-spare SIGNOFF_FLAGS=--record`` and ``make signoff-1100-spare
SIGNOFF_FLAGS=--record`` ran sign-off's extraction, the views, the whole
sign-off command under each spare configuration, the own checks and the
views' checks. The whole run of run 16 took 37 minutes at 8 threads, and
that of run 17 36 minutes beside the DRC draws below; each target with its
own checks and views took about 46 minutes. Both failed only the rebuilt
check, because the committed timing models were still those of the starts;
the models were then renewed from the spare layouts, and the release run
compares them. Their lines:

.. code-block:: text

   run 16, signoff/pontoon_cie_spare.toml
   FAIL  rebuilt      1 of 5 items passed (the abstract; four models written anew)
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 122 changes
           note: logic: frozen.except allows 122 changes
   PASS  equiv        11913 of 11913 registers' next states proved equal to the synthesised netlist
   PASS  slack        setup/func/SS +38.7 ps, hold/capture/FF +4.955 ps (scan_en), hold/func/FF +11.9 ps
   PASS  power        52.99 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  ir           drop/VDD 1.3461 %, drop/VSS 1.6486 % (at most 2.4)
   PASS  drc          258 rules on 77 of 384 windows; 34,404 markers in stock rules not judged
   PASS  goals        cells_added 1281 (1050 to 1470), cells_moved 0, nets_rerouted 265 (at most 400)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pontoon_cie_spare (not signed off): 29 passed; failed: rebuilt

   run 17, signoff/pontoon_cie_1100_spare.toml
   FAIL  rebuilt      1 of 5 items passed (the abstract; four models written anew)
   PASS  frozen       8 of 8 items passed; clock_tree and logic allow the 122 spare flip-flops
   PASS  equiv        11913 of 11913 registers' next states proved equal to the synthesised netlist
   PASS  slack        setup/func/SS +13.2 ps (s_axis_rec_tvalid), hold/func/FF +8.7 ps, hold/func/SS +25.9 ps
   PASS  power        58.73 mW; the workload runs clk at 0.91 ns, lite_clk at 1.82 ns
   PASS  ir           drop/VDD 1.3874 %, drop/VSS 1.8064 % (at most 2.4)
   PASS  drc          258 rules on 77 of 384 windows; 33,915 markers in 13 stock rules not judged
   PASS  goals        cells_added 1281, cells_moved 0, nets_rerouted 257 (at most 400)
   SIGNOFF FAIL pontoon_cie_1100_spare (not signed off): 29 passed; failed: rebuilt

Func setup at SS in run 17 is 2.0 ps less than in run 15, on the same record
input path. The data path and the capture clock are the same to 0.1 ps, and
no net of the path is among those that the router moved. The input budget
counts from the register at the mean arrival of ``core_clk``, which is now
``u_gather.product_carry[0][0][23]`` at 302.0 ps (late) in place of
``u_xtalk.product_sum[0][1][31]`` at 300.0 ps: the extracted clock nets
changed by hundredths of a fF next to the new tie wires, and the mean's
nearest register changed with them. The margins table (``make margins``),
which takes its reference otherwise, reads +15.2 ps on the class in both
layouts.

Sign-off counts 265 and 257 nets rerouted against the start's wiring, more
than the script's 252 and 246, by its own comparison of the wiring. Both
stay under the goal of 400.

The own checks, all passing on both spare layouts:

.. code-block:: text

   figure                                  run 16 (1.0 GHz)           run 17 (1.1 GHz)
   bump feed points                        match                      match
   scan flush of 16 chains                 pass, 122 spares apart     pass, 122 spares apart
   chain order against the start           equal                      equal
   TAP and memory BIST, 11 planted faults  reported at 1.000 ns       reported at 0.909 ns
   SLVT, spares apart                      3.7% of 76,676 cells       5.6% of 79,194 cells
   core and lite skew, SS / FF             38.2 / 19.8 ps             26.2 / 17.7 ps
   shift groups, SS                        12.4 to 21.1 ps            17.4 to 23.0 ps
   port registers from their mean          10.7 ps                    9.2 ps
   drop at 1.25 x, VDD / VSS               1.68% / 2.06%              1.73% / 2.26%
   shift drop at 1.25 x, VDD / VSS         1.41% / 2.02%              1.59% / 2.28%
   spare rules of the floorplan check      7 pass, worst 17.88 um     7 pass, worst 18.14 um
   views: abstract, model arcs             equal, within 0.84 ps      equal, within 0.71 ps
   spare leakage (shift power check, TT)   1.5 uW                     1.5 uW

Before and after
================

The spares changed no slack, power or drop figure of the 1.0 GHz grade by
as much as the reports' last digit, and in the 1.1 GHz grade only func setup
moved, by the 2.0 ps explained above. The figures of each start (release 1.1's
record ``pontoon_cie_eco``, release 1.2's ``pontoon_cie_1100``) and of its
spare layout are given in this table.

.. code-block:: text

   figure                         1.0 GHz start   run 16       1.1 GHz start   run 17
   setup func SS                  +38.7 ps        +38.7 ps     +15.2 ps        +13.2 ps
   hold FF, worst                 +4.97 ps        +4.955 ps    +8.7 ps         +8.7 ps
   workload power, TT             52.99 mW        52.99 mW     58.73 mW        58.73 mW
   drop at the workload, VDD/VSS  1.35/1.65%      1.35/1.65%   1.39/1.81%      1.39/1.81%
   cell area, sign-off            11,541.6 um2    11,715 um2   11,794.4 um2    11,967.8 um2
   wire length                    459,552 um      460,628 um   462,853 um      463,978 um
   placed cells                   76,676          77,957       79,194          80,475
   spare clusters, cells          none            61, 1,281    none            61, 1,281

Pictures
========

The spare maps, the whole die with cells only and the spares in green, from
``make spare-pictures`` and ``make g1100-spare-pictures``
(``scripts/picture.tcl`` at 0.2 um a pixel), are committed as
``release_1_3_spares_1000.png`` and ``release_1_3_spares_1100.png``.

.. image:: release_1_3_spares_1000.png
   :width: 600

Not done
========

- The spare rules hold untouched spares. A fix that uses a spare will fail
  them until the check learns which spares a fix has taken.
- The floorplan check holds every spare input to its own cluster's tie
  nets, but not to the tie value of the table in the specification, section 14.1.
- Spares are found by name and by their ties, so a spare cell named
  otherwise is not seen.
- No metal-only fix has been laid out or timed with the spares.
- The DRC deck's own draw in each whole run covers 77 of the 384 windows;
  six further draws on each spare layout are given in the release 1.3
  record.
- The rows named ``pontoon_cie_spare`` and ``pontoon_cie_1100_spare`` of
  ``signoff.csv`` hold sign-off's figures. The own checks' figures (spare
  count, worst distance, skew, SLVT, drop at 1.25 x) stand in this record
  and in the release record, since the command writes that file itself.
