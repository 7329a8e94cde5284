#!/usr/bin/env python3
# ==============================================================================
# grade_design.py    Design description of a speed grade
# ==============================================================================
"""Writes the design description of a speed grade from another one.

The grade differs in its core clock alone: clk gets the grade's period and
lite_clk, which the chip divides from it, twice that. The testbench takes
its clock from the description (+period_ns), so its runs and the workload's
activity are the grade's. The flow configuration is the grade's. The
other clocks, the files and the runs are copied unchanged.

    grade_design.py IN.json OUT.json PERIOD_PS FLOW_CONFIG
"""

import json
import sys


def main(argv):
    if len(argv) != 5:
        sys.exit(__doc__)
    source, target, period_ps, flow_config = argv[1], argv[2], float(argv[3]), argv[4]
    if period_ps <= 0:
        sys.exit(f"grade_design.py: the period must be positive, not {argv[3]}")
    with open(source) as stream:
        design = json.load(stream)
    periods = {"clk": period_ps / 1000.0, "lite_clk": 2 * period_ps / 1000.0}
    found = set()
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = round(periods[clock["port"]], 6)
            found.add(clock["port"])
    missing = sorted(set(periods) - found)
    if missing:
        sys.exit(f"grade_design.py: {source} has no clock on {', '.join(missing)}")
    design["flow"]["config"] = flow_config
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    for clock in design["clocks"]:
        print(f"{clock['port']:10s} {clock['period_ns']} ns")


if __name__ == "__main__":
    main(sys.argv)
