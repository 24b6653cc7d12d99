#!/usr/bin/env python3
"""Hold an ECO round's result to the ECO's bounds on cells added, changed and moved, and
its end database to the SLVT cap.

usage: eco_disturbance.py START_ODB END_ODB

START_ODB is the database that the round read, END_ODB the one it wrote. Fill and decap
cells, which the flow places again after every round, are left out of both. The SLVT
share is counted as check_layout.py counts it. The figures are printed, and the exit
status is 1 if a bound or the cap is broken and 2 if a database cannot be read.
"""

import math
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__, *sys.argv[1:]])

from check_floorplan import load
from check_layout import SLVT_MAX, slvt_count

# the specification's ECO bounds
CHANGED_MAX_PCT = 3.0
MOVE_MAX_UM = 5.0

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def is_fill(master):
    return master.getName().startswith(("FILLER", "DECAP"))


def cells(block):
    """name -> (master, x um, y um) of every instance but fill."""
    unit = block.getDbUnitsPerMicron()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        x, y = inst.getLocation()
        found[inst.getName()] = (master.getName(), x / unit, y / unit)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    paths = [Path(argument) for argument in sys.argv[1:]]
    try:
        databases = [load(path) for path in paths]
        start, end = (cells(block) for _, block in databases)
        shares = [slvt_count(block) for _, block in databases]
    except Exception as error:
        print(f"FAIL cannot read the databases: {error}")
        return 2
    if not all(total for _, total in shares):
        print("FAIL a database holds no standard cells")
        return 2

    added = sorted(set(end) - set(start))
    removed = sorted(set(start) - set(end))
    resized = []
    swapped = []
    largest, largest_name = 0.0, None
    for name in set(start) & set(end):
        old_master, x0, y0 = start[name]
        master, x1, y1 = end[name]
        if master != old_master:
            same_cell = FLAVOUR.sub("", master) == FLAVOUR.sub("", old_master)
            (swapped if same_cell else resized).append(name)
        move = math.hypot(x1 - x0, y1 - y0)
        if move > largest:
            largest, largest_name = move, name

    base = shares[0][1]
    changed = len(added) + len(removed) + len(resized) + len(swapped)
    changed_pct = 100.0 * changed / base
    print(f"start {paths[0]}, end {paths[1]}")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, threshold swaps {len(swapped)}")
    for label, (fast, total) in zip(("start", "end"), shares):
        print(f"SLVT share at the {label} {100.0 * fast / total:.1f}% ({fast} of {total} standard cells)")

    failed = 0
    verdict = "PASS" if changed_pct <= CHANGED_MAX_PCT else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} cells added or changed: {changed}, {changed_pct:.2f}% of {base} standard cells, "
          f"at most {CHANGED_MAX_PCT:.0f}%")
    verdict = "PASS" if largest <= MOVE_MAX_UM else "FAIL"
    failed += verdict == "FAIL"
    where = ""
    if largest_name:
        masters = [start[largest_name][0], end[largest_name][0]]
        where = f" ({largest_name}, {' to '.join(dict.fromkeys(masters))})"
    print(f"{verdict} largest move of a start cell: {largest:.3f} um{where}, at most {MOVE_MAX_UM:.0f} um")
    fast, total = shares[1]
    verdict = "PASS" if fast / total <= SLVT_MAX else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} SLVT share at the end: {100.0 * fast / total:.1f}% ({fast} of {total} standard cells), "
          f"at most {100 * SLVT_MAX:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
