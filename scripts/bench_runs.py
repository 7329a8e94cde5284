#!/usr/bin/env python3
# ==============================================================================
# bench_runs.py    Testbench runs added to a design description
# ==============================================================================
"""Writes a design description with testbench runs appended to its own.

    bench_runs.py IN.json OUT.json "PLUSARGS" ...
"""

import json
import sys


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    source, target, runs = argv[1], argv[2], argv[3:]
    with open(source) as stream:
        design = json.load(stream)
    plusargs = design["bench"]["plusargs"]
    for run in runs:
        if not run.startswith("+test="):
            sys.exit(f"bench_runs.py: a run starts with +test=, not '{run}'")
        if run in plusargs:
            sys.exit(f"bench_runs.py: {source} already has the run '{run}'")
        plusargs.append(run)
    with open(target, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main(sys.argv)
