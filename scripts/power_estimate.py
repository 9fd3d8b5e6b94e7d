#!/usr/bin/env python3
# ==========================================================================
# power_estimate.py : expected saving of the fine clock gates
# ==========================================================================
"""Usage: power_estimate.py GROUPS_JSON ENABLE_LOG ACTIVITY SEQ_LIB [--span window|run] [--slew-ps PS]

GROUPS_JSON is written by power_groups.py, ENABLE_LOG is the output of
tests/power/enable_count.sh, ACTIVITY the activity file of the power run
(for the clock rate) and SEQ_LIB the Liberty file that holds the gate
cell. Prints the open fractions and the expected power in mW.
"""

import argparse
import bisect
import collections
import gzip
import json
import re

GATE_CELL = "ICGx2_ASAP7_75t_L"
VDD = 0.7
MW = 1e3

# Planned gates: registers of one enable split over this many gates
GATES_PER_ENABLE = {"scalar slots": 2, "bank entries": 1, "commit queue": 1}
CAPTURE_FLOPS = 72


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

def liberty_cell(path, name):
    """Groups of one cell as nested (kind, argument, items) tuples."""
    with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
        text = handle.read()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text).end()
    tokens = re.finditer(r'\{|\}|;|"(?:[^"\\]|\\.|\\\n)*"|[^\s{};"]+(?:\s*\([^)]*\))?|:', text[start:])
    stack = [("cell", name, [])]
    words = []
    for token in tokens:
        item = token.group(0)
        if item == "{":
            found = re.match(r"(\w+)\s*\((.*)\)", " ".join(words), re.S)
            group = (found.group(1), found.group(2).strip().strip('"'), [])
            stack[-1][2].append(group)
            stack.append(group)
            words = []
        elif item == "}":
            if len(stack) == 1:
                break
            stack.pop()
        elif item == ";":
            line = " ".join(words)
            if ":" in line:
                key, value = line.split(":", 1)
                stack[-1][2].append((key.strip(), value.strip().strip('"'), None))
            else:
                found = re.match(r"(\w+)\s*\((.*)\)", line, re.S)
                if found:
                    stack[-1][2].append((found.group(1), found.group(2), None))
            words = []
        else:
            words.append(item)
    return stack[0]


def children(group, kind):
    return [item for item in group[2] if item[0] == kind and item[2] is not None]


def attribute(group, key):
    for item in group[2]:
        if item[0] == key and item[2] is None:
            return item[1]
    return None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text.replace("\\", " "))]


def lookup(table, slew, load):
    """Energy from a scalar, 1-D or 2-D Liberty table, linear between points."""
    values = numbers(attribute(table, "values"))
    first = attribute(table, "index_1")
    if first is None:
        return values[0]
    index_1 = numbers(first)
    second = attribute(table, "index_2")
    index_2 = numbers(second) if second else [0.0]
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]

    def between(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        high = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        low = high - 1
        return low, high, (value - axis[low]) / (axis[high] - axis[low])

    low_1, high_1, part_1 = between(index_1, slew)
    low_2, high_2, part_2 = between(index_2, load)

    def row_value(row):
        return rows[row][low_2] + (rows[row][high_2] - rows[row][low_2]) * part_2

    return row_value(low_1) + (row_value(high_1) - row_value(low_1)) * part_1


def gate_energy(path, slew_ps, load_ff):
    """Internal energy of the gate cell per clock cycle (fJ), open and closed,
    by supply pin, and its clock pin capacitance (fF)."""
    cell = liberty_cell(path, GATE_CELL)
    pins = {group[1]: group for group in children(cell, "pin")}
    energy = collections.Counter()
    for pin_name in ("CLK", "GCLK"):
        for power in children(pins[pin_name], "internal_power"):
            when = attribute(power, "when") or ""
            state = "closed" if "!ENA * !SE" in when and "+" not in when else "open"
            # The output does not move while the gate is closed
            if pin_name == "GCLK" and state == "closed":
                continue
            supply = attribute(power, "related_pg_pin") or "VDD"
            for edge in ("rise_power", "fall_power"):
                for table in children(power, edge):
                    energy[(state, supply)] += lookup(table, slew_ps, load_ff)
                    energy[(state, supply, pin_name)] += lookup(table, slew_ps, load_ff)
    capacitance = float(attribute(pins["CLK"], "capacitance"))
    return energy, capacitance


# --------------------------------------------------------------------------
# Enable counts
# --------------------------------------------------------------------------

def read_counts(path, span):
    counts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 6 and fields[0] == "ENABLE" and fields[1] == span:
                _, _, scope, name, index, value = fields
                unit = scope.split(".")[-2]
                counts[(unit, name, index)] = int(value)
    return counts


def fractions(counts, unit, name):
    cycles = counts[(unit, "cycles", "-")]
    found = sorted((int(index), value / cycles) for (owner, kind, index), value in counts.items()
                   if owner == unit and kind == name and index != "-")
    return [value for _, value in found]


def mean(values):
    return sum(values) / len(values)


# --------------------------------------------------------------------------
# Estimate
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("groups")
    parser.add_argument("enable_log")
    parser.add_argument("activity")
    parser.add_argument("seq_lib")
    parser.add_argument("--span", default="window", choices=["window", "run"])
    parser.add_argument("--slew-ps", type=float, default=20.0)
    parser.add_argument("--target-mw", type=float, default=40.0)
    args = parser.parse_args()

    with open(args.groups) as handle:
        groups = json.load(handle)
    counts = read_counts(args.enable_log, args.span)
    with open(args.activity) as handle:
        clock_rate = next(float(line.split("{")[1].split()[0]) for line in handle
                          if line.startswith('set "::so::activity(clk)"')) / 2

    # ----------------------------------------------------------------------
    # Open fractions
    # ----------------------------------------------------------------------

    banks = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
    scalar_open = fractions(counts, "u_scalar_table", "open")
    scalar_now = fractions(counts, "u_scalar_table", "open_now")
    waiting = fractions(counts, "u_scalar_table", "waiting")
    bank_open = [value for bank in banks for value in fractions(counts, bank, "open")]
    bank_gate = {bank: counts[(bank, "gate_enable", "-")] / counts[(bank, "cycles", "-")] for bank in banks}
    queue_open = fractions(counts, "u_commit_queue", "open")
    cycles = counts[("u_scalar_table", "cycles", "-")]

    print(f"Scalar slots ({args.span}, {cycles} cycles)")
    print(f"  {'Slot':>4}{'Alloc':>8}{'Capture':>9}{'Resolve':>9}{'Open':>8}{'Waiting':>9}")
    columns = [fractions(counts, "u_scalar_table", name) for name in ("alloc", "capture", "resolve")]
    for slot, values in enumerate(zip(*columns, scalar_open, waiting)):
        print(f"  {slot:4d}" + "".join(f"{value:{width}.4f}" for value, width in zip(values, (8, 9, 9, 8, 9))))
    print()

    print("Bank entries, open fraction")
    print(f"  {'Entry':>5}" + "".join(f"{bank:>9}" for bank in banks))
    columns = [fractions(counts, bank, "open") for bank in banks]
    for entry, values in enumerate(zip(*columns)):
        print(f"  {entry:5d}" + "".join(f"{value:9.4f}" for value in values))
    print()

    print("Commit queue groups of eight entries")
    print(f"  {'Group':>5}{'Alloc':>8}{'Complete':>10}{'Open':>8}")
    columns = [fractions(counts, "u_commit_queue", name) for name in ("alloc", "completion")]
    for index, values in enumerate(zip(*columns, queue_open)):
        print(f"  {index:5d}" + "".join(f"{value:{width}.4f}" for value, width in zip(values, (8, 10, 8))))
    print()

    print(f"Open fractions ({args.span}, {cycles} cycles)")
    print(f"  scalar slots   mean {mean(scalar_open):.4f}  min {min(scalar_open):.4f}  max {max(scalar_open):.4f}"
          f"  (capture unregistered {mean(scalar_now):.4f}, waiting {mean(waiting):.4f})")
    for name in ("alloc", "capture", "resolve"):
        print(f"    {name:<12} mean {mean(fractions(counts, 'u_scalar_table', name)):.4f}")
    print(f"  bank entries   mean {mean(bank_open):.4f}  min {min(bank_open):.4f}  max {max(bank_open):.4f}")
    for bank in banks:
        print(f"    {bank}  open {mean(fractions(counts, bank, 'open')):.4f}"
              f"  fill&alloc {mean(fractions(counts, bank, 'fill_alloc')):.4f}"
              f"  fill {mean(fractions(counts, bank, 'fill')):.4f}"
              f"  resolve {mean(fractions(counts, bank, 'resolve')):.4f}  gate_enable {bank_gate[bank]:.4f}")
    print(f"  commit queue   mean {mean(queue_open):.4f}  min {min(queue_open):.4f}  max {max(queue_open):.4f}")
    for name in ("alloc", "completion"):
        print(f"    {name:<12} mean {mean(fractions(counts, 'u_commit_queue', name)):.4f}")
    for name, index in (("wen_even", "-"), ("wen_odd", "-"), ("pair_ready", "0"), ("pair_ready", "1"),
                        ("branch_open", "-")):
        print(f"    {name} {index:<3} {counts[('u_commit_queue', name, index)] / cycles:.4f}")
    print()

    # ----------------------------------------------------------------------
    # Gate cell
    # ----------------------------------------------------------------------

    registers_per_gate = {name: groups["gated"][name]["registers"] /
                          (groups["gated"][name]["enables"] * GATES_PER_ENABLE[name]) for name in GATES_PER_ENABLE}
    print(f"Gate cell {GATE_CELL}, clock {clock_rate / 1e6:.2f} MHz, slew {args.slew_ps:.0f} ps")
    gate_cost = {}
    for name, item in groups["gated"].items():
        load_ff = item["leaf_cap_f"] * 1e15 / (item["enables"] * GATES_PER_ENABLE[name])
        energy, capacitance = gate_energy(args.seq_lib, args.slew_ps, load_ff)
        gate_cost[name] = (energy, capacitance, load_ff)
    energy, capacitance, _ = gate_cost["bank entries"]
    for state in ("open", "closed"):
        print(f"  {state:<7} VDD {energy[(state, 'VDD')]:.3f} fJ  VSS {energy[(state, 'VSS')]:.3f} fJ a cycle")
    print(f"  CLK pin {capacitance:.3f} fF, {capacitance * 1e-15 * VDD ** 2 * clock_rate * 1e6:.3f} uW "
          f"on the net above")

    # The existing bank gates, open as often as their enable, as a check
    bank_duty = mean(list(bank_gate.values()))
    liberty_w = clock_rate * 1e-15 * (bank_duty * (energy[("open", "VDD")] + energy[("open", "VSS")])
                                      + (1 - bank_duty) * (energy[("closed", "VDD")] + energy[("closed", "VSS")]))
    tool_w = mean([item["internal_w"] for item in groups["bank_gates"].values()])
    tool_pin_w = mean([item["clock_pin_w"] for item in groups["bank_gates"].values()])
    print(f"  bank gates open {bank_duty:.4f}: {liberty_w * 1e6:.3f} uW internal from Liberty, "
          f"{tool_w * 1e6:.3f} uW in the power run")
    pin_vdd = energy[("open", "VDD", "CLK")] * 1e-15 * clock_rate
    pin_vss = energy[("open", "VSS", "CLK")] * 1e-15 * clock_rate
    print(f"  their CLK pin alone: {tool_pin_w * 1e6:.3f} uW in the power run, Liberty per edge "
          f"{(pin_vdd + pin_vss) * 1e6:.3f} uW (VDD {pin_vdd * 1e6:.3f} uW, VSS {pin_vss * 1e6:.3f} uW)")
    print()

    # ----------------------------------------------------------------------
    # Saving per group
    # ----------------------------------------------------------------------

    open_fraction = {"scalar slots": mean(scalar_open), "bank entries": mean(bank_open),
                     "commit queue": mean(queue_open)}
    # The bank registers already stop with the bank gate
    clocked = {"scalar slots": 1.0, "bank entries": mean(list(bank_gate.values())), "commit queue": 1.0}

    rows = []
    for name, item in groups["gated"].items():
        fraction = open_fraction[name]
        stopped = 1.0 - fraction / clocked[name]
        gates = item["enables"] * GATES_PER_ENABLE[name]
        energy, capacitance, _ = gate_cost[name]
        # Liberty lists the energy by supply pin, and the power run adds the
        # two, so both are counted here. Every gate is taken as clocked at every edge.
        per_cycle = (fraction * (energy[("open", "VDD")] + energy[("open", "VSS")])
                     + (1 - fraction) * (energy[("closed", "VDD")] + energy[("closed", "VSS")]))
        gate_w = gates * (per_cycle + capacitance * VDD ** 2) * 1e-15 * clock_rate
        row = {
            "group": name,
            "registers": item["registers"],
            "gates": gates,
            "per_gate": registers_per_gate[name],
            "open": fraction,
            "clock_pins": item["clock_pin_w"] * stopped,
            "leaf_nets": item["leaf_net_w"] * stopped,
            "hold": 0.0,
            "hold_if_removed": item["hold_w"] + item["select_w"],
            "gates_w": gate_w,
            "capture_w": 0.0,
        }
        if name == "scalar slots":
            # Clock pin and leaf net of a slot register at every edge, and
            # at most two output toggles a capture on each bit
            per_flop = (item["clock_pin_w"] + item["leaf_net_w"]) / item["registers"]
            capture = mean(fractions(counts, "u_scalar_table", "capture"))
            toggles = 2 * capture * clock_rate
            row["capture_w"] = CAPTURE_FLOPS * (per_flop + toggles * item["energy_per_toggle_j"])
        row["saving"] = row["clock_pins"] + row["leaf_nets"] + row["hold"] - row["gates_w"] - row["capture_w"]
        rows.append(row)

    print("Saving per group (mW)")
    print(f"  {'Group':<14}{'Regs':>6}{'Gates':>6}{'Open':>8}{'Clock pins':>11}{'Leaf nets':>10}"
          f"{'Gates':>8}{'Capture':>9}{'Saving':>8}{'Hold, if removed':>18}")
    for row in rows:
        print(f"  {row['group']:<14}{row['registers']:6d}{row['gates']:6d}{row['open']:8.4f}"
              f"{row['clock_pins'] * MW:11.3f}{row['leaf_nets'] * MW:10.3f}{row['gates_w'] * MW:8.3f}"
              f"{row['capture_w'] * MW:9.3f}{row['saving'] * MW:8.3f}{row['hold_if_removed'] * MW:18.3f}")
    saving = sum(row["saving"] for row in rows)
    baseline = groups["table_w"] + groups["macro_fixed_w"]
    expected = baseline - saving
    print(f"  {'Total':<14}{'':>6}{'':>6}{'':>8}{'':>11}{'':>10}{'':>8}{'':>9}{saving * MW:8.3f}")
    print()
    print(f"Baseline {baseline * MW:.3f} mW, expected {expected * MW:.3f} mW, target {args.target_mw:.3f} mW, "
          f"gap {expected * MW - args.target_mw:+.3f} mW")
    removed = sum(row["hold_if_removed"] for row in rows)
    leaf = sum(row["leaf_nets"] for row in rows)
    print(f"With every hold cell and select buffer removed as well: {(expected - removed) * MW:.3f} mW")
    print(f"With no saving on the leaf nets: {(expected + leaf) * MW:.3f} mW")


if __name__ == "__main__":
    main()
