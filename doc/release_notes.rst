.. =============================================================================
.. release_notes.rst    Pontoon-CIE releases and what each changed
.. =============================================================================

=========================
Pontoon-CIE release notes
=========================

Pontoon-CIE is handed to the chip as one flat ASAP7 hard block in two speed
grades with one abstract. Each release after 1.0 makes one change and is
signed off on its own, and every earlier release stays buildable from its
commit. Each release was run from a clean checkout of its commit into an
empty build folder, and its run record gives the report lines. The figures
below are those of that run unless a run is named.

1 Release 1.0
=============

Release 1.0 is commit ``8b5e595``, the layout of run 13. The RTL is frozen
as of commit ``13245e5``, and the outline is fixed by ``OUTLINE_UM`` in
``flow/config.mk`` (specification, section 8.1). ``make signoff`` and
``signoff run signoff/pontoon_cie.toml --release`` both gave SIGNOFF PASS on
a layout that the flow rebuilt byte for byte from the RTL.

The release closed these items:

- Synthesis meets the 1.0 ns clock by its own estimate under the flow's
  real constraints, and placed func timing before repair is +9.8 ps (run
  13).
- Hold is repaired to 15 ps.
- The two mutants that survived run 13 (the row counter's bit 14 and the
  unreset shift ring) are caught.
- The hand-off views and their checks, the integration notes, and the TAP
  and memory BIST on the final netlist.

Its main figures are given in this table.

=====================================  ============================
Figure                                 Release 1.0
=====================================  ============================
Setup, func at SS                      +38.7 ps
Hold, worst of every mode              +11.9 ps (func at FF)
Workload power, TT                     52.98 mW
Static drop at the workload, VDD/VSS   1.346% / 1.648%
DRC windows checked                    220 of 384, with run 13's
=====================================  ============================

Every mode held ``scan_en`` by case analysis, so its 2 ns scan-pin budget
was not timed. Release 1.0.1 corrects this.

2 Release 1.0.1
===============

Release 1.0.1 is commit ``5b5a939``. It changes the constraints of capture
mode so that ``scan_en`` is timed at its 2 ns budget at SS and FF, at every
scan enable and at the test enable of every clock gate. The layout is run
13's, unchanged.

The four clock-unit gates that form the enables of the test clock gates of
groups 1 to 3 are clocked by ``test_clk`` itself. The paths through them
rest on the rule that the tester changes ``scan_en`` only while
``test_clk`` is stopped, and they get a multicycle to the next capture pulse
with that rule as its reason. The testbench asserts the rule in run
``tap``, and the integration notes state it.

The net of ``scan_en`` meets its budget as laid out, so it was not rebuilt.
Its least hold is 4.97 ps in capture mode at FF, for a top that drives it no
earlier than the capture clock's mean arrival. The flow's capture-mode hold
repair holds ``scan_en`` at 0, so that the layout stays the released one.

3 Release 1.1
=============

Release 1.1 is commit ``bb8d73d``. A tie between the two largest corrected
intensities X(t-1) is now a no-call (specification, section 2.6). The block
had been handed off, so the change is a functional ECO on the routed layout
of release 1.0.1. The frozen RTL and the flow's scripts stay as they are.
``eco/`` holds the change as patches to the RTL, the model and the
testbench, and as the layout script ``eco/no_call_tie.tcl``.

The ECO placed 22 cells next to the base call's registers, moved no cell
and rerouted 67 nets. Pins, outline, clock tree and scan chains are
unchanged. Its targets against the released layout are given in this
table.

================================  ====================  ==================
Goal                              Limit                 Release 1.1
================================  ====================  ==================
Cells added                       1 to 30               22
Cells moved                       0                     0
Nets rerouted                     at most 80            67
================================  ====================  ==================

No cell was removed or resized.

``make signoff`` and ``signoff run signoff/pontoon_cie_eco.toml --release``
both gave SIGNOFF PASS, with the figures recorded in ``runs/signoff.csv``
under ``pontoon_cie_eco``. The ECO layout is proved equal, register by
register, to the patched RTL synthesized afresh (65,375 cells).

The testbench patch adds a tile of directed ties to run ``fullscale`` and a
tile of narrow intensities to run ``backpressure``. These tiles passed on
the patched RTL when the patch was written, and the frozen RTL failed them.
They did not run in this release's sign-off: its bench and gate-level
checks took the testbench's include files from the frozen folder, so only
the patched model and the frozen runs were compared there. No tie tile ran
on the ECO's final netlist. The include path was corrected after release
1.3, and release 1.4's run is the first release run whose bench and
gate-level checks ran the tiles.

Targets of this release:

- ``make eco-rtl`` applies the patches to a copy of the sources.
- ``make eco-synth`` synthesizes the copy with the release's script and
  settings.
- ``make eco`` runs the ECO on the released layout as make rebuilds it.
- ``make eco-equiv`` proves the ECO layout equal to the patched RTL.
- ``make signoff-eco`` rebuilds the released layout, applies the ECO and
  signs it off with its own checks and views (``SIGNOFF_FLAGS=--record``
  records its figures).
- ``make signoff-base`` does the same for the layout before the ECO under
  ``signoff/pontoon_cie.toml``, and ``make signoff-1000`` runs both.

4 Release 1.2
=============

Release 1.2 is commit ``f8e205b``. It adds the 1.1 GHz grade,
``pontoon_cie_1100``. This is release 1.1's RTL with the tie patch,
synthesized for a 909 ps core clock and laid out again with release 1.1's
outline, floorplan, pins and pin order, so that the top places either grade
from the same abstract (integration notes, section 11). The layout is run
15. Release 1.1 stays the 1.0 GHz grade, built and signed off as released.

The grade's configuration, ``signoff/pontoon_cie_1100.toml``, holds its pins
and outline to release 1.1's final layout by a frozen table and its abstract
to ``views/pontoon_cie.lef``. ``make signoff`` (release 1.1 under its ECO
and base configurations, then the 1.1 GHz grade) and ``signoff run
signoff/pontoon_cie_1100.toml --release`` all gave SIGNOFF PASS. The
grade's figures are recorded in ``runs/signoff.csv`` under
``pontoon_cie_1100``. Its sign-off bench and gate-level checks took the
frozen include files, as release 1.1's did, so the tie tiles did not run
there.

The release closed these items:

- The grade signs off in every mode at SS and FF under its own
  configuration.
- The constraints of every mode take the core period from
  ``CORE_PERIOD_PS``, and the 1.0 GHz grade's netlist and layout rebuild
  byte for byte from them.
- ``scan_en`` gets the 15 ps hold repair margin in the grade's layout
  (+15.3 ps at FF, ``make g1100-margins``).
- The own checks, the memory BIST at 0.909 ns and the views' checks pass on
  the grade's layout.

These items stayed open for the grade:

- Its setup margin at SS is +15.2 ps (a record input) and its hold margin
  at FF +8.7 ps (register paths), less than the 1.0 GHz grade's +38.7 ps and
  +11.9 ps. The hold margin is above the 4 to 6 ps by which a top's flat
  timing reads a block worse.
- Placed timing before repair is -100.4 ps (run 15), and the repair after
  the tree closes it. No placement change was tried.
- Its scan chain order is its own, so the chip's test patterns are made for
  each grade.

The grade is built by ``flow/grade.mk`` in ``build/g1100`` as flow variant
``g1100``, from the patched sources that ``make eco-rtl`` writes there and
with the settings of ``flow/config_1100.mk``. ``make g1100-NAME`` runs any
flow, check or view target NAME for the grade, for example ``make
g1100-final`` or ``make g1100-margins``. ``make signoff-1100`` signs off
release 1.2's layout.

5 Release 1.3
=============

Release 1.3 is commit ``5f13bdb``. It adds spare cells for metal-only fixes
to both grades as a placement ECO on each grade's signed-off routed layout
(specification, section 14; ``eco/spare_cells.tcl``). The 1.0 GHz start is
release 1.1's ECO layout and the 1.1 GHz start is release 1.2's layout.
Each grade has 61 clusters of 19 spares and two tie cells, 1,281 cells in
free sites, with every input tied and every output open. No start cell
moved, and only the 122 tie nets were routed. The spare layouts (runs 16
and 17) became the shipping layouts, with the logic, clock trees, scan
chains and their order, pins and outline of their starts.

Each spare layout has its own configuration,
``signoff/pontoon_cie_spare.toml`` and
``signoff/pontoon_cie_1100_spare.toml``, with a frozen table against its
start that names the spares as its only exception. ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both starts, added the spares and signed
off both spare layouts in 89 minutes. Both gave SIGNOFF PASS with every own
check passing, and the figures are recorded in ``runs/signoff.csv`` under
``pontoon_cie_spare`` and ``pontoon_cie_1100_spare``. The sign-off bench and
gate-level checks took the frozen include files, so the tie tiles did not
run there.

The spare ECO's figures are given in this table. Its goals allow 1,050 to
1,470 cells added, none moved and at most 400 nets rerouted.

======================================  =============  =============
Figure                                  1.0 GHz        1.1 GHz
======================================  =============  =============
Cells added, moved                      1,281, 0       1,281, 0
Nets rerouted (sign-off's count)        265            257
Worst register to a complete cluster    17.88 um       18.14 um
Setup, func at SS                       +38.7 ps       +13.2 ps
Hold, worst of every mode               +4.955 ps      +8.7 ps
======================================  =============  =============

The release closed these items in both grades:

- 61 clusters of spare cells stand in free sites of each signed-off layout
  (two each of INV, BUF, NAND2, NOR2, XOR2, XNOR2 and SDFH, one each of
  NAND3, NOR3, AOI22, OAI22 and MAJ, with a tie-low and a tie-high cell),
  and every register lies within 20 um of a complete cluster.
- Each spare layout signs off under a frozen table that holds ports, pins,
  pin order, outline, placement, clock tree and logic to its start, the
  spares excepted, and its chain order equals its start's.
- The floorplan check holds the spare grid, and CI shows its rules failing
  on a removed spare and on a floating input.
- The own checks name the tied spares.
- The timing models are renewed from the spare layouts, and the abstract is
  unchanged.

These items stayed open:

- The spare rules of the floorplan check describe untouched spares. A
  fix's list of used spares (``SPARE_USED_FILE``) holds those to their new
  nets. Each unused input is held to its own cluster's tie nets, but its
  tie value is not checked, and spares are found by name and ties.
- One cluster fewer would put a register 21 um from the nearest complete
  cluster, so the grid has no reach to spare beyond the 20 um bound.
- In the 1.1 GHz grade, func setup at SS fell from +15.2 to +13.2 ps,
  because the port budget's reference register at the mean clock arrival
  changed (run 16's record). The data path did not change.

The spare map and the method of a metal-only fix are given in the
integration notes, section 12. ``make spare`` and ``make spare-pictures``
build the 1.0 GHz spare layout and its map, and ``make signoff-spare`` and
``make signoff-1100-spare`` sign off the two spare layouts.

6 Release 1.4
=============

Release 1.4 is commit ``025cbe1``. IRQ_STATUS and IRQ_ENABLE bit 3 (an event
counter holds 0xFFFF) and ID 0x0C1E0101 are laid out in both grades as a
metal-only fix on each grade's spare layout, with the spares alone
(specification, section 15; ``eco/metal_fix.tcl``). No cell was placed,
moved, sized or removed, and no other wire moved. The fixed layouts (runs
18 and 19) are the shipping layouts.

``make signoff SIGNOFF_FLAGS=--release`` rebuilt both starts, added the
spares, applied the fix and signed off both fixed layouts in 106 minutes.
Every layout came out byte for byte as in runs 18 and 19, and every own
check passed. The 1.1 GHz grade gave SIGNOFF PASS. The 1.0 GHz grade gave
SIGNOFF FAIL on one item: sign-off's equivalence check leaves the register
``u_issue.k2_low[3][17]``, which the fix does not touch, undecided against
the fresh synthesis. The release's figures are given in this table.

======================================  =============  =============
Figure                                  1.0 GHz        1.1 GHz
======================================  =============  =============
Sign-off verdict, ``--release``         FAIL (equiv)   PASS
Spare gates, spare flip-flops used      15, 2          18, 2
Clusters used                           4              4
Nets rerouted (sign-off's count)        49             54
Setup, func at SS                       +38.7 ps       +15.7 ps
Hold, worst of every mode               +5.77 ps       +8.7 ps
Workload power, TT                      52.99 mW       58.73 mW
Static drop at the workload, sign-off   1.65%          1.81%
======================================  =============  =============

The sign-off and hand-off reports of runs 18 and 19, whose layouts the
release run rebuilt byte for byte, give the further figures in this table.
The release run's excerpts do not hold them.

==============================================  ==================  ==================
Figure (runs 18 and 19)                         1.0 GHz             1.1 GHz
==============================================  ==================  ==================
Setup at SS, shift and capture                  +263.6, +606.3 ps   +343.0, +639.6 ps
Setup at FF, func                               +250.0 ps           +188.9 ps
Hold at SS, capture and func                    +26.1, +32.8 ps     +25.9, +25.9 ps
Static drop at 1.25 x the workload, VDD / VSS   1.68% / 2.06%       1.73% / 2.26%
Coverage, lines and branches                    99.3%, 96.6%        99.3%, 96.6%
Mutants, all and control, whole bench           30 of 30, 18 of 20  30 of 30, 18 of 20
RTL check, compare points on random cycles      523 of 37,252       519 of 37,252
==============================================  ==================  ==================

The release closed these items in both grades:

- The fix's RTL, model and testbench patches apply after release 1.1's,
  and the bench (18 of 18 on each grade's clocks), coverage and mutants
  pass on them. Sign-off now reads the patched include files, so release
  1.1's tie tiles ran as well.
- The fix is metal only. Its reused nets are found by function and checked
  on every input assignment where they read at most 20 inputs.
- The floorplan check holds the used spares to their nets and every other
  spare to the spare rules.
- Group 3 stays within one flip-flop, and the scan flush passes with the
  new inversions.
- Every path through a used spare meets setup at SS and hold at SS and FF
  in every mode, with hold at FF above the grade's bar (``make
  metal-timing``).
- The project's equivalence check proves each fixed layout equal to the
  doubly patched RTL.
- The 1.1 GHz fixed layout gives SIGNOFF PASS under ``--release``.

These items stayed open:

- The 1.0 GHz grade is not signed off. Sign-off's equivalence check left
  ``u_issue.k2_low[3][17]`` undecided in the release run, as it did in run
  18 at patience 1, 4 and 16 and at 3, 8 and 12 threads. The register is a
  bit of a 16 x 9 product that the fresh synthesis builds from other gates
  than the layout's. The item stands in ``signoff/pending`` as a ``tool:``
  row. ``make metal-equiv`` proves the whole layout equal to the doubly
  patched RTL, and ``make metal-exhaustive`` finds the register's next
  state equal to the fresh synthesis's on all 2^24 assignments of its 24
  inputs.
- Sign-off pairs registers by name, so its equivalence check reads a copy
  of the fresh synthesis in which the two new registers carry the spare
  flip-flops' names, and its RTL check lists them as moved.
- Twelve DRC draws a grade reached 16 of the 17 windows that hold a changed
  wire in the 1.0 GHz grade (not (15 9)) and 17 of the 22 in the 1.1 GHz
  grade (not (14 10), (15 8), (15 9), (16 9) and (16 10)). The windows not
  reached were not checked by the deck.
- The write decodes of IRQ_STATUS and IRQ_ENABLE that the fix reuses read
  30 inputs and are matched on random vectors only. The equivalence checks
  cover them.
- The fix took spares of four clusters in each grade, up to 19.6 um from
  the fix. A later fix near the register interface has the spares left
  there and in the complete clusters around (integration notes, section
  13.4).
- The hand-off reports' heading took the last DEF among the sign-off run's
  inputs, which was the start's for release 1.1's ECO layout and both fixed
  layouts, this run included. The figures below the heading were the judged
  layout's. From the next commit the heading names the views' own DEF.

``make signoff`` runs ``make signoff-metal`` and ``make
signoff-1100-metal``, one whole run after the other. Each rebuilds its
start, adds the spares (``make spare``), applies the fix (``make metal``,
after ``make metal-rtl``, ``make metal-synth`` and the plan of
``eco/metal_logic.py``) and signs off the fixed layout. Each also runs the
own checks with the floorplan check told the used spares (``make
check-metal-spares``), the chain listing against the start (``make
check-metal-chains``), every path through a used spare (``make
metal-timing``), ``make metal-equiv`` and, in the 1.0 GHz grade, ``make
metal-exhaustive``. ``make metal-windows`` and ``make metal-drc-cover`` list
the DRC windows that hold a changed wire and those that the draws reached.

7 Release 1.4.1
===============

Release 1.4.1 is commit ``8a0f286``. It changes no layout, RTL or testbench.
The README takes the short hand-off form, and the release history moves to
this document. CI runs in four lanes side by side and prints each step's
time, 371 s on a clean checkout against 1,281 s before. The specification
derives why four lanes give one cluster per two clocks (section 1.2), and
the verification plan shows from their traces why the three mutants that
survive a release run cannot be caught within the bench's limits (section
7.1, ``make survivor-trace``). ``make layout-picture`` draws the whole fixed
layout, and the fix pictures mark the used spares. The records of releases
1.1 to 1.3 no longer say that the tie tiles ran in sign-off.

``make signoff SIGNOFF_FLAGS=--release`` rebuilt every layout byte for byte
as in release 1.4 and signed off both fixed layouts in 92 minutes, with the
same outcome: SIGNOFF PASS at 1.1 GHz, and SIGNOFF FAIL at 1.0 GHz on the
undecided equivalence point alone, with every own check passing in both
grades (``runs/release_1_4_1.rst``).

8 Release 1.4.2
===============

Release 1.4.2 was run at ``19f031f`` and again at ``3318684``. It changes no layout, netlist, RTL or
testbench. Each synthesis now writes its record of how it built its
operators and which polarity its registers took (``choices.txt``, beside the
netlist, which stays byte for byte as before). Each grade's fix reference,
the doubly patched RTL synthesized by the grade's script and settings,
follows the record of the synthesis that the grade's layout was built from:
the frozen RTL's at 1.0 GHz and release 1.1's RTL at 1.1 GHz. In each grade
218 of the 237 operators followed the record. The 1.0 GHz reference then
builds the cone of ``u_issue.k2_low[3][17]`` as the layout holds it, and
sign-off's equivalence check proves all 11,915 registers of both fixed
layouts, so the ``tool:`` row and with it ``signoff/pending`` are gone.

``make signoff SIGNOFF_FLAGS=--release`` rebuilt every layout byte for byte
as in release 1.4.1, with every own check passing in both grades
(``runs/release_1_4_2.rst``). The 1.0 GHz grade gave SIGNOFF PASS. The
1.1 GHz grade gave SIGNOFF FAIL on the record item alone, because its fix
reference's cell count moved from 65,561 to 67,218, beyond the record
check's 2% band. Both ``synth_cells`` rows of ``runs/signoff.csv`` were
renewed after the run, and a second release run at ``3318684`` rebuilt
every layout byte for byte again and gave SIGNOFF PASS on both grades, so
release 1.4.2 is commit ``3318684``.
The integration notes now give the shipping layout's ``scan_en`` hold at FF
(5.77 ps), and ``make metal-drc-cover`` lists the DRC draws by seed number.

9 Release 2.0
=============

Release 2.0 is a base-layer revision of both grades. The tie no-call of
release 1.1 and the counter-saturation interrupt of release 1.4 are
ordinary RTL, ID reads 0x0C1E0200 and the TAP IDCODE is 0x20C1E001. Both
grades are laid out afresh from that RTL with release 1.4's outline, pins
and pin order, so a top places either grade from the abstract of release
1.4, ``views/pontoon_cie.lef``, which stays as committed. The spare clusters
of release 1.3 are inserted by the flow after global placement and before
detailed placement, and ``scan_en`` is repaired for hold like every other
path. Each grade's synthesis writes its operator and polarity record for a
later fix's reference. The patches, ECO scripts, configurations and timing
models that served only the 1.x layouts have left the tree.

``make signoff SIGNOFF_FLAGS=--release`` at ``987a042`` laid out both grades
byte for byte as runs 20 and 21 and gave SIGNOFF PASS on both, with every
own check passing, in 92 minutes (``runs/release_2_0.rst``). Each new
abstract equals release 1.4's, and ``scan_en`` keeps 27.8 and 32.8 ps of
hold at FF. The synthesis record's trial fails its own check, and mutants
17, 99 and 100 survive as before.

10 Release 2.1
==============

Release 2.1 is a base-layer revision of both grades that mends defects of
release 2.0, found by simulation at the ports and by reading the clock
crossings. Both grades are laid out afresh from the mended RTL (runs 22
and 23) with release 2.0's outline, pins, pin order and flow, and each new
abstract equals ``views/pontoon_cie.lef``. ID and IDCODE keep release
2.0's values. The changes are given in this table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Defect of release 2.0
     - Release 2.1
   * - A lite reset between the entry affine copy's load and registration's
       left a tile two heights, and the block stalled for good
     - registration takes c, d, ty and H from the entry affine copy, and a
       tile's first record is sampled again from that copy when the set
       changes on the take edge (specification, sections 3.1, 4.2, 6.3)
   * - The record throttle acted two clocks after a row completed, so a
       record with its rows complete could miss the 26-clock bound
     - the throttle counts a row from the edge of its last beat, at 2.0
       clocks per cluster (specification, section 4.2)
   * - A ready registered on the second edge after a reset pin fell took a
       transfer on the third, where the domain counts as in reset
     - every ready and valid register of the streams and the AXI4-Lite
       channels is cleared through a first reset stage of its own
       (specification, section 6.3)
   * - Outside the order rule, a cluster issued as the writer started its
       replacement row read overwritten pixels
     - such a cluster waits at most three clocks until the guard stops the
       writer, then reads its rows or counts as overwritten (specification,
       section 4.4)
   * - BIST_STATUS could be captured with done set and the fail bits
       already cleared
     - done changes at least one core clock apart from every fail bit, and
       each status bit's path to its synchronizer is held to half a core
       period (specification, section 13.2)

The testbench checks every edge of each reset window, the third included,
with sources and an AXI4-Lite master that keep their requests offered
across a reset, judges the latency bound for every record whose rows are
complete at acceptance, and checks the throttle from the clock after a
row's last beat. Its runs ``reset_edges``, ``commit_reset``,
``row_throttle`` and ``overwrite`` and its BIST order monitor each failed
on release 2.0's RTL. The sign-off configurations exempt only the
carry-save words from register matching, list the reset stages of the
handshake registers as crossings taken on their reason, and give the BIST
status crossing a true reason. The test command runs every bench run.

``make signoff SIGNOFF_FLAGS=--release`` at ``0b5518d`` laid out both grades
byte for byte as runs 22 and 23 and gave SIGNOFF PASS on both, with every own check
passing (``runs/release_2_1.rst``). ``scan_en`` keeps 16.7 and 10.9 ps
of hold at FF. Mutants 90, 103 and 104 survive, and the synthesis record's
trial was not run on this RTL.

11 Rebuilding earlier releases
==============================

Each earlier release is rebuilt from its commit, which the README's release
table gives, in a checkout of its own with an empty build folder. The
release's own sign-off targets and committed timing models are those of
that commit, and are given in this table. Releases 1.4, 1.4.1 and 1.4.2 are
rebuilt and signed off by ``make signoff`` at their commits, which runs the
two release 1.4 targets.

=======  ===========================  ==========================  ======================  ==================================  =============================
Release  Layout                       Configuration               Target                  Committed models                    Built views
=======  ===========================  ==========================  ======================  ==================================  =============================
1.0.1    run 13, before the ECO       ``pontoon_cie``             ``signoff-base``        ``views/base/``                     ``build/views_base``
1.1      ECO layout, 1.0 GHz          ``pontoon_cie_eco``         ``signoff-eco``         ``views/eco/``                      ``build/views``
1.2      run 15, 1.1 GHz              ``pontoon_cie_1100``        ``signoff-1100``        ``views/pontoon_cie_1100/base/``    ``build/g1100/views``
1.3      run 16, 1.0 GHz spares       ``pontoon_cie_spare``       ``signoff-spare``       ``views/spare/``                    ``build/flow/views_spare``
1.3      run 17, 1.1 GHz spares       ``pontoon_cie_1100_spare``  ``signoff-1100-spare``  ``views/pontoon_cie_1100/spare/``   ``build/g1100/views_spare``
1.4      run 18, 1.0 GHz fix          ``pontoon_cie_metal``       ``signoff-metal``       ``views/``                          ``build/flow/views_metal``
1.4      run 19, 1.1 GHz fix          ``pontoon_cie_1100_metal``  ``signoff-1100-metal``  ``views/pontoon_cie_1100/``         ``build/g1100/views_metal``
=======  ===========================  ==========================  ======================  ==================================  =============================

Each configuration is ``signoff/NAME.toml`` at the release's commit. From
release 2.0 on, ``make signoff`` runs ``signoff-1000`` and
``signoff-1100`` under ``signoff/pontoon_cie.toml`` and
``signoff/pontoon_cie_1100.toml``, with the models in ``views/`` and
``views/pontoon_cie_1100/``. Every abstract equals ``views/pontoon_cie.lef``.
``make check-views`` holds the abstract to the final DEF and the models'
port arcs to flat timing of the final layout within 5 ps. The views
themselves are described in the integration notes, section 9.
