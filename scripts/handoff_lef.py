#!/usr/bin/env python3
# ==========================================================================
# handoff_lef.py : hand-off LEF abstract of viq
# ==========================================================================
"""Join the raw abstract, the supply straps and the bump feed points.

Usage: handoff_lef.py WORK_DIR SOURCES_TOML COMMIT OUT_LEF
"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

MACRO = "viq"
OBSTRUCTION_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ("M9", "M8")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


class LefError(Exception):
    pass


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def rect(box):
    return "RECT  " + " ".join(number(value) for value in box) + " ;"


# --------------------------------------------------------------------------
# Raw abstract
# --------------------------------------------------------------------------

def closing(lines, start, end, path):
    """Index of the line that closes the group opened at start."""
    for index in range(start + 1, len(lines)):
        if lines[index].strip() == end:
            return index
    raise LefError(f"{path}:{start + 1}: no '{end}' closes {lines[start].strip()!r}")


def split_abstract(path):
    """Header statements, MACRO statements, signal pins and OBS lines."""
    lines = path.read_text().splitlines()
    header, statements, pins, obstructions = [], [], [], []
    index = 0
    in_macro = False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        if not in_macro and words[0] == "VIA":
            index = closing(lines, index, f"END {words[1]}", path)
        elif not in_macro and words[0] == "MACRO":
            if words[1] != MACRO:
                raise LefError(f"{path}: macro {words[1]}, expected {MACRO}")
            in_macro = True
        elif not in_macro and words[0] == "END" and words[1:] == ["LIBRARY"]:
            break
        elif not in_macro:
            header.append(line.rstrip())
        elif words[0] == "PIN":
            end = closing(lines, index, f"END {words[1]}", path)
            pins.append((words[1], lines[index:end + 1]))
            index = end
        elif words[0] == "OBS":
            end = closing(lines, index, "END", path)
            obstructions += [text.strip() for text in lines[index + 1:end]]
            index = end
        elif words[0] == "END" and words[1:] == [MACRO]:
            in_macro = False
        else:
            statements.append(line.strip())
        index += 1
    if not pins:
        raise LefError(f"{path}: no pins in macro {MACRO}")
    return header, statements, pins, obstructions


def size_of(statements, path):
    for statement in statements:
        found = re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", statement)
        if found:
            return float(found.group(1)), float(found.group(2))
    raise LefError(f"{path}: macro {MACRO} has no SIZE")


def kept_obstructions(lines):
    """OBS rectangles of M1 to M7, in layer order."""
    by_layer = {}
    layer = None
    for line in lines:
        words = line.rstrip(" ;").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            box = tuple(float(value) for value in words[1:5])
            by_layer.setdefault(layer, []).append(box)
        else:
            raise LefError(f"unexpected line in OBS: {line}")
    missing = [name for name in OBSTRUCTION_LAYERS if name not in by_layer]
    if missing:
        raise LefError(f"the abstract has no obstruction on {', '.join(missing)}")
    return [(name, sorted(by_layer[name])) for name in OBSTRUCTION_LAYERS]


# --------------------------------------------------------------------------
# Supply straps and feed points
# --------------------------------------------------------------------------

def read_straps(path):
    straps = {net: {layer: [] for layer in SUPPLY_LAYERS} for net in SUPPLY_USE}
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["net", "layer", "x0", "y0", "x1", "y1"]:
        raise LefError(f"{path}: unexpected header")
    for line, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 6 or fields[0] not in straps or fields[1] not in SUPPLY_LAYERS:
            raise LefError(f"{path}:{line}: cannot read {row!r}")
        try:
            box = tuple(float(value) for value in fields[2:])
        except ValueError:
            raise LefError(f"{path}:{line}: cannot read {row!r}") from None
        straps[fields[0]][fields[1]].append(box)
    for net, layers in straps.items():
        for layer, boxes in layers.items():
            if not boxes:
                raise LefError(f"{path}: {net} has no strap on {layer}")
            boxes.sort()
    return straps


def read_bumps(path):
    """Feed points of each net, grouped by the bump that they lie under."""
    text = path.read_text()
    centres = []
    for found in re.finditer(r"^# bump (\w+) at (\S+) (\S+)$", text, re.MULTILINE):
        centres.append((found.group(1), float(found.group(2)), float(found.group(3))))
    try:
        sources = tomllib.loads(text)["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise LefError(f"{path}: {error}") from None
    bumps = {}
    for net in SUPPLY_USE:
        own = [(x, y) for name, x, y in centres if name == net]
        if not own or net not in sources:
            raise LefError(f"{path}: no bump or feed point of {net}")
        for layer, x, y in sources[net]:
            if layer != "M9":
                raise LefError(f"{path}: feed point of {net} on {layer}, expected M9")
            centre = min(own, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
            bumps.setdefault((net, centre), []).append((x, y))
    return bumps


def feed_shape(net, point, straps):
    """Square of the strap's width around a feed point, on its M9 strap."""
    x, y = point
    for x0, y0, x1, y1 in straps[net]["M9"]:
        if x0 <= x <= x1 and y0 <= y <= y1:
            half = (x1 - x0) / 2
            return (x0, max(y0, y - half), x1, min(y1, y + half))
    raise LefError(f"feed point of {net} at ({x}, {y}) lies on no M9 strap of {net}")


def supply_pin(net, straps, bumps):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {SUPPLY_USE[net]} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += ["        " + rect(box) for box in straps[net][layer]]
    lines.append("    END")
    for (name, (bump_x, bump_y)), points in sorted(bumps.items()):
        if name != net:
            continue
        lines.append(f"    # bump at {number(bump_x)} {number(bump_y)}, feed points on its M9 straps")
        lines += ["    PORT CLASS BUMP ;", "      LAYER M9 ;"]
        lines += ["        " + rect(feed_shape(net, point, straps)) for point in sorted(points)]
        lines.append("    END")
    lines.append(f"  END {net}")
    return lines


# --------------------------------------------------------------------------
# Hand-off LEF
# --------------------------------------------------------------------------

def build(work, sources, commit):
    abstract = work / "viq_abstract.lef"
    header, statements, pins, obstructions = split_abstract(abstract)
    width, height = size_of(statements, abstract)

    outline = [float(value) for value in (work / "viq_outline.txt").read_text().split()]
    if len(outline) != 4 or outline[:2] != [0.0, 0.0]:
        raise LefError(f"die outline {outline} does not start at the origin")
    if abs(outline[2] - width) > 5e-4 or abs(outline[3] - height) > 5e-4:
        raise LefError(f"abstract SIZE {width} BY {height} differs from the die {outline}")

    signal_pins = [(name, block) for name, block in pins if name not in SUPPLY_USE]
    for name, block in signal_pins:
        if any(line.split()[:1] == ["VIA"] for line in block):
            raise LefError(f"pin {name} of the abstract uses a via, whose definition is not kept")

    straps = read_straps(work / "viq_straps.tsv")
    bumps = read_bumps(sources)

    out = [
        "# " + "=" * 74,
        "# viq.lef : LEF abstract of the viq block",
        "# " + "=" * 74,
        "",
        "# generator  scripts/handoff_lef.tcl, scripts/handoff_lef.py",
        f"# layout     commit {commit}",
        "",
        "# VDD and VSS are the M9 and M8 straps. Each bump's feed points are a",
        "# PORT CLASS BUMP of its net. M1 to M7 are blocked over the whole die.",
        "",
    ]
    out += header
    out += [
        "",
        f"MACRO {MACRO}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {MACRO} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {number(width)} BY {number(height)} ;",
    ]
    for net in SUPPLY_USE:
        out += supply_pin(net, straps, bumps)
    for name, block in signal_pins:
        out += block
    out.append("  OBS")
    for layer, boxes in kept_obstructions(obstructions):
        out.append(f"    LAYER {layer} ;")
        out += ["      " + rect(box) for box in boxes]
    out += ["  END", f"END {MACRO}", "", "END LIBRARY"]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path)
    parser.add_argument("sources", type=Path)
    parser.add_argument("commit")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    try:
        text = build(args.work, args.sources, args.commit)
    except (LefError, OSError, ValueError) as error:
        print(f"handoff_lef: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
