#!/usr/bin/env python3
# ==========================================================================
# ir_maps.py : static drop maps of both rails
# ==========================================================================
"""Draw the static drop of VDD and VSS from sign-off's voltage files.

Usage: ir_maps.py IR_DIR OUT_DIR [--label NAME] [--supply V] [--limit PCT]

IR_DIR holds NET.voltage.csv for each rail, one row per cell supply pin.
Writes OUT_DIR/ir_NET[_NAME].png, a table of the drop over 2 um bins
(ir_NET[_NAME].csv) and ir_summary[_NAME].txt, and exits 1
where a file is missing or a row cannot be read.
"""

import argparse
import csv
import math
import os
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

# Rail and the voltage it is measured from
RAILS = (("VDD", "power"), ("VSS", "ground"))

# Bin of the drop tables (um)
TABLE_BIN_UM = 2.0


class VoltageError(Exception):
    pass


def read_rail(path, reference):
    if not os.path.isfile(path):
        raise VoltageError(f"{path} is missing")
    xs, ys, drops, worst = [], [], [], None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise VoltageError(f"{path}: header {reader.fieldnames} lacks {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise VoltageError(f"{path}:{line}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise VoltageError(f"{path}:{line}: value out of range in {row}")
            drop = abs(volts - reference)
            xs.append(x)
            ys.append(y)
            drops.append(drop)
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if not drops:
        raise VoltageError(f"{path} has no rows")
    return xs, ys, drops, worst


def draw(rail, xs, ys, drops, worst, supply, limit, label, path):
    drops_mv = [1e3 * drop for drop in drops]
    share = 100 * worst[0] / supply
    figure, axes = plt.subplots(figsize=(5.0, 6.6), dpi=120)
    scale = axes.scatter(xs, ys, c=drops_mv, s=1.5, marker="s", cmap="inferno", linewidths=0)
    axes.plot([worst[2]], [worst[3]], marker="x", color="cyan", markersize=9)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    title = f"{rail} static drop{' (' + label + ')' if label else ''}"
    axes.set_title(f"{title}\nworst {1e3 * worst[0]:.2f} mV, {share:.2f}% of {supply:g} V (limit {limit:g}%)",
                   fontsize=9)
    colour_bar = figure.colorbar(scale, ax=axes, shrink=0.8)
    colour_bar.set_label("drop (mV)")
    figure.tight_layout()
    figure.savefig(path)
    plt.close(figure)
    return share


def write_table(path, rail, xs, ys, drops, label):
    """Worst and mean drop over bins of TABLE_BIN_UM, one row a bin."""
    bins = {}
    for x, y, drop in zip(xs, ys, drops):
        key = (int(x // TABLE_BIN_UM), int(y // TABLE_BIN_UM))
        count, total, worst = bins.get(key, (0, 0.0, 0.0))
        bins[key] = (count + 1, total + drop, max(worst, drop))
    with open(path, "w", newline="") as stream:
        stream.write(f"# {rail} static drop{' (' + label + ')' if label else ''} over {TABLE_BIN_UM:g} um bins,"
                     f" written by scripts/ir_maps.py from sign-off's voltage file\n")
        writer = csv.writer(stream)
        writer.writerow(("x_um", "y_um", "pins", "worst_mv", "mean_mv"))
        for (column, row), (count, total, worst) in sorted(bins.items()):
            writer.writerow((f"{(column + 0.5) * TABLE_BIN_UM:.1f}", f"{(row + 0.5) * TABLE_BIN_UM:.1f}", count,
                             f"{1e3 * worst:.3f}", f"{1e3 * total / count:.3f}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ir_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--label", default="", help="tag of the maps, such as before or after")
    parser.add_argument("--supply", type=float, default=0.7, help="supply at the power corner (V)")
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit (%% of the supply)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)
    suffix = f"_{arguments.label}" if arguments.label else ""

    lines = [f"{'rail':<6} {'pins':>8} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  worst pin"]
    over = []
    try:
        for rail, kind in RAILS:
            reference = arguments.supply if kind == "power" else 0.0
            xs, ys, drops, worst = read_rail(os.path.join(arguments.ir_dir, f"{rail}.voltage.csv"), reference)
            picture = os.path.join(arguments.out_dir, f"ir_{rail}{suffix}.png")
            share = draw(rail, xs, ys, drops, worst, arguments.supply, arguments.limit, arguments.label, picture)
            write_table(os.path.join(arguments.out_dir, f"ir_{rail}{suffix}.csv"), rail, xs, ys, drops,
                        arguments.label)
            mean = 1e3 * sum(drops) / len(drops)
            lines.append(f"{rail:<6} {len(drops):>8} {1e3 * worst[0]:>9.2f} {share:>8.2f} {mean:>8.2f}"
                         f"  {worst[1]} ({worst[2]:g}, {worst[3]:g})")
            if share > arguments.limit:
                over.append(rail)
    except (VoltageError, OSError) as error:
        print(f"IR MAPS FAIL: {error}")
        return 1

    summary = "\n".join(lines)
    with open(os.path.join(arguments.out_dir, f"ir_summary{suffix}.txt"), "w") as stream:
        stream.write(summary + "\n")
    print(summary)

    # The drop itself is judged by sign-off; over the limit is only noted
    if over:
        print(f"note: {' and '.join(over)} over {arguments.limit:g}%")
    print(f"IR MAPS DONE: {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
