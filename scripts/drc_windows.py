# ==============================================================================
# drc_windows.py    Die windows that sign-off DRC runs checked
# ==============================================================================
"""Usage: drc_windows.py [--need WINDOWS_FILE] DRC_FOLDER...

Each DRC_FOLDER is the drc folder of a sign-off run, holding one windowN.gds
for each window of the die that its deck ran on. A window is named by the
column and row of its square, the die cut into columns and rows of at most
10 um, found from the shapes that the cut holds. Prints each run's windows
and the union. With --need, a file of "column row" lines, it also prints
which of those windows the runs reached and which none did."""

import math
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
MARGIN_UM = 1.0


def window_of(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox(layout.layer(235, 0))
    if die.empty():
        raise SystemExit(f"FAIL  {path} has no outline on 235/0")
    columns = math.ceil(die.width() / WINDOW_UM)
    rows = math.ceil(die.height() / WINDOW_UM)
    width, height = die.width() / columns, die.height() / rows

    # Shapes near the window are written whole, so long wires reach past it,
    # and the nearest tap comes along. Each layer from M2 to V8, which no tap
    # holds, votes with the centre of its extent where that spans no more
    # than the window and its margin.
    votes = Counter()
    for index in layout.layer_indexes():
        if not 20 <= layout.get_info(index).layer <= 89:
            continue
        box = top.dbbox(index)
        if box.empty() or box.width() > width + 2 * MARGIN_UM or box.height() > height + 2 * MARGIN_UM:
            continue
        centre = box.center()
        votes[(int(centre.x // width), int(centre.y // height))] += 1
    if not votes:
        raise SystemExit(f"FAIL  {path} has no layer within one window, so its window is unknown")
    (window, count), = votes.most_common(1)
    if count * 2 <= sum(votes.values()):
        raise SystemExit(f"FAIL  {path}: no window has most of the votes {dict(votes)}")
    return window, columns * rows


def main(folders):
    need = None
    if folders[:1] == ["--need"]:
        if len(folders) < 2:
            raise SystemExit(__doc__)
        with open(folders[1]) as stream:
            need = {tuple(int(v) for v in line.split()) for line in stream if line.strip() and not line.startswith("#")}
        folders = folders[2:]
    if not folders:
        raise SystemExit(__doc__)
    union = set()
    total = 0
    for folder in folders:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            raise SystemExit(f"FAIL  no window files in {folder}")
        found = [window_of(path) for path in files]
        windows = {window for window, _ in found}
        total = found[0][1]
        if len(windows) != len(files):
            raise SystemExit(f"FAIL  {folder}: {len(files)} files name only {len(windows)} windows")
        new = windows - union
        union |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} not in the runs above")
    print(f"{len(union)} distinct windows of the die's {total} in {len(folders)} runs")
    if need is not None:
        missed = sorted(need - union)
        print(f"{len(need) - len(missed)} of the {len(need)} needed windows reached; not reached: "
              f"{' '.join(f'({c} {r})' for c, r in missed) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1:])
