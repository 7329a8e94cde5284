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

![Routed layout, run 10](runs/run10_route.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review findings and their cover in
`doc/design_review.rst`, and the verification plan in
`doc/verification.rst`. The tools and the steps each one runs are listed in
`tools/README.rst`.

## Status

The block is **not signed off**. The full-size design is synthesized,
placed, routed to GDS and run through the whole sign-off command in every
mode (run 10); its misses stand in `signoff/pending` with their figures. The
RTL is not frozen yet.

The targets against the measured results are given in this table. A figure
names the run that gave it (see `runs/README.rst`); "bench" is the
testbench of `tb/` as sign-off runs it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func and mbist, SS 0.63 V 100 C | 0 ps | -43.6 ps on 2 record-input endpoints (sign-off) | 10 |
| Setup, shift and capture, SS | 0 ps | +260 ps, +633 ps | 10 |
| Hold, every mode, SS and FF | 0 ps | +7 ps worst (FF) | 10 |
| Placed timing, func at SS | within 50 ps | -78 ps, -12 ps after placement repair | 09 |
| Throughput | at most 2.0 clocks per cluster | 2.000 | bench |
| Latency, record to result | at most 26 clocks | 23, 25 in the held burst, 26 at worst over 180 further BIST-run seeds | bench |
| Synthesized cells | planned 50,000, ceiling 100,000 | 63,710 | 09 |
| SLVT share | at most 28% | 7.5% | 10 |
| Scan groups | 25% each within 2 points | 25.8, 23.9, 23.6, 26.7% | 09 |
| Scan chains | 16, balanced within one flip-flop | 16, within one | 09 |
| Skew, core with memory pins, and each shift group | 80 ps | 63.7 ps core at SS, 39.1 ps worst shift group (estimated wires, a lower bound) | 10 |
| Port registers from their clock's mean | 25 ps | 22.5 ps | 10 |
| Static drop per rail at the workload | 2.4% | VDD 2.66%, VSS 4.22% | 10 |
| Static drop at 1.25 x the larger of workload (53.6 mW) and shift (27.8 mW) power | 3% | VDD 3.88%, VSS 4.52% | 10 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | bench |
| Coverage | 90% lines and branches | 98.6%, 95.5% | bench |

## Building

The test command of the project is `make ci`, which `.ci/run` calls. It
runs the sign-off checks that need only the sources (lock, design, bench),
the flow through global placement with its floorplan, flow and equivalence
checks and the early sign-off, and shows each own check rejecting its bad
input.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing`,
`make picture`, `make equiv`, `make early`, and the own checks of
`scripts/checks.mk`. Builds go to `build/`, which is never committed.

The project needs the installed sign-off command `signoff` (its checks are
the project's sign-off), the four flow tools named in `tools/README.rst`,
OpenROAD-flow-scripts in `$FLOW_HOME`, and the ASAP7 kit.
