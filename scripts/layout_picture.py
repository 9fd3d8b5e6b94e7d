#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py : routed viq cells coloured by unit
# ==========================================================================
"""Usage: layout_picture.py --def DEF --out PNG [--lef LEF ...] [--mark REGEX --mark-label TEXT]"""

import argparse
import math
import os
import re
import sys
import time

import numpy as np

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
from matplotlib.collections import LineCollection  # noqa: E402
from matplotlib.legend_handler import HandlerBase  # noqa: E402
from matplotlib.lines import Line2D  # noqa: E402
from matplotlib.patches import Patch, Rectangle  # noqa: E402


class LayoutError(Exception):
    pass


# --------------------------------------------------------------------------
# Units, colours and pin groups
# --------------------------------------------------------------------------

# label          instance prefix    colour
UNITS = (
    ("dispatch",     "u_dispatch",      "#e8861a"),
    ("scalar table", "u_scalar_table",  "#3d9a3d"),
    ("cancel",       "u_cancel",        "#d62728"),
    ("bank 0",       "u_bank0",         "#2a62b8"),
    ("bank 1",       "u_bank1",         "#9265c8"),
    ("bank 2",       "u_bank2",         "#1aa6b5"),
    ("bank 3",       "u_bank3",         "#d66aae"),
    ("commit queue", "u_commit_queue",  "#8f5b36"),
    ("clock tree",   None,              "#000000"),
    ("other",        None,              "#a0a0a0"),
)
UNIT_INDEX = {prefix: index for index, (_, prefix, _) in enumerate(UNITS) if prefix}
CLOCK = 8
OTHER = 9

# port prefix    label     unit
PIN_GROUPS = (
    ("disp_",     "disp",    0),
    ("wb_",       "wb",      1),
    ("cancel_",   "cancel",  2),
    ("rst",       "rst",     2),
    ("iss_b0_",   "iss 0",   3),
    ("iss_b1_",   "iss 1",   4),
    ("iss_b2_",   "iss 2",   5),
    ("iss_b3_",   "iss 3",   6),
    ("cmt_",      "cmt",     7),
    ("clk",       "clk",     CLOCK),
    ("vc_",       "vc",      OTHER),
    ("scan_",     "scan",    OTHER),
)

# The scan chains and the scan enable tree cross every unit, so these pins
# give no vote.
SCAN_PINS = {"SE", "SI"}

PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}

# Spare groups by the group field of their names, and the metal ID cells
SPARE_GROUP = re.compile(r"spare_(c[0-9]+r[0-9]+)_")
METAL_ID = re.compile(r"u_dispatch[./]u_metal_id[./]u_rev")
SPARE_COLOUR = "#ffd21f"
METAL_ID_COLOUR = "#e0001b"

DEFAULT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef")


def unit_of_name(name):
    head = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    return UNIT_INDEX.get(head)


# --------------------------------------------------------------------------
# LEF masters
# --------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.classes = set()
        self.width = None
        self.height = None
        self.origin = (0.0, 0.0)
        self.outputs = set()
        self.clock_pins = set()
        self.signal_rects = []

    @property
    def is_block(self):
        return "BLOCK" in self.classes

    @property
    def is_physical(self):
        return bool(self.classes & PHYSICAL_CLASSES)

    @property
    def is_register(self):
        return self.is_block or bool(self.clock_pins)

    def pin_edges(self):
        """Edges of the master (W, E, S, N) that signal pins touch."""
        edges = set()
        tolerance = 0.001
        for x1, y1, x2, y2 in self.signal_rects:
            if x1 <= tolerance:
                edges.add("W")
            if x2 >= self.width - tolerance:
                edges.add("E")
            if y1 <= tolerance:
                edges.add("S")
            if y2 >= self.height - tolerance:
                edges.add("N")
        return edges


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path} is missing")
        with open(path) as stream:
            lines = stream.read().split("\n")
        master = pin = None
        block = None
        direction = use = None
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if master is None:
                if keyword == "MACRO" and len(words) == 2:
                    master = Master(words[1])
                continue
            try:
                if pin is None and block is None:
                    if keyword == "CLASS":
                        master.classes.update(word for word in words[1:] if word != ";")
                    elif keyword == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif keyword == "ORIGIN":
                        master.origin = (float(words[1]), float(words[2]))
                    elif keyword == "PIN":
                        pin, direction, use = words[1], None, None
                    elif keyword == "OBS":
                        block = "OBS"
                    elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                        if master.width is None:
                            raise LayoutError(f"{path}:{number}: macro {master.name} has no SIZE")
                        masters[master.name] = master
                        master = None
                elif block == "OBS":
                    if keyword == "END":
                        block = None
                elif keyword == "PORT":
                    block = "PORT"
                elif keyword == "END" and block == "PORT":
                    block = None
                elif keyword == "END":
                    if use == "CLOCK":
                        master.clock_pins.add(pin)
                    if direction == "OUTPUT":
                        master.outputs.add(pin)
                    pin = None
                elif keyword == "DIRECTION":
                    direction = words[1]
                elif keyword == "USE":
                    use = words[1]
                elif keyword == "RECT" and block == "PORT" and use in (None, "SIGNAL", "CLOCK"):
                    x0, y0 = master.origin
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    master.signal_rects.append((x1 + x0, y1 + y0, x2 + x0, y2 + y0))
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{number}: cannot read: {line.strip()}")
        if master is not None:
            raise LayoutError(f"{path}: macro {master.name} has no END")
    return masters


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

SINGLE_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "VIAS", "SPECIALNETS", "BLOCKAGES",
                    "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}

PLACEMENT = re.compile(r"(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT_CLAUSES = {"SOURCE", "PLACED", "FIXED", "COVER", "WEIGHT", "HALO", "ROUTEHALO", "REGION",
                     "EEQMASTER", "PROPERTY", "MASKSHIFT", "GENERATE"}
PIN_CLAUSES = {"NET", "DIRECTION", "USE", "SPECIAL", "PORT", "LAYER", "PLACED", "FIXED", "COVER",
               "POLYGON", "VIA", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def statements(lines, start, stop):
    """Statements of lines[start:stop] with the line number each begins on."""
    text = "\n".join(lines[start:stop])
    number = start + 1
    for piece in text.split(";"):
        leading = len(piece) - len(piece.lstrip())
        body = piece.strip()
        if body:
            yield number + piece.count("\n", 0, leading), body
        number += piece.count("\n")


def excerpt(text):
    return " ".join(text.split())[:80]


def orient_size(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def turn(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def orient_edge(edge, orient):
    normal = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}[edge]
    return {(-1, 0): "W", (1, 0): "E", (0, -1): "S", (0, 1): "N"}[turn(*normal, orient)]


class Design:
    def __init__(self):
        self.scale = None
        self.die = None
        self.components = []
        self.pins = []
        self.nets = []


def read_components(design, path, lines, start, stop, count):
    for number, body in statements(lines, start, stop):
        clauses = body.split("+")
        head = clauses[0].split()
        if len(head) != 3 or head[0] != "-":
            raise LayoutError(f"{path}:{number}: cannot read component: {excerpt(body)}")
        place = None
        for clause in clauses[1:]:
            keyword = clause.split()[0] if clause.split() else ""
            if keyword not in COMPONENT_CLAUSES:
                raise LayoutError(f"{path}:{number}: cannot read '+ {excerpt(clause)}' of {head[1]}")
            if keyword in ("PLACED", "FIXED", "COVER"):
                place = PLACEMENT.match(clause.strip())
                if place is None:
                    raise LayoutError(f"{path}:{number}: cannot read placement of {head[1]}")
        if place is None:
            raise LayoutError(f"{path}:{number}: component {head[1]} is not placed")
        x, y = int(place.group(2)) / design.scale, int(place.group(3)) / design.scale
        design.components.append((head[1], head[2], x, y, place.group(4)))
    if len(design.components) != count:
        raise LayoutError(f"{path}: COMPONENTS declares {count} and holds {len(design.components)}")


def read_pins(design, path, lines, start, stop, count):
    read = 0
    for number, body in statements(lines, start, stop):
        clauses = body.split("+")
        head = clauses[0].split()
        if len(head) != 2 or head[0] != "-":
            raise LayoutError(f"{path}:{number}: cannot read pin: {excerpt(body)}")
        read += 1
        use = "SIGNAL"
        boxes = []
        ports = []
        for clause in clauses[1:]:
            words = clause.split()
            keyword = words[0] if words else ""
            if keyword not in PIN_CLAUSES:
                raise LayoutError(f"{path}:{number}: cannot read '+ {excerpt(clause)}' of pin {head[1]}")
            if keyword == "USE":
                use = words[1]
            elif keyword == "LAYER":
                corners = [int(value) for value in re.findall(r"-?\d+", clause.split("(", 1)[-1])]
                if len(corners) != 4:
                    raise LayoutError(f"{path}:{number}: cannot read the shape of pin {head[1]}")
                boxes.append(corners)
            elif keyword in ("PLACED", "FIXED", "COVER"):
                place = PLACEMENT.match(clause.strip())
                if place is None:
                    raise LayoutError(f"{path}:{number}: cannot read placement of pin {head[1]}")
                ports.append((int(place.group(2)), int(place.group(3)), place.group(4), boxes))
                boxes = []
        if use in ("POWER", "GROUND"):
            continue
        if not ports:
            raise LayoutError(f"{path}:{number}: pin {head[1]} is not placed")
        x, y, orient, shapes = ports[0]
        if not shapes:
            raise LayoutError(f"{path}:{number}: pin {head[1]} has no shape")
        x1, y1, x2, y2 = shapes[0]
        offset_x, offset_y = turn((x1 + x2) / 2, (y1 + y2) / 2, orient)
        centre = (x + offset_x) / design.scale, (y + offset_y) / design.scale
        design.pins.append((head[1], centre))
    if read != count:
        raise LayoutError(f"{path}: PINS declares {count} and holds {read}")


def read_nets(design, path, lines, start, stop, count):
    for number, body in statements(lines, start, stop):
        cut = body.find("+")
        connections = body if cut < 0 else body[:cut]
        parts = connections.split(None, 2)
        if len(parts) < 2 or parts[0] != "-":
            raise LayoutError(f"{path}:{number}: cannot read net: {excerpt(body)}")
        rest = parts[2] if len(parts) > 2 else ""
        if CONNECTION.sub("", rest).strip():
            raise LayoutError(f"{path}:{number}: cannot read the connections of net {parts[1]}")
        design.nets.append((parts[1], CONNECTION.findall(rest)))
    if len(design.nets) != count:
        raise LayoutError(f"{path}: NETS declares {count} and holds {len(design.nets)}")


def read_def(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} is missing")
    with open(path) as stream:
        lines = stream.read().split("\n")
    design = Design()
    index = 0
    ended = False
    while index < len(lines):
        words = lines[index].split()
        if not words or words[0].startswith("#"):
            index += 1
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == ["DESIGN"]:
            ended = True
            break
        if keyword in SINGLE_STATEMENTS:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
                if index == len(lines):
                    raise LayoutError(f"{path}:{first + 1}: {keyword} has no end")
            statement = " ".join(lines[first:index + 1])
            if keyword == "UNITS":
                design.scale = float(statement.split()[3])
            elif keyword == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", statement)]
                if len(corners) != 4:
                    raise LayoutError(f"{path}:{first + 1}: only a rectangular die is drawn")
                design.die = corners
            index += 1
            continue
        if keyword not in SKIPPED_SECTIONS | READ_SECTIONS:
            raise LayoutError(f"{path}:{index + 1}: cannot read: {excerpt(lines[index])}")
        first = index
        end = f"END {keyword}"
        while lines[index].strip() != end:
            index += 1
            if index == len(lines):
                raise LayoutError(f"{path}:{first + 1}: {keyword} has no {end}")
        if keyword in READ_SECTIONS:
            if design.scale is None:
                raise LayoutError(f"{path}: {keyword} comes before UNITS")
            try:
                count = int(words[1])
            except (IndexError, ValueError):
                raise LayoutError(f"{path}:{first + 1}: cannot read: {lines[first].strip()}")
            reader = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}[keyword]
            reader(design, path, lines, first + 1, index, count)
        index += 1
    if not ended:
        raise LayoutError(f"{path} has no END DESIGN")
    if design.die is None or design.scale is None:
        raise LayoutError(f"{path} has no DIEAREA or UNITS")
    design.die = [value / design.scale for value in design.die]
    return design


# --------------------------------------------------------------------------
# Unit of every cell
# --------------------------------------------------------------------------

def assign_units(design, masters):
    names = [component[0] for component in design.components]
    index_of = {name: index for index, name in enumerate(names)}
    cell_masters = []
    for name, master_name, *_ in design.components:
        if master_name not in masters:
            raise LayoutError(f"no LEF holds {master_name}, the master of {name}")
        cell_masters.append(masters[master_name])

    # Connectivity
    drivers = {}
    loads = {}
    fanout = [[] for _ in names]
    fanin = [[] for _ in names]
    clock_root = None
    for net, pairs in design.nets:
        net_drivers, net_loads = [], []
        for instance, pin in pairs:
            if instance == "PIN":
                if pin == "clk":
                    clock_root = net
                continue
            cell = index_of.get(instance)
            if cell is None:
                raise LayoutError(f"net {net} names cell {instance}, which COMPONENTS lacks")
            if pin in cell_masters[cell].outputs:
                net_drivers.append(cell)
            else:
                net_loads.append((cell, pin))
        drivers[net] = net_drivers
        loads[net] = net_loads
        for driver in net_drivers:
            for load, pin in net_loads:
                if pin in SCAN_PINS or pin in cell_masters[load].clock_pins:
                    continue
                fanout[driver].append(load)
                fanin[load].append(driver)
    outputs_of = [[] for _ in names]
    for net, net_drivers in drivers.items():
        for driver in net_drivers:
            outputs_of[driver].append(net)

    # Clock tree from port clk, through buffers and the clock gates
    clock_cells = {index for index, name in enumerate(names) if name.startswith("clock_")}
    if clock_root is not None:
        seen = {clock_root}
        queue = [clock_root]
        while queue:
            net = queue.pop()
            for cell, pin in loads[net]:
                master = cell_masters[cell]
                gate = "GCLK" in master.outputs
                if master.is_block or (master.is_register and not gate):
                    continue
                if not gate:
                    clock_cells.add(cell)
                for output in outputs_of[cell]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)

    # Cells named for their unit, and cells whose unit is known
    units = np.full(len(names), -1, dtype=int)
    physical = np.zeros(len(names), dtype=bool)
    for cell, name in enumerate(names):
        master = cell_masters[cell]
        named = unit_of_name(name)
        if master.is_physical:
            physical[cell] = True
        elif cell in clock_cells:
            units[cell] = CLOCK
        elif named is not None:
            units[cell] = named
        elif master.is_register or name.startswith("port_buffer_"):
            units[cell] = OTHER

    # Every other gate joins the unit held by most of the cells it drives,
    # counted from the nearest cells whose unit is known, so it follows the
    # registers that its output cone reaches. A gate whose cone reaches none
    # takes the majority of the cells that drive it, and one that is still
    # left counts as other.
    def spread(links):
        frontier = {cell for cell in range(len(names)) if units[cell] < 0 and not physical[cell]}
        while frontier:
            found = {}
            for cell in frontier:
                votes = np.bincount([units[link] for link in links[cell] if units[link] >= 0],
                                    minlength=len(UNITS))
                if votes.any():
                    found[cell] = int(np.argmax(votes))
            if not found:
                break
            for cell, unit in found.items():
                units[cell] = unit
            back = fanin if links is fanout else fanout
            frontier = {other for cell in found for other in back[cell] if units[other] < 0}

    spread(fanout)
    spread(fanin)
    units[(units < 0) & ~physical] = OTHER
    return units, physical, cell_masters


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

def colour(hex_colour):
    return np.array([int(hex_colour[i:i + 2], 16) / 255 for i in (1, 3, 5)])


def blur(grid, sigma):
    radius = int(3 * sigma)
    offsets = np.arange(-radius, radius + 1)
    kernel = np.exp(-0.5 * (offsets / sigma) ** 2)
    kernel /= kernel.sum()
    for axis in (-1, -2):
        grid = np.apply_along_axis(lambda row: np.convolve(row, kernel, mode="same"), axis, grid)
    return grid


def place_labels(groups, spacing):
    """Label positions along one edge, small groups first, kept apart."""
    placed = []
    for label, positions in sorted(groups, key=lambda group: np.ptp(group[1])):
        median = float(np.median(positions))
        choice = median
        for position in sorted(positions, key=lambda value: abs(value - median)):
            if all(abs(position - other) >= spacing for _, other in placed):
                choice = float(position)
                break
        placed.append((label, choice))
    return placed


class MacroKey(Patch):
    class Handler(HandlerBase):
        def create_artists(self, legend, key, x_descent, y_descent, width, height, fontsize, transform):
            corner = (-x_descent, -y_descent)
            outline = Rectangle(corner, width, height, facecolor="#e8e8e8", edgecolor="black",
                                linewidth=0.5, transform=transform)
            bar = Rectangle(corner, width / 4, height, facecolor="black", linewidth=0,
                            transform=transform)
            return [outline, bar]


def draw(design, units, physical, cell_masters, path, mark=None, mark_label=""):
    x0, y0, x1, y1 = design.die
    die_width, die_height = x1 - x0, y1 - y0

    # Figure: die above, legend below, drawn to be shown at half width
    dpi = 200
    side_margin = 42
    top_margin = 10
    label_margin = 40
    names = [name for name, *_ in design.components]
    legend_entries = (len(UNITS) + 1 + any(SPARE_GROUP.match(name) for name in names)
                      + any(METAL_ID.match(name) for name in names) + bool(mark))
    legend_pixels = 30 * math.ceil(legend_entries / 3)
    die_pixels = 600 - 2 * side_margin
    die_rows = int(round(die_pixels * die_height / die_width))
    width_pixels = die_pixels + 2 * side_margin
    height_pixels = top_margin + die_rows + label_margin + legend_pixels
    figure = plt.figure(figsize=(width_pixels / dpi, height_pixels / dpi), dpi=dpi)
    axes = figure.add_axes([side_margin / width_pixels, (legend_pixels + label_margin) / height_pixels,
                            die_pixels / width_pixels, die_rows / height_pixels])
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.axis("off")
    um_per_pixel = die_width / die_pixels

    # Cell area by unit, one bin a pixel
    area = np.zeros((len(UNITS), die_rows, die_pixels))
    clock_points = []
    for cell, (_, _, x, y, orient) in enumerate(design.components):
        master = cell_masters[cell]
        if physical[cell] or master.is_block:
            continue
        width, height = orient_size(master.width, master.height, orient)
        centre_x, centre_y = x + width / 2, y + height / 2
        if units[cell] == CLOCK:
            clock_points.append((centre_x, centre_y))
        column = min(die_pixels - 1, max(0, int((centre_x - x0) / die_width * die_pixels)))
        row = min(die_rows - 1, max(0, int((centre_y - y0) / die_height * die_rows)))
        area[units[cell], row, column] += width * height
    area /= (die_width / die_pixels) * (die_height / die_rows)

    # Smooth each unit, then show the strongest where cells stand
    smooth = blur(area, sigma=0.8 / um_per_pixel)
    total = smooth.sum(axis=0)
    smooth[CLOCK] = 0
    winner = np.argmax(smooth, axis=0)
    palette = np.array([colour(unit[2]) for unit in UNITS])
    strength = np.clip(total / 0.4, 0, 1)[..., None] * 0.92
    image = 1 - strength * (1 - palette[winner])
    axes.imshow(image, extent=(x0, x1, y0, y1), origin="lower", interpolation="nearest", zorder=0)
    axes.add_patch(Rectangle((x0, y0), die_width, die_height, fill=False, linewidth=0.6,
                             edgecolor="black", zorder=3))

    # Clock tree
    if clock_points:
        points = np.array(clock_points)
        axes.scatter(points[:, 0], points[:, 1], s=0.6, color="black", linewidths=0, zorder=2)

    # Marked cells, circled
    marked = []
    if mark:
        for cell, (name, _, x, y, orient) in enumerate(design.components):
            if re.fullmatch(mark, name):
                width, height = orient_size(cell_masters[cell].width, cell_masters[cell].height, orient)
                marked.append((x + width / 2, y + height / 2))
        if not marked:
            raise LayoutError(f"no instance matches {mark}")
        points = np.array(marked)
        axes.scatter(points[:, 0], points[:, 1], s=28, facecolors="none", edgecolors="#e0001b",
                     linewidths=0.9, zorder=6)

    # Macros, with a bar on each pin edge
    bar = 1.4
    for cell, (_, _, x, y, orient) in enumerate(design.components):
        master = cell_masters[cell]
        if not master.is_block:
            continue
        width, height = orient_size(master.width, master.height, orient)
        tint = 1 - 0.3 * (1 - colour(UNITS[units[cell]][2]))
        axes.add_patch(Rectangle((x, y), width, height, facecolor=tint, edgecolor="black",
                                 linewidth=0.5, zorder=4))
        for edge in master.pin_edges():
            side = orient_edge(edge, orient)
            box = {"W": (x, y, bar, height), "E": (x + width - bar, y, bar, height),
                   "S": (x, y, width, bar), "N": (x, y + height - bar, width, bar)}[side]
            axes.add_patch(Rectangle(box[:2], box[2], box[3], facecolor="black", linewidth=0,
                                     zorder=5))

    # Spare groups and the metal ID row, as bars along their row. A group is
    # one cell row high, too thin to see at this scale, so the bar is drawn
    # taller than the row about its centre.
    spare_boxes = {}
    for cell, (name, _, x, y, orient) in enumerate(design.components):
        found = SPARE_GROUP.match(name) or (METAL_ID.match(name) and ("metal ID",))
        if not found:
            continue
        key = found[0] if isinstance(found, tuple) else found.group(1)
        width, height = orient_size(cell_masters[cell].width, cell_masters[cell].height, orient)
        box = spare_boxes.setdefault(key, [x, y, x + width, y + height])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x + width), max(box[3], y + height)
    bar_height = 1.6
    for key, (left, bottom, right, top) in spare_boxes.items():
        fill = METAL_ID_COLOUR if key == "metal ID" else SPARE_COLOUR
        axes.add_patch(Rectangle((left, (bottom + top - bar_height) / 2), right - left, bar_height,
                                 facecolor=fill, edgecolor="black", linewidth=0.3, zorder=6))
    spare_groups = len(spare_boxes) - ("metal ID" in spare_boxes)

    # Pins as ticks outside the die, grouped by interface
    tick = 2.4
    segments, tick_colours = [], []
    edge_groups = {}
    for name, (x, y) in design.pins:
        group = next((entry for entry in PIN_GROUPS if name.startswith(entry[0])), None)
        unit = group[2] if group else OTHER
        distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
        side = min(distances, key=distances.get)
        if side in ("W", "E"):
            edge_x = x0 if side == "W" else x1
            step = -tick if side == "W" else tick
            segments.append(((edge_x, y), (edge_x + step, y)))
            position = y
        else:
            edge_y = y0 if side == "S" else y1
            step = -tick if side == "S" else tick
            segments.append(((x, edge_y), (x, edge_y + step)))
            position = x
        tick_colours.append(UNITS[unit][2])
        if group:
            edge_groups.setdefault(side, {}).setdefault(group[1], []).append(position)
    axes.add_collection(LineCollection(segments, colors=tick_colours, linewidths=0.6,
                                       zorder=3, clip_on=False))

    # Interface labels beyond the ticks
    font = 7
    # room for six characters between labels
    spacing = 0.6 * font / 72 * dpi * 6 * um_per_pixel
    gap = tick + 0.8
    for side, groups in edge_groups.items():
        for label, position in place_labels(list(groups.items()), spacing):
            if side == "W":
                where = dict(x=x0 - gap, y=position, rotation=90, ha="right", va="center")
            elif side == "E":
                where = dict(x=x1 + gap, y=position, rotation=270, ha="left", va="center")
            elif side == "S":
                where = dict(x=position, y=y0 - gap, ha="center", va="top")
            else:
                where = dict(x=position, y=y1 + gap, ha="center", va="bottom")
            axes.text(s=label, fontsize=font, clip_on=False, **where)

    # Legend
    handles = [Patch(facecolor=unit[2], edgecolor="none", label=unit[0]) for unit in UNITS]
    handles[CLOCK] = Line2D([], [], marker="o", markersize=3, linestyle="none", color="black",
                            label="clock tree")
    handles.append(MacroKey(label="macro, pins"))
    if spare_groups:
        handles.append(Patch(facecolor=SPARE_COLOUR, edgecolor="black", linewidth=0.3,
                             label=f"spare group ({spare_groups})"))
    if "metal ID" in spare_boxes:
        handles.append(Patch(facecolor=METAL_ID_COLOUR, edgecolor="black", linewidth=0.3,
                             label="metal ID row"))
    if marked:
        handles.append(Line2D([], [], marker="o", markersize=5, linestyle="none", markerfacecolor="none",
                              markeredgecolor="#e0001b", label=f"{mark_label} ({len(marked)})"))
    figure.legend(handles=handles, handler_map={MacroKey: MacroKey.Handler()}, loc="lower center",
                  ncol=3, frameon=False, fontsize=7.5, handlelength=1.0, handleheight=0.9,
                  handletextpad=0.5, columnspacing=1.2, labelspacing=0.35,
                  bbox_to_anchor=(0.5, 0.0))

    figure.savefig(path, dpi=dpi, facecolor="white")
    plt.close(figure)
    return width_pixels, height_pixels


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Picture of the viq layout with cells coloured by unit")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--lef", action="append", help="cell and macro LEF, in place of the kit's")
    parser.add_argument("--mark", help="instances to circle, a regular expression on the whole name")
    parser.add_argument("--mark-label", default="marked", help="legend text of the circled instances")
    arguments = parser.parse_args()

    started = time.time()
    folder = os.path.dirname(os.path.abspath(arguments.out))
    if not os.path.isdir(folder):
        sys.exit(f"layout_picture: folder {folder} is missing")
    lefs = arguments.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(
            os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        lefs = [os.path.join(platform, "lef", name) for name in DEFAULT_LEFS]
    try:
        masters = read_lefs(lefs)
        design = read_def(arguments.def_file)
        units, physical, cell_masters = assign_units(design, masters)
        size = draw(design, units, physical, cell_masters, arguments.out, arguments.mark, arguments.mark_label)
    except LayoutError as error:
        sys.exit(f"layout_picture: {error}")

    placed = units[~physical]
    print(f"{'unit':<14} {'cells':>7} {'share':>7}")
    for index, (label, _, _) in enumerate(UNITS):
        count = int(np.sum(placed == index))
        print(f"{label:<14} {count:>7} {100 * count / len(placed):>6.1f}%")
    print(f"{'total':<14} {len(placed):>7}   ({int(physical.sum())} taps, fill and decap left out)")
    print(f"wrote {arguments.out}, {size[0]} x {size[1]} px, in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
