#!/usr/bin/env python3
# ==========================================================================
# spare_reach.py : distance from every cell to each spare kind
# ==========================================================================

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402
from hold_buffers import DefError  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(c(\d+)r(\d+))_(\w+)$")
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")

# Kind of a spare by the function of its master, in report order
KINDS = [
    ("sdfh", "SDFH"),
    ("inv", "INV"),
    ("nand2", "NAND2"),
    ("nor2", "NOR2"),
    ("aoi22", "AOI22"),
    ("oai22", "OAI22"),
    ("oa21", "OA21"),
    ("xor2", "XOR2"),
    ("buf", "BUF"),
    ("tielo", "TIELO"),
    ("tiehi", "TIEHI"),
]
KIND_OF_FUNCTION = {function: kind for kind, function in KINDS}
MASTER_FUNCTION = re.compile(r"^([A-Z]+[0-9]*)x")

GROUP_CELLS = Counter({"sdfh": 2, "inv": 2, "nand2": 2, "nor2": 2, "aoi22": 1, "oai22": 1,
                       "oa21": 1, "xor2": 1, "buf": 1, "tielo": 1, "tiehi": 1})
GROUPS = 40


# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    @property
    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")

    def centre(self):
        width, height = self.master.width, self.master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return self.x + width / 2, self.y + height / 2


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_placement(path, masters):
    """Components of a DEF with master and place (um), in file order."""
    if not os.path.isfile(path):
        raise DefError(f"DEF {path} not found")
    units = None
    components = []
    declared = None
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = float(words[3])
                continue
            if len(words) != 3 or words[0] != "COMPONENTS" or words[2] != ";":
                continue
            if units is None:
                raise DefError(f"{path} gives no UNITS DISTANCE MICRONS ahead of COMPONENTS")
            declared = int(words[1])
            for start, text in hold_buffers.statements(lines, "COMPONENTS", True):
                fields = text.split()
                if len(fields) < 3:
                    raise DefError(f"line {start}: component without a master")
                name, master_name = fields[1], fields[2]
                master = masters.get(master_name)
                if master is None:
                    raise DefError(f"line {start}: component {name} has master {master_name}, which no LEF defines")
                match = PLACEMENT.search(text)
                if match is None:
                    components.append(Component(name, master, "UNPLACED", 0.0, 0.0, "N"))
                else:
                    status, x, y, orient = match.groups()
                    components.append(Component(name, master, status, int(x) / units, int(y) / units, orient))
            break
    if declared is None:
        raise DefError(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared} entries, {len(components)} read")
    if not components:
        raise DefError(f"{path} has no components")
    return components


def spare_kind(master):
    match = MASTER_FUNCTION.match(master.name)
    return KIND_OF_FUNCTION.get(match.group(1)) if match else None


def is_logic(component):
    return not component.master.block and not component.master.name.startswith(SKIPPED_MASTERS) \
        and not component.name.startswith("spare_")


def difference(kinds):
    extra = [f"{count} {kind} too many" for kind, count in sorted((kinds - GROUP_CELLS).items())]
    short = [f"{count} {kind} missing" for kind, count in sorted((GROUP_CELLS - kinds).items())]
    return ", ".join(extra + short)


def spare_groups(components):
    """Spares by kind and by group; fails unless every group is whole."""
    by_kind = defaultdict(list)
    by_group = defaultdict(Counter)
    for component in components:
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if match is None:
            raise DefError(f"spare {component.name} does not name its group as c<column>r<row>")
        kind = spare_kind(component.master)
        if kind is None:
            raise DefError(f"spare {component.name} is a {component.master.name}, which is no spare kind")
        if not component.placed:
            raise DefError(f"spare {component.name} is not placed")
        by_kind[kind].append(component)
        by_group[match.group(1)][kind] += 1

    missing = [kind for kind, _ in KINDS if not by_kind[kind]]
    if missing:
        raise DefError(f"no spares of kind {', '.join(missing)}")
    broken = sorted(group for group, kinds in by_group.items() if kinds != GROUP_CELLS)
    whole = len(by_group) - len(broken)
    if broken or whole < GROUPS:
        detail = "; ".join(f"{group} {difference(by_group[group])}" for group in broken[:5])
        raise DefError(f"{whole} whole groups of {sum(GROUP_CELLS.values())} spares, {GROUPS} needed"
                       + (f"; {detail}" if detail else ""))
    return by_kind


# --------------------------------------------------------------------------
# Distances
# --------------------------------------------------------------------------

class Nearest:
    """Manhattan distance to the nearest of a set of points, row by row."""

    def __init__(self, points):
        rows = defaultdict(list)
        for x, y in points:
            rows[y].append(x)
        self.ys = sorted(rows)
        self.xs = [sorted(rows[y]) for y in self.ys]

    def distance(self, x, y):
        best = float("inf")
        middle = bisect.bisect_left(self.ys, y)
        for indices in (range(middle, len(self.ys)), range(middle - 1, -1, -1)):
            for index in indices:
                dy = abs(self.ys[index] - y)
                if dy >= best:
                    break
                xs = self.xs[index]
                place = bisect.bisect_left(xs, x)
                for near in xs[max(place - 1, 0):place + 1]:
                    best = min(best, dy + abs(near - x))
        return best


def measure(components, by_kind):
    cells = [component for component in components if is_logic(component)]
    if not cells:
        raise DefError("no logic cells to measure")
    unplaced = [cell.name for cell in cells if not cell.placed]
    if unplaced:
        raise DefError(f"{len(unplaced)} logic cells are not placed, {unplaced[0]} among them")
    centres = [cell.centre() for cell in cells]

    rows = []
    for kind, _ in KINDS:
        nearest = Nearest(spare.centre() for spare in by_kind[kind])
        worst, worst_index, total = -1.0, 0, 0.0
        for index, (x, y) in enumerate(centres):
            distance = nearest.distance(x, y)
            total += distance
            if distance > worst:
                worst, worst_index = distance, index
        rows.append((kind, len(by_kind[kind]), len(cells), worst, cells[worst_index].name,
                     centres[worst_index], total / len(cells)))
    return rows


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(path, rows, limit):
    lines = [f"Spare reach of {path}", ""]
    lines.append("Rule: Manhattan distance between cell centres, from every placed logic cell to the nearest")
    lines.append(f"spare of each kind, at most {limit:.1f} um. Taps, end caps, fill, decaps, macros and the")
    lines.append("spares themselves are left out, and the metal ID cells are measured.")
    lines.append("")
    lines.append(f"{'kind':<6} {'spares':>6} {'cells':>7} {'worst um':>9} {'mean um':>8} "
                 f"{'centre x':>9} {'centre y':>9}  worst cell")
    for kind, spares, cells, worst, name, (x, y), mean in rows:
        lines.append(f"{kind:<6} {spares:>6} {cells:>7} {worst:>9.2f} {mean:>8.2f} "
                     f"{x:>9.3f} {y:>9.3f}  {name.replace(chr(92), '')}")
    lines.append("")
    over = [row for row in rows if row[3] > limit]
    if over:
        detail = ", ".join(f"{kind} {worst:.2f} um at {name.replace(chr(92), '')}"
                           for kind, _, _, worst, name, _, _ in over)
        lines.append(f"SPARE REACH FAIL: beyond {limit:.1f} um: {detail}")
    else:
        kind, _, _, worst, _, _, _ = max(rows, key=lambda row: row[3])
        lines.append(f"SPARE REACH PASS: every cell within {limit:.1f} um of each of {len(rows)} spare kinds, "
                     f"worst {worst:.2f} um ({kind})")
    return lines, not over


def main():
    parser = argparse.ArgumentParser(description="Distance from every placed logic cell to the nearest spare "
                                                 "of each kind.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", metavar="REPORT")
    parser.add_argument("--lef", action="append", help="LEF to read instead of the kit's cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=30.0, help="largest distance allowed, um (30)")
    args = parser.parse_args()

    try:
        masters = hold_buffers.read_lefs(args.lef or hold_buffers.default_lefs())
        components = read_placement(args.def_file, masters)
        rows = measure(components, spare_groups(components))
    except DefError as error:
        print(f"SPARE REACH FAIL: {error}")
        return 1

    lines, passed = report(args.def_file, rows, args.limit)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
