#!/usr/bin/env python3
"""Windows of the die that the sign-off deck's runs covered, read from the window layouts that each run keeps."""
import argparse
import collections
import pathlib
import sys

import klayout.db as db


def window_of(path, size):
    """The window of a clipped layout: the most common cell of the grid among its layers' small extents."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index).to_dtype(layout.dbu)
        if box.empty() or box.width() > 1.2 * size or box.height() > 1.2 * size:
            continue
        votes[(int(box.center().x // size), int(box.center().y // size))] += 1
    return votes.most_common(1)[0][0] if votes else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--size", type=float, required=True, help="window pitch in um")
    parser.add_argument("--die", type=float, nargs=2, required=True, help="die width and height in um")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check")
    arguments = parser.parse_args()

    columns = round(arguments.die[0] / arguments.size)
    rows = round(arguments.die[1] / arguments.size)
    covered = set()
    for run in arguments.runs:
        files = sorted(pathlib.Path(run, "drc").glob("window*.gds"))
        if not files:
            print(f"FAIL: no window layouts in {run}/drc")
            return 1
        found = set()
        unread = 0
        for path in files:
            window = window_of(path, arguments.size)
            if window is None:
                unread += 1
            else:
                found.add(window)
        covered |= found
        print(f"{run}: {len(files)} windows run, {len(found)} distinct cells of the grid, {unread} not placed, "
              f"{len(covered)} of {columns * rows} covered so far")
    print(f"covered {len(covered)} of {columns * rows} windows ({100.0 * len(covered) / (columns * rows):.1f}%)")
    for row in range(rows - 1, -1, -1):
        print("".join("#" if (column, row) in covered else "." for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
