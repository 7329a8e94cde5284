<!-- =========================================================================
     README.md    Pontoon-CIE block overview and status
     ========================================================================= -->

# Pontoon-CIE

Pontoon-CIE is one slice of a short-read sequencer's image-analysis ASIC. It
buffers the slice's 512-pixel column of the flow-cell tile image, registers
each cluster record to the current cycle, extracts the cluster's four-channel
intensity by bilinear interpolation, corrects it for crosstalk and for
phasing and prephasing, calls a base with a quality, and returns the updated
record. It is one flat ASAP7 hard block (top `pontoon_cie`, 231.768 x
154.440 um) with eleven SRAM macros and full scan on four staggered shift
clocks, in two speed grades with one abstract: `pontoon_cie` at 1.0 GHz and
`pontoon_cie_1100` at 1.1 GHz. Both grades carry 61 clusters of spare cells
for metal-only fixes.

<img src="runs/run18_fix_1000.png" alt="Fix region of the 1.0 GHz grade, cells only: used spares in purple, joined registers and counters in yellow, other spares in green" width="400">

**Release 1.4** is commit `025cbe1`, signed off in the 1.1 GHz grade and
not in the 1.0 GHz grade. IRQ_STATUS and IRQ_ENABLE bit 3 (an event
counter holds 0xFFFF) and ID 0x0C1E0101 are laid out in both grades as a
metal-only fix on each grade's spare layout, with the spares alone
(specification, section 15; `eco/metal_fix.tcl`): 15 spare gates and two
spare flip-flops in the 1.0 GHz grade, 18 and two in the 1.1 GHz grade, no
cell placed, moved, sized or removed, 49 and 54 nets rerouted and no other
wire moved. The fixed layouts are the shipping layouts. From a clean
checkout of that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt
both starts, added the spares, applied the fix and signed off both fixed
layouts in 106 minutes (`runs/release_1_4.rst`), with every own check
passing and every layout byte for byte that of the development runs 18 and
19 (`runs/run18.rst`). The 1.1 GHz grade gave **SIGNOFF PASS**. The
1.0 GHz grade gave **SIGNOFF FAIL** on one item: sign-off's equivalence
check leaves the register `u_issue.k2_low[3][17]`, which the fix does not
touch, undecided against the fresh synthesis, and that item stands open in
`signoff/pending` with a reason that starts with `tool:`. The project's own
equivalence check (`make metal-equiv`) proves the whole fixed layout of
each grade equal to the doubly patched RTL, and `make metal-exhaustive`
finds that register's next state equal to the fresh synthesis's on all
2^24 input assignments. The figures are recorded in `runs/signoff.csv`
under `pontoon_cie_metal` and `pontoon_cie_1100_metal`.

**Release 1.3** is commit `5f13bdb`. It adds spare cells for metal-only
fixes to both grades as a placement ECO on each grade's signed-off routed
layout (specification, section 14; `eco/spare_cells.tcl`): 61 clusters of 19 spares and two tie
cells, 1,281 cells in free sites, every input tied and every output open,
no start cell moved, only the 122 tie nets routed. The two spare layouts
are the shipping layouts of `pontoon_cie` and `pontoon_cie_1100`, with the
logic, clock trees, scan chains and their order, pins and outline of their
starts. Each has its own sign-off configuration,
`signoff/pontoon_cie_spare.toml` and `signoff/pontoon_cie_1100_spare.toml`,
with a frozen table against its start that names the spares as its only
exception. From a clean checkout of that commit, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both starts, added the spares and signed
off both spare layouts in 89 minutes, each whole run being the run with
`--release`, and both gave **SIGNOFF PASS** with every own check passing
(`runs/release_1_3.rst`). The figures are recorded in `runs/signoff.csv`
under `pontoon_cie_spare` and `pontoon_cie_1100_spare`. The spare map and
the method of a metal-only fix are in `doc/integration.rst` section 12.

**Release 1.2** is commit `f8e205b`. It adds the 1.1 GHz grade,
`pontoon_cie_1100`: release 1.1's RTL with the tie patch, synthesized for a
909 ps core clock and laid out again with release 1.1's outline, floorplan,
pins and pin order, so that the top places either grade from the same
abstract (`doc/integration.rst` section 11). Its sign-off configuration,
`signoff/pontoon_cie_1100.toml`, holds the pins and outline to release 1.1's
final layout by a frozen table and the abstract to `views/pontoon_cie.lef`,
and its timing models are committed in `views/pontoon_cie_1100/`. From a
clean checkout of that commit, `make signoff` (release 1.1 under its ECO and
base configurations, then the 1.1 GHz grade) and `signoff run
signoff/pontoon_cie_1100.toml --release` all gave **SIGNOFF PASS** with
every own check passing (`runs/release_1_2.rst`), and the grade's figures
are recorded in `runs/signoff.csv` under `pontoon_cie_1100`. Release 1.1
stays the 1.0 GHz grade, built and signed off as released.

**Release 1.1** is commit `bb8d73d`. A tie between the two largest
corrected intensities is now a no-call (specification, section 2.6). The
change is a functional ECO on the routed layout of release 1.0.1: 22 cells
placed next to the base call's registers, no cell moved, 67 nets rerouted,
pins, outline, clock tree and scan chains unchanged (`eco/`). From a clean
checkout of that commit, `make signoff` and `signoff run
signoff/pontoon_cie_eco.toml --release` both gave **SIGNOFF PASS**
(`runs/release_1_1.rst`), and its figures are recorded in
`runs/signoff.csv` under `pontoon_cie_eco`. The released design before the
ECO stays buildable and is signed off by `make signoff-base`.

The releases are given in this table. Each stays buildable from its
commit.

| Release | Commit | Change | Record |
|---|---|---|---|
| 1.0 | `8b5e595` | first release, run 13's layout | `runs/release_1_0.rst` |
| 1.0.1 | `5b5a939` | `scan_en` timed in capture mode, layout unchanged | `runs/release_1_0_1.rst` |
| 1.1 | `bb8d73d` | no-call on a tie, as an ECO on release 1.0.1's layout | `runs/release_1_1.rst` |
| 1.2 | `f8e205b` | the 1.1 GHz grade `pontoon_cie_1100`, release 1.1's RTL laid out again with its pins | `runs/release_1_2.rst` |
| 1.3 | `5f13bdb` | spare cells in both grades, as a placement ECO on their signed-off layouts; the spare layouts ship | `runs/release_1_3.rst` |
| 1.4 | `025cbe1` | counter-saturation interrupt and ID 0x0C1E0101, as a metal-only fix on the spare layouts; the fixed layouts ship; signed off at 1.1 GHz, not at 1.0 GHz (one equivalence point undecided) | `runs/release_1_4.rst` |

The two speed grades are given in this table with their main figures from
release 1.4's run of their fixed layouts (`runs/release_1_4.rst`, equal to
runs 18 and 19); setup is func mode, hold the worst of every mode.

| Figure | `pontoon_cie`, 1.0 GHz (release 1.4) | `pontoon_cie_1100`, 1.1 GHz (release 1.4) |
|---|---|---|
| Core and lite clocks | 1,000 and 2,000 ps | 909 and 1,818 ps |
| Setup at SS, func / shift / capture | +38.7 / +263.6 / +606.3 ps | +15.7 / +343.0 / +639.6 ps |
| Setup at FF, func | +250.0 ps | +188.9 ps |
| Hold at SS | +26.1 ps (`scan_en`), +32.8 ps every other path | +25.9 ps |
| Hold at FF | +5.77 ps (`scan_en`), +11.9 ps every other path | +8.7 ps |
| SLVT share, spares apart | 3.7% | 5.6% |
| Cells, synthesized afresh (sign-off count) / placed with the spares | 65,179 / 77,957 | 65,561 / 80,475 |
| Spares | 61 clusters, 1,281 cells, every register within 17.88 um; 17 used by the fix | 61 clusters, 1,281 cells, every register within 18.14 um; 20 used by the fix |
| Workload power, TT | 52.99 mW | 58.73 mW |
| Static drop at 1.25 x the workload, VDD / VSS | 1.68% / 2.06% | 1.73% / 2.26% |
| Skew, core and lite with memory pins, SS | 36.9 ps | 28.6 ps |
| Port registers from their clock's mean | 9.8 ps | 9.2 ps |
| Abstract, pins, pin order, outline | `views/pontoon_cie.lef` | equal to release 1.1's |
| Timing models | `views/` | `views/pontoon_cie_1100/` |

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings and their cover in
`doc/design_review.rst`, the verification plan in `doc/verification.rst`,
and the integration notes and hand-off views in `doc/integration.rst`. The
tools and the steps each one runs are listed in `tools/README.rst`.

## Targets

The targets against the measured results of the 1.0 GHz grade's fixed
layout in release 1.4's run (`runs/release_1_4.rst`, equal to run 18) are
given in this table; the 1.1 GHz grade's figures are those of the table
above and of `runs/run18.rst`.
"bench" is the patched testbench as sign-off runs it, and a figure of run
13 holds for the release where the table names it.

| Target | Limit | Measured |
|---|---|---|
| Setup, func and mbist, SS 0.63 V 100 C | 0 ps | +38.7 ps |
| Setup, shift and capture, SS | 0 ps | +263.6 ps, +606.3 ps |
| Hold, every mode, SS and FF | 0 ps | +5.77 ps worst (capture at FF, `scan_en` to a scan enable of `u_call`); +11.9 ps worst of every other path (func at FF) |
| `scan_en` in capture mode, 2 ns budget | 0 ps | setup +1,196.3 ps (SS), hold +5.77 ps (FF, sign-off); into the test clock gates, under their multicycle, +1,472.2 ps setup (SS) and +510.7 ps hold (FF) |
| Placed timing, func at SS, before repair | within 50 ps | +9.8 ps at global placement (run 13) |
| Throughput | at most 2.0 clocks per cluster | 2.000 (bench) |
| Latency, record to result | at most 26 clocks | 23, 25 at most over the bench's runs (bench) |
| Synthesized cells | planned 50,000, ceiling 100,000 | 65,179 (the doubly patched RTL synthesized afresh); the layout's netlist is release 1.0.1's 65,532 with 22 cells and the 1,281 spares added |
| Die area | 35,790 to 35,800 um2 | 35,794 um2 (231.768 x 154.440 um) |
| ECO against the released layout (release 1.1) | at most 30 cells added, none moved, at most 80 nets rerouted | 22 added, 0 moved, removed or resized, 67 nets rerouted; ports, pins, pin order, outline, clock tree and placement unchanged |
| Spare ECO against its start (release 1.3) | 1,050 to 1,470 cells added, none moved, at most 400 nets rerouted | 1,281 added, 0 moved, removed or resized, 265 nets rerouted (257 in the 1.1 GHz grade); ports, pins, pin order, outline, clock tree, placement and logic unchanged but for the spares |
| Metal fix against the spare layout (release 1.4) | no cell added, moved, resized or removed, at most 150 nets rerouted | 0 cells, 49 nets rerouted (54 in the 1.1 GHz grade); ports, pins, pin order, outline, placement and base layers unchanged, the clock tree but for the two used spare flip-flops |
| Spares, every register to a complete cluster | 20 um | 17.88 um (18.14 um in the 1.1 GHz grade), 61 complete clusters after the fix |
| SLVT share | at most 28% | 3.7%, the LVT spares apart |
| Scan groups | 25% each within 2 points | 25.2, 24.1, 23.8, 26.9% of the chained flip-flops |
| Scan chains | 16, balanced within one flip-flop | 16, within one; all flushed on the final netlist |
| Skew, core and lite with memory pins, and each shift group | 80 ps | 36.9 ps core and lite at SS, 21.1 ps worst shift group |
| Port registers from their clock's mean | 25 ps | 9.8 ps |
| Static drop per rail at the workload (52.99 mW) | 2.4% | VDD 1.35%, VSS 1.65% |
| Static drop at 1.25 x the larger of workload (52.98 mW) and shift (27.61 mW) power | 3% | VDD 1.68%, VSS 2.06% (workload scaled); shift scaled to the same power 1.41%, 2.02% |
| Views against the layout | abstract equal, model arcs within 5 ps | equal; 0.84 ps worst |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 (29 of 30 by the 12 runs alone), 18 of 20 |
| Coverage | 90% lines and branches | 99.3%, 96.6% (the doubly patched sources) |

The RTL is frozen as of commit `13245e5`, and the outline is fixed by
`OUTLINE_UM` in `flow/config.mk` (specification, section 8.1).

## Hand-off views

`make views` writes the views of the final layout into `build/views`, and
`make signoff` builds them from sign-off's own extraction. They are listed
in this table (NAME is `pontoon_cie`), and `doc/integration.rst` section 9
describes them.

| File in `build/views` | Content |
|---|---|
| `NAME.gds` | final layout |
| `NAME.lef` | abstract: outline, pins by edge and layer, obstructions on M1 to M8, VDD and VSS on M9 |
| `NAME_func_SS.lib`, `NAME_func_FF.lib`, `NAME_shift_SS.lib`, `NAME_shift_FF.lib` | timing models, each written with one corner loaded and without a port driver |
| `NAME.v`, `NAME_physical.v` | final netlist without and with fill, tap and decap cells |
| `NAME_SS.spef`, `NAME_FF.spef` | sign-off's extraction at each corner |
| `NAME_func.sdc`, `NAME_shift.sdc`, `NAME_capture.sdc`, `NAME_mbist.sdc` | constraints of each mode for the top |
| `NAME_scan_chains.txt` | the 16 chains with group, pins, length and flip-flops in shift order |
| `reports/` | timing of every mode at SS and FF with port slack and port-register latency, static drop with maps and worst instances, power in func and shift |

The abstract and the four timing models of the 1.0 GHz fixed layout (run
18) are also kept in `views/`, where sign-off's rebuilt check holds them to
the built ones. `make signoff` writes the fixed layouts' views into
`build/flow/views_metal` and `build/g1100/views_metal`. The earlier layouts
keep their models for their own sign-off: the spare layouts of release 1.3
in `views/spare/` and `views/pontoon_cie_1100/spare/` (views in
`build/flow/views_spare` and `build/g1100/views_spare`), the released layout before the
ECO in `views/base/` (views in `build/views_base`), release 1.1's ECO layout
in `views/eco/` (views in `build/views`), and release 1.2's layout of the
1.1 GHz grade in `views/pontoon_cie_1100/base/` (views in
`build/g1100/views`). `make check-views` holds the abstract to the final DEF
and the models' port arcs to flat timing of the final layout within 5 ps.
The 1.1 GHz grade's views have the same file names; their abstract equals
`views/pontoon_cie.lef`, and the timing models of its fixed layout (run 19)
are kept in `views/pontoon_cie_1100/`.

## Closed and open

Closed in release 1.4, in both grades (release 1.4's run, equal to runs
18 and 19): the fix's RTL, model and testbench patches apply after release
1.1's, and the bench, coverage and mutants pass on them (bench 18 of 18 on
each grade's clocks); the fix is metal only, with the reused nets found by
function and checked on every input assignment where they read at most 20
inputs; no other net's wires moved; the floorplan check holds the used
spares to their nets and every other spare to the spare rules; group 3
stays within one flip-flop and the scan flush passes with the new
inversions; every path through a used spare meets setup at SS and hold at
SS and FF in every mode, hold at FF above the grade's bar (`make
metal-timing`); the fixed layouts are proved equal to the doubly patched
RTL by the project's equivalence check; the 1.1 GHz grade's fixed layout
gives SIGNOFF PASS under `--release`.

Open for release 1.4:

- The 1.0 GHz grade is not signed off: in release 1.4's run sign-off's
  equivalence check left one register of its fixed layout,
  `u_issue.k2_low[3][17]`, undecided against the fresh synthesis, as it did
  in development at patience 1, 4 and 16 and at 3, 8 and 12 threads, and
  a release run counts the open item as a failure. The item is open in
  `signoff/pending` with a `tool:` reason. The fix does not touch that
  register, a bit of a 16 x 9 product that the fresh synthesis builds from
  other gates than the layout's. The project's equivalence check proves
  the whole layout equal to the doubly patched RTL, and `make
  metal-exhaustive` finds the register's next state equal to the fresh
  synthesis's on all 2^24 assignments of its 24 inputs.
- Sign-off pairs registers by name, so its equivalence check reads a copy
  of the fresh synthesis in which the two new registers carry the spare
  flip-flops' names, and its RTL check lists them as moved.
- DRC draws: twelve draws a grade reached 16 of the 17 windows that hold a
  changed wire in the 1.0 GHz grade (not (15 9)) and 17 of the 22 in the
  1.1 GHz grade (not (14 10), (15 8), (15 9), (16 9), (16 10)), with no
  judged rule broken (`runs/release_1_4.rst`); the windows not reached were
  not checked by the deck.
- The write decodes of IRQ_STATUS and IRQ_ENABLE that the fix reuses read
  30 inputs and are matched on random vectors only; the equivalence checks
  cover them.
- The fix took spares of four clusters in each grade, up to 19.6 um from
  the fix; a later fix near the register interface has the spares left
  there and in the complete clusters around (integration notes, section
  13.4).
- The hand-off reports' heading (`scripts/views_reports.tcl`) took the
  last DEF among the sign-off run's inputs, which was the frozen start's
  for release 1.1's ECO layout and both fixed layouts, release 1.4's run
  included; the figures below it were the judged layout's. The heading
  names the views' own DEF from the commit after release 1.4's run.

Closed in release 1.3, for both grades: 61 clusters of spare cells (two
each of INV, BUF, NAND2, NOR2, XOR2, XNOR2 and SDFH, one each of NAND3,
NOR3, AOI22, OAI22 and MAJ, with a tie-low and a tie-high cell) stand in
free sites of each grade's signed-off layout, every register within 20 um
of a complete cluster; each spare layout signs off under its own
configuration with a frozen table holding ports, pins, pin order, outline,
placement, clock tree and logic to its start, the spares excepted; the
chain order of each equals its start's; the floorplan check holds the spare
grid, and shows its rules failing on a removed spare and a floating input
in CI; the own checks name the tied spares; the timing models are renewed
from the spare layouts, and the abstract is unchanged.

Open for the spares:

- The spare rules of the floorplan check describe untouched spares, and a
  fix's list of used spares (`SPARE_USED_FILE`) holds those to their new
  nets. Each unused input is held to its own cluster's tie nets, but its
  tie value is not checked, and spares are found by name and ties.
- One cluster fewer would put a register 21 um from the nearest complete
  cluster, so the grid has no spare reach beyond the 20 um bound.
- In the 1.1 GHz grade, func setup at SS fell from +15.2 to +13.2 ps,
  because the port budget's reference register at the mean clock arrival
  changed (`runs/run16.rst`). The data path did not change.

Closed in release 1.2, for the 1.1 GHz grade: the grade signs off under its
own configuration in every mode at SS and FF, with the frozen table holding
release 1.1's ports, pins, pin order and outline and the rebuilt check
holding its abstract to release 1.1's; the constraints of every mode take
the core period from `CORE_PERIOD_PS`, and the 1.0 GHz grade's netlist and
layout rebuild byte for byte from them; `scan_en` gets the 15 ps hold
repair margin in the grade's layout; the own checks, the memory BIST at
0.909 ns and the views' checks pass on the grade's layout.

Open for the 1.1 GHz grade, besides the items below that hold for both:

- Its setup margin is +15.2 ps (record and pixel inputs) and its hold
  margin +8.7 ps (register paths at FF), less than the 1.0 GHz grade's
  +38.7 ps setup and +11.9 ps hold outside `scan_en`. The hold margin is
  above the 4 to 6 ps by which a top's flat timing reads a block worse.
- Placed timing before repair is -100.4 ps, and the repair after the tree
  closes it. No placement change was tried.
- Its scan chain order is its own, so the chip's test patterns are made for
  each grade (`build/g1100/views/pontoon_cie_scan_chains.txt`).

Closed in release 1.1: a tie of the two largest X(t-1) gives no-call flag
1, by a functional ECO on the released layout with its own sign-off
configuration and frozen table; directed and narrow-range tie tests pass
on the patched RTL and on the ECO's final netlist; the ECO layout is proved
equal to the patched RTL synthesized afresh, register by register.

Closed in release 1.0.1: `scan_en` is timed in capture mode at its 2 ns
budget at SS and FF, at every scan enable and clock gate test enable, with
a multicycle on exactly the four clock-unit paths into the test clock gates
of groups 1 to 3 and a testbench assertion of the rule it rests on.

Closed in release 1.0: synthesis meets the 1.0 ns clock by its own
estimate under the flow's real constraints, and placed func timing before
repair is +9.8 ps; hold is repaired to 15 ps; the two mutants that
survived (the row counter's bit 14 and the unreset shift ring) are caught;
the hand-off views, their checks, the integration notes, and the TAP and
memory BIST on the final netlist.

Open, for both grades unless an item says otherwise, and stated where
they arise:

- The DRC deck runs on a sample of the die's windows. Twelve draws on each
  fixed layout covered 249 (1.0 GHz) and 245 (1.1 GHz) of the 384 windows
  with no judged rule broken (`runs/release_1_4.rst`), and the markers in
  the rules that stock blocks also break are not judged.
- The memories have typical timing views only, and their power is the
  specification's estimate, so paths through them, the power and the static
  drop are estimates.
- The rtl check leaves 523 of 37,252 compare points to random cycles
  (release 1.4's run, 1.0 GHz grade).
- Two control mutants survive (a result-skid send term and a bank select
  term), above the 70% bar. In a release run, which takes the bench's 12
  runs alone, the row counter mutant survives too.
- Run rows, which carries the row numbering past 16,384, runs on the RTL
  only.
- The keep-out is open on M1 to M5 as the specification asks, but the
  block's M6 to M8 cross it, so the chip must reach the process monitor
  and thermal diode from M1 to M5 (integration notes, section 2.2).
- In the 1.0 GHz grade, `scan_en` keeps 4.96 ps of hold at FF in capture mode, the least of any
  path class, for a top that meets the budget's 0 ns minimum input delay.
  The flow's capture-mode hold repair holds `scan_en` at 0, so that the
  layout stays the released one. The four paths into the test clock gates
  rest on the rule that the tester changes `scan_en` only while `test_clk`
  is stopped (integration notes, section 8.1).

## Building

The test command of the project is `make ci`, which `.ci/run` calls. It
runs the sign-off checks that need only the sources (lock, design, bench,
coverage, mutants), the design and bench checks of the ECO's configuration
on the patched sources, the flow through global placement with its
floorplan, flow and equivalence checks and the early sign-off, and shows
each own check rejecting its bad input. For the 1.1 GHz grade it adds the
lock, design and bench checks of its configuration, whose runs apply its
clocks, and its early sign-off and equivalence check on its placed
database, the lock check of both spare configurations, the lock, design
and bench checks of both fixed layouts' configurations on the doubly
patched sources, and the used-spare rule of the floorplan check rejecting
a wrong list.

The 1.1 GHz grade is built by `flow/grade.mk` in `build/g1100` as flow
variant `g1100`, from the patched sources that `make eco-rtl` writes there
and with the settings of `flow/config_1100.mk`. `make g1100-NAME` runs any
flow, check or view target NAME for the grade, for example `make
g1100-final`, `make g1100-timing` or `make g1100-margins`. `make signoff`
signs off the fixed layouts of both grades from one checkout, one whole run
after the other: `make signoff-metal` rebuilds release 1.1's ECO layout,
adds the spares (`make spare`), applies the counter-saturation fix (`make
metal`, after `make metal-rtl`, `make metal-synth` and the plan of
`eco/metal_logic.py`) and signs off the fixed layout under
`signoff/pontoon_cie_metal.toml`, and `make signoff-1100-metal` does the
same on the 1.1 GHz grade's spare layout under
`signoff/pontoon_cie_1100_metal.toml`. Each runs sign-off's extraction, the
views, the whole sign-off command, the own checks with the floorplan check
told the used spares (`make check-metal-spares`), the chain listing against
the start (`make check-metal-chains`), every path through a used spare
(`make metal-timing`), the project's equivalence check (`make metal-equiv`)
and, in the 1.0 GHz grade, the exhaustive comparison of the register that
sign-off leaves undecided (`make metal-exhaustive`), and the views' checks.
`make metal-windows` and `make metal-drc-cover` list the DRC windows that
hold a changed wire and those that the draws reached. The spare layouts
keep their targets, `make signoff-spare` and `make signoff-1100-spare`, and
the earlier layouts theirs, which `make signoff` no longer runs: `make
signoff-eco` and `make signoff-base` for release 1.1 and 1.0 (`make
signoff-1000` runs both) and `make signoff-1100` for release 1.2.

The RTL of the released design is frozen, and the no-call tie of release
1.1 is a functional ECO on its routed layout. `eco/` holds the change as
patches to the RTL, the model and the testbench, and as the layout script
`eco/no_call_tie.tcl`. `make eco-rtl` applies the patches to a copy of the
sources, `make eco-synth` synthesizes the copy with the release's script
and settings, `make eco` runs the ECO on the released layout as make
rebuilds it, and `make eco-equiv` proves the ECO layout equal to the
patched RTL. `make signoff-eco` rebuilds the released layout, applies the ECO,
and runs sign-off's extraction, the hand-off views, the whole sign-off
command under `signoff/pontoon_cie_eco.toml`, the own checks, the scan
chain order check and the changed path's timing, and the views' reports
and checks, all on the ECO layout (`SIGNOFF_FLAGS=--record` records its
figures). `make signoff-base` does the same for the released layout under
`signoff/pontoon_cie.toml`.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing`,
`make final` (through the GDS), `make views`, `make check-views`, `make
margins`, `make route-pictures`, `make stage-timing`, `make picture`, `make
eco-pictures`, `make spare-pictures` (the spare map), `make equiv`, `make
early`, and the own checks of
`scripts/checks.mk`. Builds go to `build/`, which is never committed.

The project needs the installed sign-off command `signoff` (its checks are
the project's sign-off), the four flow tools named in `tools/README.rst`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7 kit.
