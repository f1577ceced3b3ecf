"""Share of a die's DRC windows that sign-off runs have drawn, from the windows they kept.

Usage: drc_windows.py WIDTH HEIGHT WINDOWS RUN... (JOBS in the environment reads windows in parallel)
It prints the die's grid, top row first, with '#' for a window that some run drew and '.' for one
that none did.
"""
import concurrent.futures
import glob
import math
import os
import re
import sys

import klayout.db as db


def window_centre(path):
    # Long rails and straps are kept whole, so the window is the span of the small shapes.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    small = db.Region()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        small += region.with_bbox_width(0, 1000, False).with_bbox_height(0, 1000, False)
    if small.is_empty():
        raise SystemExit(f"{path}: no shapes to place the window")
    box = small.bbox()
    return (box.left + box.right) / 2 * layout.dbu, (box.bottom + box.top) / 2 * layout.dbu


def grid(count, width, height):
    # Windows are near square, so the grid is the factor pair closest to the die's aspect.
    pairs = [(columns, count // columns) for columns in range(1, count + 1) if count % columns == 0]
    return min(pairs, key=lambda pair: abs(math.log((width / pair[0]) / (height / pair[1]))))


def main():
    width, height, total = float(sys.argv[1]), float(sys.argv[2]), int(sys.argv[3])
    columns, rows = grid(total, width, height)
    seen = set()
    pool = concurrent.futures.ProcessPoolExecutor(max_workers=int(os.environ.get("JOBS", "1")))
    for run in sys.argv[4:]:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not paths:
            raise SystemExit(f"{run}: no windows")
        drawn = set()
        for x, y in pool.map(window_centre, paths, chunksize=8):
            drawn.add((min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1)))
        seen |= drawn
        print(f"{run}: {len(paths)} windows, {len(drawn)} distinct")
    pool.shutdown()
    for row in range(rows - 1, -1, -1):
        print("".join("#" if (column, row) in seen else "." for column in range(columns)))
    print(f"windows drawn: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%), grid {columns} x {rows}")


main()
