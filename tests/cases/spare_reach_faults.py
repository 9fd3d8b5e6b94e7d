#!/usr/bin/env python3
# ==========================================================================
# spare_reach_faults.py : small layouts for the spare reach
# ==========================================================================
"""Usage: spare_reach_faults.py DIR [--placed DEF]

Writes good.def, forty spare groups on a 20 um grid with three logic cells
whose worst distance to every spare kind is 15 um (at the metal ID cell)
and whose mean is 8.33 um, and broken copies of it: xor_moved.def,
column_removed.def, tiehi_removed.def, no_components.def and
unknown_master.def. With --placed it also writes east_column_moved.def,
a copy of that layout with the east column of groups stacked on the
column west of it.
"""

import argparse
import os
import re

# Kit cell widths in um. Every cell is one row (0.27 um) high.
WIDTH = {
    "SDFHx1_ASAP7_75t_L": 1.350, "INVx2_ASAP7_75t_L": 0.216, "NAND2x1_ASAP7_75t_L": 0.324,
    "NOR2x1_ASAP7_75t_L": 0.324, "AOI22x1_ASAP7_75t_L": 0.540, "OAI22x1_ASAP7_75t_L": 0.540,
    "OA21x2_ASAP7_75t_L": 0.378, "XOR2x1_ASAP7_75t_L": 0.648, "BUFx4_ASAP7_75t_L": 0.378,
    "TIELOx1_ASAP7_75t_L": 0.162, "TIEHIx1_ASAP7_75t_L": 0.162, "INVx1_ASAP7_75t_L": 0.162,
    "TAPCELL_ASAP7_75t_L": 0.108, "FILLER_ASAP7_75t_L": 0.108, "DECAPx4_ASAP7_75t_L": 0.540,
}
HEIGHT = 0.270

SPARES = [
    ("sdfh0", "SDFHx1_ASAP7_75t_L"), ("inv0", "INVx2_ASAP7_75t_L"), ("nand0", "NAND2x1_ASAP7_75t_L"),
    ("nor0", "NOR2x1_ASAP7_75t_L"), ("aoi22", "AOI22x1_ASAP7_75t_L"), ("oa21", "OA21x2_ASAP7_75t_L"),
    ("buf", "BUFx4_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"), ("tiehi", "TIEHIx1_ASAP7_75t_L"),
    ("xor", "XOR2x1_ASAP7_75t_L"), ("oai22", "OAI22x1_ASAP7_75t_L"), ("nor1", "NOR2x1_ASAP7_75t_L"),
    ("nand1", "NAND2x1_ASAP7_75t_L"), ("inv1", "INVx2_ASAP7_75t_L"), ("sdfh1", "SDFHx1_ASAP7_75t_L"),
]
COLUMNS = 5
ROWS = 8

# Logic cells by centre; the tap, fill, decap and macro lie far away and
# would set every worst distance if they were measured
LOGIC = [
    ("near", "INVx1_ASAP7_75t_L", 10.0, 10.0),
    ("far", "INVx1_ASAP7_75t_L", 95.0, 155.0),
    ("u_dispatch.u_metal_id.u_rev8_hi", "TIEHIx1_ASAP7_75t_L", 40.0, 35.0),
]
LEFT_OUT = [
    ("TAP_0", "TAPCELL_ASAP7_75t_L", 200.0, 300.0),
    ("FILLER_0", "FILLER_ASAP7_75t_L", 210.0, 300.0),
    ("DECAP_0", "DECAPx4_ASAP7_75t_L", 220.0, 300.0),
]
MACRO = ("u_bank0.u_payload", "fakeregfile_32x46", 240.0, 300.0)


def lower_left(master, x, y):
    return round((x - WIDTH[master] / 2) * 1000), round((y - HEIGHT / 2) * 1000)


def components(moved=None, dropped=None):
    """Name, master, lower-left (dbu) and orientation of each component."""
    moved = moved or {}
    dropped = dropped or (lambda name: False)
    found = []
    for column in range(COLUMNS):
        for row in range(ROWS):
            orient = "N" if row % 2 == 0 else "FS"
            for kind, master in SPARES:
                name = f"spare_c{column}r{row}_{kind}"
                x, y = moved.get(kind, (10.0 + 20.0 * column, 10.0 + 20.0 * row))
                if not dropped(name):
                    found.append((name, master, *lower_left(master, x, y), orient))
    for name, master, x, y in LOGIC + LEFT_OUT:
        found.append((name, master, *lower_left(master, x, y), "N"))
    name, master, x, y = MACRO
    found.append((name, master, round(x * 1000), round(y * 1000), "N"))
    return found


def write(path, entries, master_of=None):
    master_of = master_of or {}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;"]
    if entries is not None:
        lines.append(f"COMPONENTS {len(entries)} ;")
        for name, master, x, y, orient in entries:
            lines.append(f"    - {name} {master_of.get(name, master)} + FIXED ( {x} {y} ) {orient} ;")
        lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def stack_east_column(source, path):
    """The placed layout with each east group moved onto its west neighbour."""
    place = re.compile(r"^(\s*- (spare_c(\d+)r(\d+)_(\w+)) \S+ \+ FIXED )(\( -?\d+ -?\d+ \))(.*)$")
    with open(source) as handle:
        text = handle.read().splitlines()
    columns = 0
    at = {}
    for line in text:
        match = place.match(line)
        if match:
            columns = max(columns, int(match.group(3)) + 1)
            at[match.group(3), match.group(4), match.group(5)] = match.group(6)
    if columns < 2:
        raise SystemExit(f"{source} holds no fixed spare groups in columns")
    east, west = str(columns - 1), str(columns - 2)
    moved = 0
    with open(path, "w") as out:
        for line in text:
            match = place.match(line)
            if match and match.group(3) == east:
                line = match.group(1) + at[west, match.group(4), match.group(5)] + match.group(7)
                moved += 1
            out.write(line + "\n")
    if moved == 0:
        raise SystemExit(f"no spare of column {east} moved in {source}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--placed", metavar="DEF")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    def out(name):
        return os.path.join(args.folder, name)

    write(out("good.def"), components())
    write(out("xor_moved.def"), components(moved={"xor": (300.0, 10.0)}))
    write(out("column_removed.def"), components(dropped=lambda name: name.startswith("spare_c4")))
    write(out("tiehi_removed.def"), components(dropped=lambda name: name.endswith("_tiehi")))
    write(out("no_components.def"), None)
    write(out("unknown_master.def"), components(), master_of={"far": "INVx1_ASAP7_75t_Q"})
    if args.placed:
        stack_east_column(args.placed, out("east_column_moved.def"))


if __name__ == "__main__":
    main()
