#!/usr/bin/env python3
# ==========================================================================
# ir_layers.py : drop split by layer and power density map
# ==========================================================================
"""Usage: ir_layers.py FLOORPLAN_JSON GRID_DEF CELLS_DEF POWER_TSV OUT_DIR [--label NAME]

Solves both rails of the built grid with each cell's current from the
sign-off power run drawn at its own place, and splits the drop at the worst
points by layer against the budget of the specification. Also draws the
power density of the workload. Exits 1 where a file is missing or a row
cannot be read.
"""

import argparse
import csv
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_estimate  # noqa: E402

import matplotlib  # noqa: E402

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

# Budget per layer group in mV, on each rail, as split again after the
# first grid's solve
BUDGET_MV = (("rails", 3.0), ("M5/M6", 1.5), ("M7", 1.0), ("M8/M9", 11.3))
MACRO_MW = ir_estimate.MACRO_MW
DENSITY_BIN_UM = 4.0


def fail(message):
    print(f"IR LAYERS FAIL: {message}")
    sys.exit(1)


def read_cells(path):
    """Origin and master of every placed component."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = 1000.0
    cells = {}
    inside = False
    component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("-"):
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        fail(f"{path} has no placed components")
    return cells


def read_power(path):
    """Total power of each instance in W, as the sign-off power run lists it."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    power = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header:
            fail(f"{path} is empty")
        columns = [name.strip().lower() for name in header]
        try:
            name_column = next(i for i, n in enumerate(columns) if n in ("instance", "inst", "name"))
            total_column = next(i for i, n in enumerate(columns) if n.startswith("total"))
        except StopIteration:
            fail(f"{path}: header {header} has no instance or total column")
        scale = 1e-3 if "mw" in columns[total_column] else (1e-6 if "uw" in columns[total_column] else 1.0)
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                value = float(row[total_column]) * scale
            except (IndexError, ValueError):
                fail(f"{path}:{number}: cannot read {row}")
            if not np.isfinite(value) or value < 0:
                fail(f"{path}:{number}: power out of range in {row}")
            power[row[name_column].replace("\\", "")] = value
    if not power:
        fail(f"{path} has no rows")
    return power


def split_at(result, point):
    """Drop at the nearest M5, M7 and M8 node to a point, in mV."""
    xy, layers, drop = result["xy"], result["layers"], result["drop"]
    levels = {}
    for layer in ("M5", "M7", "M8"):
        chosen = layers == layer
        distance = np.hypot(xy[chosen, 0] - point[0], xy[chosen, 1] - point[1])
        levels[layer] = 1e3 * drop[chosen][np.argmin(distance)]
    return levels


def hot_spots(result, count=3, apart_um=30.0):
    rails = result["layers"] == "rail"
    order = np.argsort(-result["drop"] * rails)
    spots = []
    for node in order:
        if not rails[node]:
            break
        x, y = result["xy"][node]
        if all(np.hypot(x - sx, y - sy) >= apart_um for sx, sy, _ in spots):
            spots.append((x, y, 1e3 * result["drop"][node]))
        if len(spots) == count:
            break
    return spots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("grid_def")
    parser.add_argument("cells_def")
    parser.add_argument("power")
    parser.add_argument("out_dir")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    platform_dir = os.environ.get("PLATFORM_DIR",
                                  os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    settings = ir_estimate.read_settings(platform_dir)
    kit = ir_estimate.read_kit(platform_dir)
    with open(args.floorplan) as handle:
        floorplan = __import__("json").load(handle)
    cells = read_cells(args.cells_def)
    power = read_power(args.power)

    xs, ys, watts = [], [], []
    macro_watts = 0.0
    missing = 0
    for name, watt in power.items():
        if name not in cells:
            missing += 1
            continue
        master, x, y = cells[name]
        if master in MACRO_MW:
            macro_watts += watt
            continue
        xs.append(x)
        ys.append(y + 0.135)
        watts.append(watt)
    if missing > 0.01 * len(power):
        fail(f"{missing} of {len(power)} powered instances are not in {args.cells_def}")
    xs, ys, watts = np.array(xs), np.array(ys), np.array(watts)
    amps = watts / ir_estimate.SUPPLY_V
    macro_current = {name: mw / 1000.0 / ir_estimate.SUPPLY_V for name, mw in MACRO_MW.items()}

    straps = ir_estimate.straps_from_def(args.grid_def)
    lines = [f"Drop by layer{' (' + args.label + ')' if args.label else ''}",
             f"grid {args.grid_def}, cells {args.cells_def}, power {args.power}",
             f"cell power {1e3 * watts.sum():.2f} mW; macros at the specification's"
             f" {sum(MACRO_MW[m['master']] for m in floorplan['macros']):.1f} mW, drawn at their M5 straps"
             f" (the run's own macro pin power, {1e3 * macro_watts:.2f} mW, is left out)", ""]
    results = {}
    for net in ("VDD", "VSS"):
        result = ir_estimate.solve_net(net, straps[net], settings, kit, floorplan, amps.sum(),
                                       macro_current, cell_points=(xs, ys, amps))
        results[net] = result
        lines.append(f"{net}: worst node {1e3 * result['drop'].max():.2f} mV, "
                     f"rail between vias up to {1e3 * result['rail_local']:.2f} mV (uniform share)")
        lines.append(f"  {'place (um)':>16} {'total':>7} " + " ".join(f"{name:>10}" for name, _ in BUDGET_MV))
        for x, y, total in hot_spots(result):
            levels = split_at(result, (x, y))
            shares = [total - levels["M5"], levels["M5"] - levels["M7"],
                      levels["M7"] - levels["M8"], levels["M8"]]
            lines.append(f"  {x:7.1f} {y:7.1f}  {total:7.2f} " + " ".join(f"{share:10.2f}" for share in shares))
        lines.append("  budget           16.80 " + " ".join(f"{budget:10.2f}" for _, budget in BUDGET_MV))
        lines.append("")
    lines.append("Columns: rails and via stacks up to M5, M5/M6 mesh, M7 straps, M8/M9 straps (mV)")

    os.makedirs(args.out_dir, exist_ok=True)
    suffix = f"_{args.label}" if args.label else ""
    die = floorplan["die"]
    bins_x = np.arange(die[0], die[2] + DENSITY_BIN_UM, DENSITY_BIN_UM)
    bins_y = np.arange(die[1], die[3] + DENSITY_BIN_UM, DENSITY_BIN_UM)
    grid, _, _ = np.histogram2d(xs, ys, bins=(bins_x, bins_y), weights=watts)
    density = grid.T / (DENSITY_BIN_UM ** 2 * 1e-6)
    figure, axes = plt.subplots(figsize=(5.0, 6.6), dpi=120)
    image = axes.imshow(density, origin="lower", extent=(die[0], die[2], die[1], die[3]), cmap="viridis")
    for macro in floorplan["macros"]:
        x0, y0, x1, y1 = macro["box"]
        axes.add_patch(plt.Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="white", linewidth=0.8))
    for net, x, y in ir_estimate.bumps(settings, floorplan):
        axes.plot([x], [y], marker="o", markersize=7, markerfacecolor="none",
                  markeredgecolor="red" if net == "VDD" else "cyan")
    axes.set_title(f"Cell power density{' (' + args.label + ')' if args.label else ''}, {DENSITY_BIN_UM:g} um bins\n"
                   f"macros outlined, bumps VDD red and VSS cyan", fontsize=9)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    bar = figure.colorbar(image, ax=axes, shrink=0.8)
    bar.set_label("W/mm2")
    figure.tight_layout()
    figure.savefig(os.path.join(args.out_dir, f"power_density{suffix}.png"))
    plt.close(figure)

    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out_dir, f"ir_layers{suffix}.rpt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
