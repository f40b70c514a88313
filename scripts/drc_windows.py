#!/usr/bin/env python3
"""Count the die windows that sample drc runs covered, alone and together."""

import argparse
import pathlib
import statistics
import sys

import klayout.db as db


def window_center(path, small_um2):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    limit = small_um2 / (layout.dbu * layout.dbu)
    xs = []
    ys = []
    # shapes that reach into a window are kept whole, so long wires and
    # straps run far outside it, while small shapes lie in or at it
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.area() < limit:
                center = box.center()
                xs.append(center.x * layout.dbu)
                ys.append(center.y * layout.dbu)
            shapes.next()
    if not xs:
        raise ValueError(f"{path}: no small shapes to place the window by")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs (RUN/drc)")
    parser.add_argument("--small-um2", type=float, default=0.5, help="largest shape that places a window")
    parser.add_argument("--match-um", type=float, default=4.0, help="windows whose centres lie closer are one")
    args = parser.parse_args()

    centers = []
    for run in args.runs:
        folder = pathlib.Path(run)
        windows = sorted(folder.glob("window*.gds"))
        reports = sorted(folder.glob("window*.lyrdb"))
        if not windows:
            sys.exit(f"{folder}: no window GDS")
        if len(reports) != len(windows):
            sys.exit(f"{folder}: {len(windows)} windows but {len(reports)} reports, the run is not complete")
        own = []
        for path in windows:
            x, y = window_center(path, args.small_um2)
            own.append((x, y))
            centers.append((x, y))
        print(f"{run}: {len(windows)} windows")

    distinct = []
    for x, y in centers:
        if not any(abs(x - u) < args.match_um and abs(y - v) < args.match_um for u, v in distinct):
            distinct.append((x, y))
    print(f"distinct windows over {len(args.runs)} runs: {len(distinct)}")


if __name__ == "__main__":
    main()
