#!/usr/bin/env python3
# ==========================================================================
# ir_estimate.py : uniform-activity static drop estimate of the grid
# ==========================================================================
"""Static drop of the VDD and VSS grids of viq at uniform activity.

Usage: ir_estimate.py FLOORPLAN_JSON OUT_DIR [--def GRID_DEF]

Without --def the straps follow the pattern of flow/settings.tcl over the
floorplan; with it they are read from the grid that was built.
"""

import argparse
import json
import math
import os
import re
import struct
import subprocess
import sys
import zlib

# Pin the solver's threads before numpy starts them
for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "4")

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

SUPPLY_V = 0.7
PERIOD_NS = 1.111
LIMIT_PCT = 2.4
VIRUS_SCALE = 1.25
VIRUS_LIMIT_PCT = 3.0

# --------------------------------------------------------------------------
# Power estimate
# --------------------------------------------------------------------------

# Energies at TT, 0.7 V, from the kit's LVT Liberty: a DFFHQNx1 clock pin
# takes about 0.5 fJ on each edge, and its clock wire and pin about 0.9 fF.
# A gate output transition costs about 0.3 fJ inside the cell and
# C V^2 / 2 on a 1.2 fF load.
REGISTER_FJ_PER_CYCLE = 1.0 + 0.9 * SUPPLY_V ** 2
GATE_FJ_PER_TRANSITION = 0.3 + 1.2 * SUPPLY_V ** 2 / 2
# Power-virus activity: transitions per cell output per cycle
ACTIVITY = 0.3
LEAKAGE_NW_PER_CELL = 5.0
MACRO_MW = {"fakeregfile_32x46": 1.2, "fakeregfile_64x64": 2.0}

# --------------------------------------------------------------------------
# Settings and kit values
# --------------------------------------------------------------------------

SETTINGS_DUMP = r"""
set ::env(PLATFORM_DIR) [lindex $argv 1]
source [lindex $argv 0]
foreach name {grid_straps bump_straps rail_width macro_strap macro_grid_halo halo_x halo_y
              row_height bump_pitch bump_columns bump_rows bump_pad bump_points
              top_layer_resistance area_growth m7_strap} {
    puts "$name\t[join [set $name] { }]"
}
foreach layer [array names cut_pitch] {
    puts "cut_pitch.$layer\t$cut_pitch($layer)"
}
"""


def read_settings(platform_dir):
    script = os.path.join(os.environ.get("TMPDIR", "/tmp"), "ir_settings_%d.tcl" % os.getpid())
    with open(script, "w") as handle:
        handle.write(SETTINGS_DUMP)
    try:
        text = subprocess.run(["tclsh", script, SETTINGS, platform_dir], check=True,
                              capture_output=True, text=True).stdout
    finally:
        os.remove(script)
    values = {}
    for line in text.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value.split()
    return values


def read_kit(platform_dir):
    """Resistance per um at the least width, least widths, and via resistance."""
    per_um, via = {}, {}
    with open(os.path.join(platform_dir, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                table = per_um if match.group(1) == "layer" else via
                table[match.group(2)] = float(match.group(3)) * 1000.0
    widths = {}
    layer = None
    with open(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*WIDTH\s+([0-9.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = float(match.group(1))
    return per_um, widths, via


# --------------------------------------------------------------------------
# Straps
# --------------------------------------------------------------------------

class Strap:
    def __init__(self, layer, vertical, position, low, high, width):
        self.layer = layer
        self.vertical = vertical
        self.position = position
        self.low = low
        self.high = high
        self.width = width
        self.stops = set()


def blocked(intervals, low, high):
    """Pieces of [low, high] left free by the blocked intervals."""
    pieces = [(low, high)]
    for block_low, block_high in intervals:
        kept = []
        for piece_low, piece_high in pieces:
            if block_high <= piece_low or block_low >= piece_high:
                kept.append((piece_low, piece_high))
                continue
            if block_low > piece_low:
                kept.append((piece_low, block_low))
            if block_high < piece_high:
                kept.append((block_high, piece_high))
        pieces = kept
    return pieces


def straps_from_settings(settings, floorplan):
    core = floorplan["core"]
    halo_x = float(settings["halo_x"][0])
    halo_y = float(settings["halo_y"][0])
    row_height = float(settings["row_height"][0])
    rail_width = float(settings["rail_width"][0])
    macro_halo = float(settings["macro_grid_halo"][0])
    straps = {"VDD": [], "VSS": []}

    # Rails on every row edge, VSS first, cut around each macro
    rows = int(round((core[3] - core[1]) / row_height))
    for row in range(rows + 1):
        y = core[1] + row * row_height
        net = "VSS" if row % 2 == 0 else "VDD"
        keep_outs = [(m["box"][0] - halo_x, m["box"][2] + halo_x) for m in floorplan["macros"]
                     if m["box"][1] - halo_y < y < m["box"][3] + halo_y]
        for low, high in blocked(keep_outs, core[0], core[2]):
            straps[net].append(Strap("rail", False, y, low, high, rail_width))

    # Core straps, cut where a macro grid takes over on M5. M7 is taken at
    # its sparse pitch over the whole core; its dense columns need the
    # built grid (--def).
    fields = list(settings["grid_straps"])
    if "m7_strap" in settings:
        width, spacing, sparse, _, offset = settings["m7_strap"]
        fields += ["M7", "vertical", width, spacing, sparse, offset]
    for index in range(0, len(fields), 6):
        layer, direction = fields[index], fields[index + 1]
        width, spacing, pitch, offset = (float(v) for v in fields[index + 2:index + 6])
        vertical = direction == "vertical"
        start, end = (core[0], core[2]) if vertical else (core[1], core[3])
        span = (core[1], core[3]) if vertical else (core[0], core[2])
        position = start + offset + width / 2
        while position + width / 2 + spacing + width <= end:
            for net, centre in (("VDD", position), ("VSS", position + width + spacing)):
                keep_outs = []
                if layer == "M5":
                    keep_outs = [(m["box"][1] - macro_halo, m["box"][3] + macro_halo)
                                 for m in floorplan["macros"]
                                 if m["box"][0] - macro_halo < centre < m["box"][2] + macro_halo]
                for low, high in blocked(keep_outs, *span):
                    straps[net].append(Strap(layer, vertical, centre, low, high, width))
            position += pitch

    # M8 and M9 from the southwest bump, in pairs of a VSS strap and the
    # VDD strap one width and spacing east or north of it
    _, reference_x, reference_y = bumps(settings, floorplan)[0]
    fields = list(settings["bump_straps"])
    for index in range(0, len(fields), 6):
        layer, direction = fields[index], fields[index + 1]
        width, spacing, pitch, offset = (float(v) for v in fields[index + 2:index + 6])
        vertical = direction == "vertical"
        start, end = (core[0], core[2]) if vertical else (core[1], core[3])
        span = (core[1], core[3]) if vertical else (core[0], core[2])
        reference = reference_x if vertical else reference_y
        position = start + (reference + offset - width - spacing - start) % pitch
        while position + width / 2 <= end:
            straps["VSS"].append(Strap(layer, vertical, position, span[0], span[1], width))
            if position + 1.5 * width + spacing <= end:
                straps["VDD"].append(Strap(layer, vertical, position + width + spacing,
                                           span[0], span[1], width))
            position += pitch

    # Macro grids on M5
    layer, width, spacing, pitch, offset = settings["macro_strap"]
    width, spacing, pitch, offset = float(width), float(spacing), float(pitch), float(offset)
    for macro in floorplan["macros"]:
        x0, y0, x1, y1 = macro["box"]
        position = x0 - macro_halo + offset + width / 2
        while position + width + spacing <= x1 + macro_halo:
            straps["VDD"].append(Strap(layer, True, position, y0 - macro_halo, y1 + macro_halo, width))
            straps["VSS"].append(Strap(layer, True, position + width + spacing,
                                       y0 - macro_halo, y1 + macro_halo, width))
            position += pitch
    return straps


def straps_from_def(path):
    straps = {"VDD": [], "VSS": []}
    net = None
    shape = re.compile(r"(?:ROUTED|NEW)\s+(M[0-9])\s+(\d+)\s+\+\s+SHAPE\s+(STRIPE|FOLLOWPIN)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    units = 1000.0
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not section:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = shape.search(line)
            if not match or net not in straps:
                continue
            layer, width = match.group(1), int(match.group(2)) / units
            x0, y0 = int(match.group(4)) / units, int(match.group(5)) / units
            x1 = x0 if match.group(6) == "*" else int(match.group(6)) / units
            y1 = y0 if match.group(7) == "*" else int(match.group(7)) / units
            if layer in ("M1", "M2"):
                if layer == "M1":
                    straps[net].append(Strap("rail", False, y0, min(x0, x1), max(x0, x1), width))
                continue
            vertical = x0 == x1
            if vertical:
                straps[net].append(Strap(layer, True, x0, min(y0, y1), max(y0, y1), width))
            else:
                straps[net].append(Strap(layer, False, y0, min(x0, x1), max(x0, x1), width))
    return straps


def bumps(settings, floorplan):
    die = floorplan["die"]
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    pitch = float(settings["bump_pitch"][0])
    columns, rows = int(settings["bump_columns"][0]), int(settings["bump_rows"][0])
    found = []
    for column in range(columns):
        for row in range(rows):
            x = centre_x + (column - (columns - 1) / 2) * pitch
            y = centre_y + (row - (rows - 1) / 2) * pitch
            found.append(("VDD" if (column + row) % 2 == 0 else "VSS", x, y))
    return found


# --------------------------------------------------------------------------
# Network
# --------------------------------------------------------------------------

LAYER_PAIRS = [("rail", "M5"), ("M5", "M6"), ("M6", "M7"), ("M7", "M8"), ("M8", "M9")]


def solve_net(net, straps, settings, kit, floorplan, cell_current, macro_current, cell_points=None):
    """Drop at every node. The cell current is spread evenly over the rows,
    or, with cell_points (arrays x, y and amperes), drawn at each cell."""
    per_um, min_width, via = kit
    row_height = float(settings["row_height"][0])
    cut_pitch = {"M5": 0.048, "M6": 0.078, "M7": 0.078, "M8": 0.114}
    for key, value in settings.items():
        if key.startswith("cut_pitch."):
            cut_pitch[key.split(".")[1]] = float(value[0])
    top_resistance = dict(zip(settings["top_layer_resistance"][0::2],
                              (float(v) * 1000.0 for v in settings["top_layer_resistance"][1::2])))

    def ohm_per_um(layer, width):
        if layer == "rail":
            m1 = per_um["M1"] * min_width["M1"] / width
            m2 = per_um["M2"] * min_width["M2"] / width
            return m1 * m2 / (m1 + m2)
        base = top_resistance.get(layer, per_um.get(layer))
        return base * min_width[layer] / width

    def via_ohm(lower, upper):
        if lower.layer == "rail":
            return via["V2"] + via["V3"] + via["V4"]
        names = {"M5": "V5", "M6": "V6", "M7": "V7", "M8": "V8"}
        pitch = cut_pitch[lower.layer]
        cuts = max(1, int(lower.width / pitch)) * max(1, int(upper.width / pitch))
        return via[names[lower.layer]] / cuts

    by_layer = {}
    for strap in straps:
        by_layer.setdefault(strap.layer, []).append(strap)

    # Crossings of neighbouring layers become nodes and vias
    crossings = []
    for lower_name, upper_name in LAYER_PAIRS:
        for lower in by_layer.get(lower_name, []):
            for upper in by_layer.get(upper_name, []):
                if lower.vertical == upper.vertical:
                    continue
                if lower.low <= upper.position <= lower.high and upper.low <= lower.position <= upper.high:
                    lower.stops.add(upper.position)
                    upper.stops.add(lower.position)
                    crossings.append((lower, upper))

    # Feed points on the M9 straps under each bump of this net
    pad = float(settings["bump_pad"][0])
    points = int(settings["bump_points"][0])
    feeds = []
    for bump_net, x, y in bumps(settings, floorplan):
        if bump_net != net:
            continue
        for strap in by_layer.get("M9", []):
            if abs(strap.position - x) > pad / 2:
                continue
            for point in range(points):
                point_y = y + (point - (points - 1) / 2) * pad / points
                if strap.low <= point_y <= strap.high:
                    strap.stops.add(point_y)
                    feeds.append((strap, point_y))
    if not feeds:
        raise SystemExit("no bump of %s lies over an M9 strap of its net" % net)

    index = {}
    node_xy = []
    edges_a, edges_b, edges_g = [], [], []
    for strap in straps:
        stops = sorted(strap.stops)
        for stop in stops:
            index[(id(strap), stop)] = len(node_xy)
            node_xy.append((strap.position, stop) if strap.vertical else (stop, strap.position))
        resistance = ohm_per_um(strap.layer, strap.width)
        for first, second in zip(stops, stops[1:]):
            if second - first <= 0:
                continue
            edges_a.append(index[(id(strap), first)])
            edges_b.append(index[(id(strap), second)])
            edges_g.append(1.0 / (resistance * (second - first)))
    for lower, upper in crossings:
        edges_a.append(index[(id(lower), upper.position)])
        edges_b.append(index[(id(upper), lower.position)])
        edges_g.append(1.0 / via_ohm(lower, upper))

    count = len(node_xy)
    current = np.zeros(count)

    # Cell current along the rails, each rail serving two rows
    rails = by_layer.get("rail", [])
    rail_length = sum(s.high - s.low for s in rails)
    density = cell_current / (rail_length * 2 * row_height) if rail_length else 0.0
    worst_span = 0.0
    for strap in rails:
        stops = sorted(strap.stops)
        if not stops:
            raise SystemExit("a %s rail at y=%.3f reaches no M5 strap" % (net, strap.position))
        spans = [b - a for a, b in zip([strap.low] + stops, stops + [strap.high])]
        worst_span = max(worst_span, max(spans))
        if cell_points is not None:
            continue
        bounds = [strap.low] + [(a + b) / 2 for a, b in zip(stops, stops[1:])] + [strap.high]
        for stop, low, high in zip(stops, bounds, bounds[1:]):
            current[index[(id(strap), stop)]] += density * 2 * row_height * (high - low)
    rail_ohm = ohm_per_um("rail", float(settings["rail_width"][0]))
    # Drop along a rail between two strap vias, not seen at the nodes
    rail_local = density * 2 * row_height * rail_ohm * worst_span ** 2 / 8

    # Each cell draws at the nearest via of the nearest rail piece of this net
    if cell_points is not None:
        cell_x, cell_y, amps = cell_points
        rail_y = np.array([strap.position for strap in rails])
        order = np.argsort(rail_y)
        nearest = order[np.clip(np.searchsorted(rail_y[order], cell_y), 0, len(order) - 1)]
        below = order[np.clip(np.searchsorted(rail_y[order], cell_y) - 1, 0, len(order) - 1)]
        nearest = np.where(np.abs(rail_y[below] - cell_y) < np.abs(rail_y[nearest] - cell_y), below, nearest)
        for number in np.unique(nearest):
            members = nearest == number
            level = rail_y[number]
            pieces = [strap for strap in rails if strap.position == level]
            xs = cell_x[members]
            best = None
            for strap in pieces:
                stops = np.array(sorted(strap.stops))
                slot = np.clip(np.searchsorted(stops, xs), 1, len(stops) - 1) if len(stops) > 1 else np.zeros(len(xs), int)
                left = stops[np.maximum(slot - 1, 0)]
                right = stops[slot]
                pick = np.where(np.abs(xs - left) <= np.abs(xs - right), left, right)
                distance = np.abs(xs - pick) + np.where((xs < strap.low) | (xs > strap.high), 1e6, 0.0)
                if best is None:
                    best = (distance, pick, np.full(len(xs), id(strap)))
                else:
                    closer = distance < best[0]
                    best = (np.where(closer, distance, best[0]), np.where(closer, pick, best[1]),
                            np.where(closer, id(strap), best[2]))
            for strap_id, stop, share in zip(best[2], best[1], amps[members]):
                current[index[(int(strap_id), float(stop))]] += share

    # Macro current at the M5 nodes over each macro
    for macro in floorplan["macros"]:
        x0, y0, x1, y1 = macro["box"]
        nodes = [index[(id(s), stop)] for s in by_layer.get("M5", [])
                 if x0 <= s.position <= x1 for stop in s.stops if y0 <= stop <= y1]
        if not nodes:
            raise SystemExit("macro %s meets no M5 strap of %s" % (macro["name"], net))
        current[nodes] += macro_current[macro["master"]] / len(nodes)

    fixed = np.zeros(count, dtype=bool)
    for strap, point_y in feeds:
        fixed[index[(id(strap), point_y)]] = True

    a = np.array(edges_a)
    b = np.array(edges_b)
    g = np.array(edges_g)
    diagonal = np.bincount(a, g, count) + np.bincount(b, g, count)

    def apply(vector):
        flow = g * (vector[a] - vector[b])
        return np.bincount(a, flow, count) - np.bincount(b, flow, count)

    # Preconditioned conjugate gradients with the feed nodes held at 0
    free = ~fixed
    drop = np.zeros(count)
    residual = np.where(free, current - apply(drop), 0.0)
    inverse = np.where(free & (diagonal > 0), 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    step = inverse * residual
    rho = residual @ step
    target = 1e-10 * max(1e-30, np.linalg.norm(current))
    for _ in range(200000):
        product = np.where(free, apply(step), 0.0)
        alpha = rho / (step @ product)
        drop += alpha * step
        residual -= alpha * product
        if np.linalg.norm(residual) < target:
            break
        update = inverse * residual
        rho_next = residual @ update
        step = update + (rho_next / rho) * step
        rho = rho_next
    else:
        raise SystemExit("the solve for %s did not converge" % net)

    unreached = free & (diagonal == 0)
    if unreached.any():
        raise SystemExit("%d nodes of %s have no connection" % (unreached.sum(), net))

    xy = np.array(node_xy)
    layers = []
    for strap in straps:
        layers += [strap.layer] * len(strap.stops)
    return {"drop": drop, "xy": xy, "layers": np.array(layers), "rail_local": rail_local,
            "feeds": len(feeds), "nodes": count, "worst_span": worst_span}


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

def colour(values):
    """Blue through green to red."""
    t = np.clip(values, 0.0, 1.0)
    red = np.clip(1.5 - np.abs(4 * t - 3), 0, 1)
    green = np.clip(1.5 - np.abs(4 * t - 2), 0, 1)
    blue = np.clip(1.5 - np.abs(4 * t - 1), 0, 1)
    return (np.stack([red, green, blue], axis=-1) * 255).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(results, floorplan, scale_mv, bump_list, path):
    die = floorplan["die"]
    um_per_pixel = 0.25
    width = int(math.ceil((die[2] - die[0]) / um_per_pixel))
    height = int(math.ceil((die[3] - die[1]) / um_per_pixel))
    panels = []
    for net in ("VDD", "VSS"):
        result = results[net]
        field = np.full((height, width), np.nan)
        rails = result["layers"] == "rail"
        xy = result["xy"][rails]
        values = result["drop"][rails] * 1000.0
        columns = np.clip((xy[:, 0] / um_per_pixel).astype(int), 0, width - 1)
        rows = np.clip((xy[:, 1] / um_per_pixel).astype(int), 0, height - 1)
        field[rows, columns] = values
        # Spread the rail nodes over the rows and between the straps
        for _ in range(40):
            empty = np.isnan(field)
            if not empty.any():
                break
            shifted = [np.roll(field, 1, 0), np.roll(field, -1, 0), np.roll(field, 1, 1), np.roll(field, -1, 1)]
            stacked = np.stack(shifted)
            filled = np.nanmax(np.where(np.isnan(stacked), -np.inf, stacked), axis=0)
            filled[np.isinf(filled)] = np.nan
            field = np.where(empty, filled, field)
        pixels = colour(np.nan_to_num(field, nan=0.0) / scale_mv)
        pixels[np.isnan(field)] = (40, 40, 40)
        for macro in floorplan["macros"]:
            x0, y0, x1, y1 = (int(v / um_per_pixel) for v in macro["box"])
            nodes = ((result["layers"] == "M5") & (result["xy"][:, 0] >= macro["box"][0])
                     & (result["xy"][:, 0] <= macro["box"][2]) & (result["xy"][:, 1] >= macro["box"][1])
                     & (result["xy"][:, 1] <= macro["box"][3]))
            worst = result["drop"][nodes].max() * 1000.0 if nodes.any() else 0.0
            pixels[y0:y1, x0:x1] = colour(np.array([worst / scale_mv]))[0]
            pixels[y0:y1, [x0, x1 - 1]] = 255
            pixels[[y0, y1 - 1], x0:x1] = 255
        for bump_net, x, y in bump_list:
            if bump_net == net:
                column, row = int(x / um_per_pixel), int(y / um_per_pixel)
                pixels[max(0, row - 6):row + 7, max(0, column - 6):column + 7] = 255
        panels.append(pixels[::-1])
    gap = np.full((height, 16, 3), 255, dtype=np.uint8)
    legend = colour(np.linspace(1, 0, height))[:, None, :].repeat(12, axis=1)
    write_png(path, np.concatenate([panels[0], gap, panels[1], gap, legend], axis=1))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("out_dir")
    parser.add_argument("--def", dest="grid_def")
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR",
                                  os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    settings = read_settings(platform_dir)
    kit = read_kit(platform_dir)
    with open(args.floorplan) as handle:
        floorplan = json.load(handle)

    frequency_ghz = 1.0 / PERIOD_NS
    growth = float(settings["area_growth"][0])
    registers = floorplan["register_count"]
    cells = floorplan["cell_count"]
    register_mw = growth * registers * REGISTER_FJ_PER_CYCLE * frequency_ghz * 1e-3
    gate_mw = growth * cells * ACTIVITY * GATE_FJ_PER_TRANSITION * frequency_ghz * 1e-3
    leakage_mw = growth * cells * LEAKAGE_NW_PER_CELL * 1e-6
    macro_mw = sum(MACRO_MW[m["master"]] for m in floorplan["macros"])
    cell_mw = register_mw + gate_mw + leakage_mw
    total_mw = cell_mw + macro_mw
    cell_current = cell_mw / 1000.0 / SUPPLY_V
    macro_current = {name: mw / 1000.0 / SUPPLY_V for name, mw in MACRO_MW.items()}

    straps = straps_from_def(args.grid_def) if args.grid_def else straps_from_settings(settings, floorplan)
    results = {}
    for net in ("VDD", "VSS"):
        results[net] = solve_net(net, straps[net], settings, kit, floorplan, cell_current, macro_current)

    lines = []
    lines.append("Static drop estimate of %s at uniform activity" % "viq")
    lines.append("")
    lines.append("Grid: %s" % (args.grid_def or "pattern of the settings over the floorplan"))
    lines.append("")
    lines.append("Power at the workload, TT 0.7 V, %.0f MHz:" % (1000 * frequency_ghz))
    lines.append("  %-46s %8.2f mW" % ("registers: %d x %.2f fJ x %.2f" % (registers, REGISTER_FJ_PER_CYCLE, growth), register_mw))
    lines.append("  %-46s %8.2f mW" % ("gates: %d x %.2f x %.2f fJ x %.2f" % (cells, ACTIVITY, GATE_FJ_PER_TRANSITION, growth), gate_mw))
    lines.append("  %-46s %8.2f mW" % ("leakage: %d x %.0f nW x %.2f" % (cells, LEAKAGE_NW_PER_CELL, growth), leakage_mw))
    lines.append("  %-46s %8.2f mW" % ("macros: %d" % len(floorplan["macros"]), macro_mw))
    lines.append("  %-46s %8.2f mW" % ("total", total_mw))
    core = floorplan["core"]
    area_mm2 = (core[2] - core[0]) * (core[3] - core[1]) * 1e-6
    lines.append("  %-46s %8.2f W/mm2" % ("density over the core", total_mw / 1000.0 / area_mm2))
    lines.append("")
    lines.append("%-5s %7s %6s %10s %8s %10s %8s %8s" % ("net", "nodes", "feeds", "drop mV", "drop %",
                                                      "x1.25 %", "limit %", "verdict"))
    failed = False
    for net in ("VDD", "VSS"):
        result = results[net]
        worst_mv = (result["drop"].max() + result["rail_local"]) * 1000.0
        percent = 100.0 * worst_mv / 1000.0 / SUPPLY_V
        virus = percent * VIRUS_SCALE
        verdict = "pass" if percent <= LIMIT_PCT and virus <= VIRUS_LIMIT_PCT else "FAIL"
        failed |= verdict != "pass"
        lines.append("%-5s %7d %6d %10.2f %8.2f %10.2f %8.1f %8s" % (net, result["nodes"], result["feeds"],
                                                                  worst_mv, percent, virus, LIMIT_PCT, verdict))
        result["worst_mv"] = worst_mv
    lines.append("")
    lines.append("Rail drop between strap vias, included above: %.3f mV (span %.2f um)"
                 % (results["VDD"]["rail_local"] * 1000.0, results["VDD"]["worst_span"]))

    os.makedirs(args.out_dir, exist_ok=True)
    scale_mv = LIMIT_PCT / 100.0 * SUPPLY_V * 1000.0
    drop_map(results, floorplan, scale_mv, bumps(settings, floorplan), os.path.join(args.out_dir, "ir_estimate.png"))
    lines.append("Map: ir_estimate.png, VDD left and VSS right, colour scale 0 to %.1f mV, bumps in white" % scale_mv)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out_dir, "ir_estimate.rpt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
