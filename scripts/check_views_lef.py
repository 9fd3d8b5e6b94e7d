#!/usr/bin/env python3
# ==========================================================================
# check_views_lef.py : LEF abstract against the routed DEF
# ==========================================================================
"""Compare the abstract's outline and signal pins with the routed DEF.

Usage: check_views_lef.py LEF DEF

Every signal pin of the DEF must stand in the LEF with the same direction,
layer and box, and no other; SIZE must be the die and ORIGIN its lower
left corner. Prints one VIEW CHECK line and exits 1 on a failure.
"""

import argparse
import re
import sys
from pathlib import Path

MACRO = "viq"
SUPPLIES = ("VDD", "VSS")

# Orientation as a map of a point (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def read_def(path):
    """Database units, die box and {pin: (direction, {(layer, box)})}."""
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")
    pins = {}
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s", statement)
        if not found:
            raise ViewError(f"{path}: cannot read pin statement {statement[:60]!r}")
        name = found.group(1).replace("\\", "")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = set()
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+)*"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not layers or place.group(3) not in ORIENTATIONS:
                raise ViewError(f"{path}: pin {name} has no placed shape")
            x, y, orient = int(place.group(1)), int(place.group(2)), ORIENTATIONS[place.group(3)]
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                points = [orient(x0, y0), orient(x1, y1)]
                xs = [x + point[0] for point in points]
                ys = [y + point[1] for point in points]
                shapes.add((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = (direction.group(1) if direction else "", shapes)
    if len(pins) == 0 or int(section.group(1)) < len(pins):
        raise ViewError(f"{path}: PINS {section.group(1)} against {len(pins)} signal pins read")
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

def to_units(value, dbu, where):
    scaled = float(value) * dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise ViewError(f"{where}: {value} is off the {1 / dbu} um grid")
    return round(scaled)


def read_lef(path, dbu):
    """SIZE and ORIGIN in database units and {pin: (direction, {(layer, box)})}."""
    lines = path.read_text().splitlines()
    size = origin = None
    pins = {}
    in_macro = False
    pin = None
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not words:
            continue
        if words[0] == "MACRO":
            if words[1] != MACRO:
                raise ViewError(f"{where}: macro {words[1]}, expected {MACRO}")
            in_macro = True
        elif not in_macro:
            continue
        elif pin is None and words[0] == "SIZE":
            size = (to_units(words[1], dbu, where), to_units(words[3], dbu, where))
        elif pin is None and words[0] == "ORIGIN":
            origin = (to_units(words[1], dbu, where), to_units(words[2], dbu, where))
        elif pin is None and words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise ViewError(f"{where}: pin {pin} appears twice")
            pins[pin] = ["", set()]
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise ViewError(f"{where}: cannot read {line.strip()!r}")
            box = tuple(to_units(value, dbu, where) for value in words[1:5])
            pins[pin][1].add((layer, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))
        elif pin is not None and words[:2] == ["END", pin]:
            pin = None
            layer = None
        elif words[:2] == ["END", MACRO]:
            in_macro = False
    if size is None:
        raise ViewError(f"{path}: macro {MACRO} has no SIZE")
    if origin is None:
        raise ViewError(f"{path}: macro {MACRO} has no ORIGIN")
    return size, origin, {name: (direction, shapes) for name, (direction, shapes) in pins.items()}


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def compare(lef_path, def_path):
    dbu, die, def_pins = read_def(def_path)
    size, origin, lef_pins = read_lef(lef_path, dbu)
    faults = []

    width, height = die[2] - die[0], die[3] - die[1]
    if size != (width, height):
        faults.append(f"SIZE {size[0] / dbu} BY {size[1] / dbu} against the die {width / dbu} x {height / dbu}")
    if origin != (-die[0], -die[1]):
        faults.append(f"ORIGIN {origin[0] / dbu} {origin[1] / dbu} against the die corner {die[0] / dbu} {die[1] / dbu}")

    # LEF shapes count from ORIGIN, DEF shapes from the die's own origin
    def shifted(shapes):
        return {(layer, (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1]))
                for layer, box in shapes}

    signals = {name: pin for name, pin in lef_pins.items() if name not in SUPPLIES}
    for name in sorted(set(def_pins) - set(signals)):
        faults.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(signals) - set(def_pins)):
        faults.append(f"pin {name} is not in the DEF")
    for name in sorted(set(def_pins) & set(signals)):
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = signals[name]
        if def_direction != lef_direction:
            faults.append(f"pin {name} is {lef_direction or 'without direction'}, the DEF's {def_direction}")
        if shifted(lef_shapes) != def_shapes:
            show = lambda shapes: ", ".join(f"{layer} {tuple(value / dbu for value in box)}" for layer, box in sorted(shapes))
            faults.append(f"pin {name} is {show(shifted(lef_shapes))}, the DEF's {show(def_shapes)}")
    for supply in SUPPLIES:
        if supply not in lef_pins or not lef_pins[supply][1]:
            faults.append(f"supply pin {supply} is missing or has no shape")
    return faults, len(def_pins), (width / dbu, height / dbu)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", type=Path)
    parser.add_argument("def_file", metavar="def", type=Path)
    args = parser.parse_args()
    try:
        faults, count, (width, height) = compare(args.lef, args.def_file)
    except (ViewError, OSError, ValueError, IndexError) as error:
        print(f"VIEW CHECK FAIL: {error}")
        return 1
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        print(f"VIEW CHECK FAIL: {args.lef.name}: {len(faults)} differences from {args.def_file.name}")
        return 1
    print(f"VIEW CHECK PASS: {args.lef.name}: {count} signal pins equal {args.def_file.name}'s "
          f"in direction, layer and box, and the outline is the die ({width:g} x {height:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
