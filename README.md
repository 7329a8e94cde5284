<!-- =========================================================================
     README.md    Pontoon-CIE block overview and status
     ========================================================================= -->

# Pontoon-CIE

Pontoon-CIE is one slice of a short-read sequencer's image-analysis ASIC. It
buffers a 512-pixel column of the flow-cell tile image, extracts each cluster's
four-channel intensity by bilinear interpolation, corrects it for crosstalk and
phasing, and calls a base with a quality. It is one flat ASAP7 hard block of
231.768 x 154.440 um with eleven SRAM macros and full scan on four staggered
shift clocks, in two speed grades that share one abstract.

This tree holds release 2.0, a base-layer revision of both grades from one
RTL, whose release run is still to come (section 4). The shipping layouts
and every figure below are those of release 1.4.2, which is rebuilt from its
commit `3318684` (section 3).

<img src="runs/run18_layout_1000.png" alt="Routed shipping layout of the 1.0 GHz grade" width="400">

*The routed 1.0 GHz shipping layout of release 1.4 (run 18): standard cells
in green, the eleven SRAM macros in dark blue, the keep-out in dark red, and
the port pins on the west, south and north edges; drawn by `make
layout-picture`.*

## 1 Targets

The targets are given in this table against the measured figures of the two
shipping layouts, the fixed layouts of release 1.4. The figures are those of
release 1.4.2's runs at commits `19f031f` and `3318684` ([run record](runs/release_1_4_2.rst)),
which rebuilt release 1.4's layouts byte for byte and gave its figures.
A figure marked ¹ is not in that run's excerpts. It is taken from the
sign-off reports and own checks of runs 18 and 19
([run record](runs/run18.rst), [sign-off figures](runs/signoff.csv)), whose
layouts that run rebuilt byte for byte. Power and drop rest on typical-only
memory views, so they are estimates.

| Target | Limit | 1.0 GHz | 1.1 GHz |
|---|---|---|---|
| Setup, func and mbist, SS 0.63 V 100 C | at least 0 ps | +38.7 ps | +15.7 ps |
| Setup, shift and capture, SS | at least 0 ps | +263.6, +606.3 ps ¹ | +343.0, +639.6 ps ¹ |
| Hold, every mode, SS and FF | at least 0 ps | +5.77 ps (`scan_en`, capture at FF) | +8.7 ps |
| Hold at FF, every path but `scan_en` | at least 0 ps | +11.9 ps | +8.7 ps |
| Static drop at the workload, worst rail | at most 2.4% (3% at 1.25 x) | 1.65% | 1.81% |
| Static drop, shift scaled to 1.25 x, VDD | at most 3% | 1.41% | 1.59% |
| SLVT share, unused spares apart | at most 28% | 3.7% | 5.6% |
| Skew, core and lite with memory pins, SS | at most 80 ps | 36.9 ps | 28.6 ps |
| Skew, worst shift group, SS | at most 80 ps | 21.1 ps ¹ | own check passed |
| Port registers from their clock's mean | at most 25 ps | 9.8 ps | 9.2 ps |
| Throughput | at most 2.0 clocks per cluster | 2.0 | 2.0 |
| Latency, record to result | at most 26 clocks | 25 at most ¹ | 25 at most ¹ |
| Die area | 35,790 to 35,800 um2 | 35,794 um2 | 35,794 um2 |
| Synthesized cells, fix reference | at most 100,000 | 65,371 | 67,218 |
| Metal fix, cells added, moved, resized, removed | none | 0 | 0 |
| Metal fix, nets rerouted | at most 150 | 49 | 54 |
| Scan groups, share of the chained flip-flops | 25% within 2 points | 25.2, 24.1, 23.8, 26.9% | 25.2, 24.1, 23.8, 26.9% |
| Scan group 3 chains | within one flip-flop | 794, 794, 795, 794 | 794, 795, 794, 794 |
| Mutants in a release run, all and control | at least 85%, 70% | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Coverage, lines and branches | at least 90% | 99.3%, 96.6% | 99.3%, 96.6% |
| Views, model arcs against flat timing | within 5 ps | 0.55 ps | 0.55 ps |
| Equivalence with the doubly patched RTL, sign-off | proved | proved | proved |
| Equivalence with the doubly patched RTL, own check | proved | proved | proved |

## 2 Speed grades

The two grades are given in this table. Both have release 1.1's outline, pins
and pin order, so the top places either from `views/pontoon_cie.lef`.

| Figure | 1.0 GHz | 1.1 GHz |
|---|---|---|
| Top and sign-off configuration | `pontoon_cie`, `signoff/pontoon_cie_metal.toml` | `pontoon_cie_1100`, `signoff/pontoon_cie_1100_metal.toml` |
| Core and lite clocks | 1,000 and 2,000 ps | 909 and 1,818 ps |
| Shipping layout | run 18 | run 19 |
| Placed cells, 1,281 spares included | 77,957 | 80,475 |
| Workload power, TT (estimate) | 52.99 mW | 58.73 mW |
| Timing models | `views/` | `views/pontoon_cie_1100/` |
| Release 1.4.2 verdict | SIGNOFF PASS | SIGNOFF PASS |

## 3 Releases

The releases are given in this table, one line each. Each stays buildable
from its commit. The [release notes](doc/release_notes.rst) give what each
changed, closed and left open.

| Release | Commit | Change | Verdict | Record |
|---|---|---|---|---|
| 1.0 | `8b5e595` | first release, run 13's layout | PASS | [1.0](runs/release_1_0.rst) |
| 1.0.1 | `5b5a939` | `scan_en` timed in capture mode, layout unchanged | PASS | [1.0.1](runs/release_1_0_1.rst) |
| 1.1 | `bb8d73d` | no-call on a tie, as an ECO on release 1.0.1's layout | PASS | [1.1](runs/release_1_1.rst) |
| 1.2 | `f8e205b` | the 1.1 GHz grade, release 1.1's RTL laid out again | PASS | [1.2](runs/release_1_2.rst) |
| 1.3 | `5f13bdb` | spare cells in both grades, as a placement ECO | PASS, both grades | [1.3](runs/release_1_3.rst) |
| 1.4 | `025cbe1` | counter-saturation interrupt and ID 0x0C1E0101, metal only | PASS at 1.1 GHz, FAIL at 1.0 GHz | [1.4](runs/release_1_4.rst) |
| 1.4.1 | `8a0f286` | hand-off documents, CI in four lanes, surviving mutants traced; layouts unchanged | PASS at 1.1 GHz, FAIL at 1.0 GHz | [1.4.1](runs/release_1_4_1.rst) |
| 1.4.2 | `3318684` | fix references synthesized following the layouts' synthesis records; layouts unchanged | PASS, both grades | [1.4.2](runs/release_1_4_2.rst) |
| 2.0 | this tree | base-layer revision: both grades laid out from one RTL with the tie no-call and IRQ bit 3, spares inserted by the flow | release run to come | [runs 20, 21](runs/run20.rst) |

## 4 Closed and open

The counter-saturation fix of release 1.4 is closed in both grades. It is made
in the metal alone from the spares, and the project's equivalence check proves
each fixed layout equal to the doubly patched RTL. Every path through a used
spare meets setup at SS and hold at SS and FF in every mode. The scan flush
passes through the changed chains, and every own check passes in both grades.
Both grades sign off with `--release` and an empty pending list (release
1.4.2, second run at `3318684`). Sign-off's equivalence check proves every register of both
fixed layouts against the doubly patched RTL, synthesized following the
record of the synthesis that each layout was built from. Releases 1.4 and
1.4.1 left `u_issue.k2_low[3][17]` undecided at 1.0 GHz against a reference
that built that register's product anew.

These items are open:

- Release 2.0 is not signed off. Its layouts (runs 20 and 21) pass
  sign-off's slack, electrical and corner checks, and at 1.0 GHz the own
  checks but the shift drop, in the development tree; its release run is
  to come. The integration notes still give many figures of earlier
  layouts, each with its run, to be renewed from that run.
- The synthesis record does not keep a neighbour's cells: in `make
  synth-trial` every operator followed the record, yet every unit but two
  came out of other cells (specification, section 15.6).
- Mutant 100 (slot 1 banks always enabled) is caught by the row buffer's
  new assertion in every bench run, but sign-off's mutants check leaves
  assertions out of the mutants' runs, so it still survives there; mutant
  99 is proved unreachable at two lanes (verification plan, section 7.1).
- DRC windows that hold a changed wire and that no draw reached in twelve
  draws a grade (release 1.4): (15 9) at 1.0 GHz, and (14 10), (15 8),
  (15 9), (16 9) and (16 10) at 1.1 GHz. The command's draw favours windows
  that hold more wires, and those over the keep-out, where five of the six
  lie, hold only M6 and M7 wires, so they are seldom drawn. The draws
  covered 249 and 245 of the 384 windows.
- The memories have typical timing views only, and their power is the
  specification's estimate. Timing through the memories, the power and the
  static drop are therefore estimates.
- Three mutants of sign-off's draw survive a release run in both grades,
  and no run within the bench's limits can catch them (verification plan,
  section 7.1). Bit 14 of the pixel writer's row count first differs after
  4,194,304 pixel beats, which only the second bench's `rows` run reaches.
  The skid register's valid bit and the slot 1 bank enable change no port
  at `LANES` = 2.
- The requirements ask for one cluster per clock at four lanes. The design
  accepts a record at most once every two clocks at either `LANES` setting,
  because the record throttle that keeps the 26-clock latency bound must
  know each accepted record's exact row before it accepts the next, so four
  lanes give one cluster per two clocks (specification, section 1.2). No
  run simulates four lanes.
- `scan_en` keeps 5.77 ps of hold at FF in capture mode in the 1.0 GHz grade
  (release 1.4.2's run), for a top that meets its budget's 0 ns minimum input delay
  and changes it only while `test_clk` is stopped (integration notes,
  section 8.1).
- The rtl check leaves 523 of 37,252 compare points to random cycles (run
  18). The scan flush and the netlist BIST run without cell delays.

## 5 Building

The main targets are given in this table. Builds go to `build/`, which is
never committed.

| Target | Result |
|---|---|
| `make final` | the 1.0 GHz layout from the RTL, spares included, through the GDS |
| `make g1100-NAME` | any flow, check or view target NAME for the 1.1 GHz grade |
| `make views`, `make check-views` | the hand-off views and their checks |
| `make synth`, `make place`, `make timing`, `make margins`, `make equiv`, `make check-spares` | flow steps and checks, with the own checks of `scripts/checks.mk` |
| `make proof-skid`, `make synth-trial` | the skid register's proof and the synthesis record's trial, outside CI |
| `make ci` | the test command |
| `make signoff` | the sign-off of both grades' layouts from a clean checkout |

`make ci` is the project's test command, and `.ci/run` calls it. It runs
sign-off's checks of the sources and the testbench, and the flow of both
grades through global placement, spares included, with the equivalence
check and the early sign-off. It also runs the floorplan, spare and flow
checks, and shows each own check rejecting its bad input. It runs in four
lanes side by side and prints each step's time. On a clean checkout of
`f06341e` it took 930 s on 15 cores, beside a sign-off run of 8 threads.

`make signoff` lays out each grade from the RTL and signs off its layout
with the whole sign-off command, the own checks and the views
(`signoff-1000`, `signoff-1100`). It runs outside CI. Earlier releases are
rebuilt and signed off from their commits, which the release notes list
with their targets.

## 6 Tools and documents

The project needs the installed sign-off command `signoff`, whose checks are
the project's sign-off, the ASAP7 kit, and the flow tools with their scripts
in `$FLOW_HOME`. The flow tools, their versions and the step that each one
runs are given in [the flow tools](tools/README.rst).

The specification with its floorplan and clocking is the
[Pontoon-CIE cluster intensity extractor](doc/specification.rst), and the
ports and registers are given in the [interface](doc/interface.rst). The
[integration notes](doc/integration.rst) describe the hand-off views. The
[verification plan](doc/verification.rst), the
[design review](doc/design_review.rst), the
[release notes](doc/release_notes.rst) and the [table of runs](runs/README.rst)
complete the set.
