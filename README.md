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

Release 2.1 is a base-layer revision of both grades that mends release
2.0's defects: a lite reset during a commit's load that stopped the block,
the record throttle acting two clocks late at each row boundary, transfers
taken on the third edge of a reset window, a cluster read as its slot was
replaced outside the record order rule, and the memory BIST status crossing
to the TAP out of order. Both grades are laid out afresh from the mended
RTL, and its release run signed off both (section 4).

<img src="runs/release_2_1_layout_1000.png" alt="Routed layout of the 1.0 GHz grade, release 2.1" width="400">

*The routed 1.0 GHz layout of release 2.1 (run 22): standard cells in green,
spare clusters among them, the eleven SRAM macros in dark blue, the empty
keep-out hatched, and the port pins on the west, south and north edges;
drawn by `make layout-picture`.*

## 1 Targets

The targets are given in this table against the measured figures of the two
layouts of release 2.1, runs 22 and 23, from release 2.1's run at commit
`0b5518d` ([run record](runs/release_2_1.rst), [sign-off
figures](runs/signoff.csv)). Power and drop rest on typical-only memory
views, so they are estimates.

| Target | Limit | 1.0 GHz | 1.1 GHz |
|---|---|---|---|
| Setup, func and mbist, SS 0.63 V 100 C | at least 0 ps | +28.1 ps | +15.6 ps |
| Setup, shift and capture, SS | at least 0 ps | +226.7, +620.7 ps | +315.1, +638.6 ps |
| Hold, every mode, SS and FF | at least 0 ps | +8.2 ps (capture at FF) | +10.4 ps (capture at FF) |
| Hold of `scan_en`, capture at FF | at least 0 ps | +16.7 ps | +10.9 ps |
| Static drop at the workload, worst rail | at most 2.4% (3% at 1.25 x) | 1.67% | 1.75% |
| Static drop, shift scaled to 1.25 x, VDD | at most 3% | 1.41% | 1.59% |
| SLVT share, unused spares apart | at most 28% | 3.2% | 5.8% |
| Skew, core and lite with memory pins, SS | at most 80 ps | 30.3 ps | 27.5 ps |
| Skew, worst shift group, SS | at most 80 ps | 25.8 ps | 24.7 ps |
| Port registers from their clock's mean | at most 25 ps | 10.4 ps | 12.5 ps |
| Throughput | at most 2.0 clocks per cluster | 2.0 | 2.0 |
| Latency, record to result | at most 26 clocks | 25 at most | 25 at most |
| Die area | 35,790 to 35,800 um2 | 35,794 um2 | 35,794 um2 |
| Synthesized cells | at most 100,000 | 66,051 | 66,186 |
| Spare clusters, worst register reach | complete, at most 20 um | 62, 18.46 um | 62, 18.09 um |
| Scan groups, share of the chained flip-flops | 25% within 2 points | 25.5, 24.0, 23.7, 26.8% | 25.5, 24.0, 23.7, 26.8% |
| Scan group 3 chains | within one flip-flop | 794, 794, 794, 795 | 794, 794, 794, 795 |
| Mutants in a release run, all and control | at least 85%, 70% | 30 of 30, 17 of 20 | 30 of 30, 17 of 20 |
| Coverage, lines and branches | at least 90% | 99.4%, 96.1% | 99.4%, 96.1% |
| Views, model arcs against flat timing | within 5 ps | 0.95 ps | 0.96 ps |
| Abstract against release 1.4's `views/pontoon_cie.lef` | byte for byte | equal | equal |
| Equivalence with the RTL, sign-off | proved | proved | proved |

## 2 Speed grades

The two grades are given in this table. Both have release 1.4's outline, pins
and pin order, so the top places either from `views/pontoon_cie.lef`.

| Figure | 1.0 GHz | 1.1 GHz |
|---|---|---|
| Top and sign-off configuration | `pontoon_cie`, `signoff/pontoon_cie.toml` | `pontoon_cie_1100`, `signoff/pontoon_cie_1100.toml` |
| Core and lite clocks | 1,000 and 2,000 ps | 909 and 1,818 ps |
| Layout | run 22 | run 23 |
| Placed cells, spares included | 79,537 | 79,094 |
| Workload power, TT (estimate) | 53.38 mW | 58.45 mW |
| Timing models | `views/` | `views/pontoon_cie_1100/` |
| Release 2.1 verdict | SIGNOFF PASS | SIGNOFF PASS |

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
| 2.0 | `987a042` | base-layer revision: both grades laid out from one RTL with the tie no-call and IRQ bit 3, spares inserted by the flow | PASS, both grades | [2.0](runs/release_2_0.rst) |
| 2.1 | `0b5518d` | base-layer revision mending release 2.0's defects in flow control, resets and the BIST status; ID and IDCODE unchanged | PASS, both grades | [2.1](runs/release_2_1.rst) |

## 4 Closed and open

Release 2.1 is closed in both grades. Its release run from a clean checkout
gave SIGNOFF PASS on both grades with `--release` and an empty pending list,
and every own check passed (scan flush through every chain, TAP and memory
BIST on both final netlists, skew, Vt, drop, shift drop, bump feeds,
floorplan and spares, margins, views). Each grade's new abstract equals
release 1.4's byte for byte, and sign-off's equivalence check proves every
register of both layouts. Each defect that release 2.1 mends has a run of
the testbench that failed on release 2.0's RTL and passes now, and the
testbench checks every edge of each reset window and the latency bound for
every record whose rows are complete at acceptance (verification plan,
sections 1.8 and 2). Register matching exempts only the carry-save words
that its reason names.

These items are open:

- ID and IDCODE read release 2.0's values (0x0C1E0200, 0x20C1E001), so
  software cannot tell release 2.1 from release 2.0 by them, although the
  specification's revision rule (section 1.3) raises the base revision at
  a base-layer revision.
- Sign-off takes the reset stages of the handshake registers on their
  written reason, as scheme other, and does not verify their structure:
  its synchroniser scheme allows no next-state logic between a first stage
  and the register that it feeds. The testbench's `reset_edges` run checks
  the function.
- The testbench checks the result `tvalid`, `bvalid` and `rvalid` from the
  fourth edge of a reset window, not the third, although the RTL now clears
  them from the third.
- Sign-off's bench list holds at most 12 runs, so the runs `reset_edges`,
  `commit_reset`, `row_throttle`, `overwrite` and `rows` and the BIST order
  monitor run only in `make bench`, which the test command runs.
- The synthesis record does not keep a neighbour's cells. In `make
  synth-trial` every operator followed release 2.0's record, yet every unit
  but two came out of other cells, so the trial's check fails and stays in
  as a listed miss (specification, section 15.6). It was not run on release
  2.1's RTL.
- Three control mutants of sign-off's draw survive in both grades. The
  issue stage's new guard test for a replacing row is reached only by
  `overwrite`, which catches it. The skid register's valid bit is proved
  never set at two lanes (`make proof-skid`). The slot 1 bank enable is
  caught by the row buffer's assertion, but sign-off's mutants check builds
  each mutant without the RTL's assertions (verification plan, section
  7.1).
- Four DRC draws a grade reached 188 (1.0 GHz) and 187 (1.1 GHz) of the
  die's 384 windows. The rest were not checked by the deck.
- The memories have typical timing views only, so timing, power and drop
  through them are estimates.
- The integration notes give many figures of earlier layouts, each with its
  run, which are not yet renewed from release 2.1's run.
- The requirements ask for one cluster per clock at four lanes. The design
  accepts a record at most once every two clocks at either `LANES` setting
  (specification, section 1.2). No run simulates four lanes.
- The rtl check leaves 637 (1.0 GHz) and 638 (1.1 GHz) of 35,125 compare
  points to random cycles, and the scan flush and the netlist BIST run
  without cell delays.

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
sign-off's checks of the sources and the testbench, every run of the
testbench in the simulator, and the flow of both grades through global
placement, spares included, with the equivalence check and the early
sign-off. It also runs the floorplan, spare and flow checks, and shows each
own check rejecting its bad input. It runs in four lanes side by side and
prints each step's time. On a clean checkout of `0b5518d` it took 640 s on
15 cores, beside a sign-off run of 8 threads.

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
