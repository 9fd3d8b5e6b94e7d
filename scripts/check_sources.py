#!/usr/bin/env python3
# ==========================================================================
# check_sources.py : sign-off feed points against the built grid
# ==========================================================================
"""Usage: check_sources.py CONFIG GRID_SOURCES

CONFIG is the sign-off configuration, whose [power] table holds a copy of
the feed points. GRID_SOURCES is the file that the power grid stage writes.
Exits 1 where the two differ, and 2 where either cannot be read.
"""

import sys
import tomllib

NETS = ("VDD", "VSS")


def read_points(path, table):
    try:
        with open(path, "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"SOURCES CHECK FAIL: cannot read {path}: {error}")
        sys.exit(2)
    if table:
        data = data.get(table, {})
    sources = data.get("sources")
    if not isinstance(sources, dict):
        print(f"SOURCES CHECK FAIL: {path} has no sources table")
        sys.exit(2)
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not entries:
            print(f"SOURCES CHECK FAIL: {path} has no feed points for {net}")
            sys.exit(2)
        try:
            points[net] = sorted((str(layer), round(float(x), 3), round(float(y), 3))
                                 for layer, x, y in entries)
        except (TypeError, ValueError):
            print(f"SOURCES CHECK FAIL: {path}: unreadable point in sources.{net}")
            sys.exit(2)
    return points


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    config = read_points(sys.argv[1], "power")
    grid = read_points(sys.argv[2], None)

    failed = False
    for net in NETS:
        missing = sorted(set(grid[net]) - set(config[net]))
        stale = sorted(set(config[net]) - set(grid[net]))
        for point in missing:
            print(f"FAIL {net}: grid point {point} is not in {sys.argv[1]}")
        for point in stale:
            print(f"FAIL {net}: {point} of {sys.argv[1]} is no grid point")
        failed = failed or bool(missing or stale)
        print(f"{net}: {len(config[net])} feed points in the configuration, {len(grid[net])} in the grid")

    if failed:
        print("SOURCES CHECK FAIL: the configuration's feed points are stale")
        sys.exit(1)
    print("SOURCES CHECK PASS")


if __name__ == "__main__":
    main()
