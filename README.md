<!-- =========================================================================
     README.md    Pontoon-CIE block overview and status
     ========================================================================= -->

# Pontoon-CIE

Pontoon-CIE is one slice of a short-read sequencer's image-analysis ASIC. It
buffers the slice's 512-pixel column of the flow-cell tile image, registers
each cluster record to the current cycle, extracts the cluster's four-channel
intensity by bilinear interpolation, corrects it for crosstalk and for
phasing and prephasing, calls a base with a quality, and returns the updated
record. It is one flat ASAP7 block (top `pontoon_cie`) at 1.0 GHz with eleven
SRAM macros and full scan on four staggered shift clocks.

![Routed layout without the M8 and M9 grid, run 12](runs/run12_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings and their cover in
`doc/design_review.rst`, and the verification plan in
`doc/verification.rst`. The tools and the steps each one runs are listed in
`tools/README.rst`.

## Status

The full-size design passes the whole sign-off command in every mode
(func, shift, capture, mbist) at SS and FF with extracted parasitics:
**SIGNOFF PASS** in run 12, whose figures are recorded in
`runs/signoff.csv`. The project's own checks pass on the same layout. The
pending list `signoff/pending` is empty.

**RTL freeze.** The RTL is frozen as of commit `13245e5` ("Form the record
row as one sum of products and compare registered rows"), the last RTL
change, made for the run 10 setup miss. From then on an RTL change needs a
reason from a report, a review finding or a failing test. The outline is
fixed at 231.768 x 154.440 um (3:2, 52.6% starting utilization), derived
in section 8.1 of the specification and held by `OUTLINE_UM` in
`flow/config.mk`.

The targets against the measured results are given in this table. A figure
names the run that gave it (see `runs/README.rst`); "bench" is the
testbench of `tb/` as sign-off runs it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, SS 0.63 V 100 C | 0 ps | +23.9 ps (sign-off) | 12 |
| Setup, shift and capture, SS | 0 ps | +252.6 ps, +649.0 ps | 12 |
| Hold, every mode, SS and FF | 0 ps | +6.3 ps worst (capture, FF) | 12 |
| Placed timing, func at SS | within 50 ps | missed: -111 ps at global placement, on the issue stage's partial sums, which synthesis built as a ripple chain; repair after the tree closes it | 12 |
| Throughput | at most 2.0 clocks per cluster | 2.000 | bench |
| Latency, record to result | at most 26 clocks | 23, 25 in the held burst, 26 at worst over 180 further BIST-run seeds | bench |
| Synthesized cells | planned 50,000, ceiling 100,000 | 62,998 | 11 |
| SLVT share | at most 28% | 8.8% | 12 |
| Scan groups | 25% each within 2 points | 25.8, 23.9, 23.6, 26.7% | 09 |
| Scan chains | 16, balanced within one flip-flop | 16, within one; all flushed on the final netlist | 12 |
| Skew, core and lite with memory pins, and each shift group | 80 ps | 34.2 ps core and lite at SS, 22.0 ps worst shift group (sign-off's SPEF) | 12 |
| Port registers from their clock's mean | 25 ps | 10.6 ps | 12 |
| Static drop per rail at the workload (53.6 mW) | 2.4% | VDD 1.28%, VSS 1.64% | 12 |
| Static drop at 1.25 x the larger of workload (53.6 mW) and shift (27.9 mW) power | 3% | VDD 1.42%, VSS 2.02% | 12 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 (29 without run rows), 18 of 20 | bench |
| Coverage | 90% lines and branches | 99.2%, 96.4% | bench |

Known limits of this state: synthesis still relaxes the core clock when its
own estimate misses it (runs 06 to 11), so some datapaths are built as
ripple chains and rely on layout repair; the DRC deck runs on a sample of
the die's windows (77 of 384 in run 12); the memories have typical timing
views only, so paths through them are estimates; and two control mutants
survive (the skid buffer's send held at 1 in its valid logic, and one read
term of a bank enable held at 1).

## Building

The test command of the project is `make ci`, which `.ci/run` calls. It
runs the sign-off checks that need only the sources (lock, design, bench),
the flow through global placement with its floorplan, flow and equivalence
checks and the early sign-off, and shows each own check rejecting its bad
input.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing`,
`make final` (through the GDS), `make signoff` (the whole sign-off command,
then the own checks on the same layout; `SIGNOFF_FLAGS=--record` records
its figures), `make route-pictures`, `make stage-timing`, `make picture`,
`make equiv`, `make early`, and the own checks of `scripts/checks.mk`. Builds go to `build/`, which is never committed.

The project needs the installed sign-off command `signoff` (its checks are
the project's sign-off), the four flow tools named in `tools/README.rst`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7 kit.
