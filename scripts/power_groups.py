#!/usr/bin/env python3
# ==========================================================================
# power_groups.py : sign-off power split by unit and group
# ==========================================================================
"""Usage: power_groups.py INSTANCES_TSV PINS_TSV FLOPS_TSV SPEF ACTIVITY LIMITS LIB... [--json OUT]

INSTANCES_TSV is the sign-off power table, PINS_TSV the pin table of the
same layout (power_nets.tcl), FLOPS_TSV the clock-pin share of each
register (power_clock_pins.tcl), SPEF and ACTIVITY the parasitics and
activity of the power run, LIMITS the sign-off limits that hold
macro_mw, and LIB the Liberty files whose pin capacitances load the leaf
clock nets. Prints the tables in mW and writes the figures of the gated
register groups to OUT.
"""

import argparse
import collections
import gzip
import json
import re
import sys

UNITS = ["u_dispatch", "u_scalar_table", "u_cancel", "u_bank0", "u_bank1", "u_bank2",
         "u_bank3", "u_commit_queue", "top level", "clock tree", "macros"]

# Registers of the planned fine gates, with the key of the gate that
# each bit falls under
GATED = {
    "scalar slots": (re.compile(r"^u_scalar_table\.(value_q|tag_q|is_tag_q|mask_q)\[(\d+)\]"),
                     lambda match: ("u_scalar_table", int(match.group(2)))),
    "bank entries": (re.compile(r"^(u_bank\d)\.(src_tag_q|slot_q|cq_idx_q|mask_q)\[(\d+)\]"),
                     lambda match: (match.group(1), int(match.group(3)))),
    "commit queue": (re.compile(r"^u_commit_queue\.(done_q|exc_q|kind_q)\[(\d+)\]"),
                     lambda match: ("u_commit_queue", int(match.group(2)) // 8)),
}
# Hold cells are keyed by the register index, which for the commit queue
# is the entry and not its group of eight
ENTRY = {
    "scalar slots": lambda match: ("u_scalar_table", int(match.group(2))),
    "bank entries": lambda match: (match.group(1), int(match.group(3))),
    "commit queue": lambda match: ("u_commit_queue", int(match.group(2))),
}

MW = 1e3


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def is_macro(cell):
    return cell.startswith("fakeregfile")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_instances(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            table[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return table


class Netlist:
    def __init__(self, path):
        self.cell = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_type = {}
        with open(path) as handle:
            next(handle)
            for line in handle:
                inst, cell, pin, direction, net, net_type = line.rstrip("\n").split("\t")
                inst = inst.replace("\\", "")
                net = net.replace("\\", "")
                self.net_type[net] = net_type
                self.pins[inst][pin] = net
                # A port drives the net when it is an input of the block
                drives = direction == "OUTPUT" if inst else direction == "INPUT"
                if inst:
                    self.cell[inst] = cell
                if drives:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def outputs(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.driver.get(net) == (inst, pin)]

    def inputs(self, inst):
        return [net for pin, net in self.pins[inst].items() if self.driver.get(net) != (inst, pin)]


def read_clock_pins(path):
    table = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, cell, internal, clock_pin = line.rstrip("\n").split("\t")
            table[name] = (float(internal), float(clock_pin))
    return table


def read_wire_caps(path, wanted):
    """Wire capacitance in F of the wanted nets, from the D_NET lines."""
    names = {}
    caps = {}
    scale = 1e-12
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                name = names.get(key, key)
                if name in wanted:
                    caps[name] = float(cap) * scale
            elif line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
    return caps


def read_pin_caps(paths):
    """Input pin capacitance in F by (cell, pin), from Liberty files."""
    caps = {}
    for path in paths:
        unit = 1e-15
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                found = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)", text)
                if found:
                    unit = float(found.group(1)) * {"ff": 1e-15, "pf": 1e-12}[found.group(2).lower()]
                    continue
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", text)
                if found and cell and pin and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(found.group(1)) * unit
    return caps


def read_activity(path):
    """Toggle rate (1/s) of every annotated pin."""
    rates = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if found:
                rates[found.group(1).replace("\\", "")] = float(found.group(2))
    return rates


def read_macro_mw(path):
    fixed = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([\d.]+)", line)
            if found:
                fixed[found.group(1)] = float(found.group(2))
    return fixed


# --------------------------------------------------------------------------
# Clock tree, units and hold logic
# --------------------------------------------------------------------------

def clock_cells(netlist):
    """Cells with an output on a clock net."""
    found = set()
    for net, (inst, _) in netlist.driver.items():
        if inst and netlist.net_type.get(net) == "CLOCK":
            found.add(inst)
    return found


def unit_of_name(name):
    head = name.split(".", 1)[0]
    return head if head in UNITS and "." in name else "top level"


def logic_units(netlist, clock):
    """Share of each unit in every logic cell, by the registers around it."""
    def endpoint(inst):
        cell = netlist.cell.get(inst, "PORT")
        if not inst:
            return None
        if is_register(cell) or is_macro(cell) or cell.startswith("ICG"):
            return unit_of_name(inst)
        return False

    def reach(direction):
        memo = {}
        for start in netlist.cell:
            if start in memo or start in clock or endpoint(start) is not False:
                continue
            stack = [(start, False)]
            while stack:
                inst, done = stack.pop()
                if inst in memo:
                    continue
                if direction == "out":
                    nexts = [load for net in netlist.outputs(inst) for load, _ in netlist.loads[net]]
                else:
                    nexts = [netlist.driver[net][0] for net in netlist.inputs(inst) if net in netlist.driver]
                if not done:
                    stack.append((inst, True))
                    for other in nexts:
                        if other not in memo and endpoint(other) is False and other not in clock:
                            stack.append((other, False))
                    continue
                units = set()
                for other in nexts:
                    kind = endpoint(other)
                    if kind is None:
                        units.add("top level" if direction == "in" else None)
                    elif kind is not False:
                        units.add(kind)
                    elif other not in clock:
                        units |= memo.get(other, set())
                memo[inst] = units
        return memo

    fanout = reach("out")
    fanin = reach("in")
    # A cell goes to the units whose registers both feed it and are fed by
    # it, and failing that to the units that it feeds, split evenly.
    shares = {}
    for inst in fanout:
        sinks = fanout[inst] - {None}
        sources = fanin.get(inst, set()) - {None}
        units = sinks & sources or sinks or sources or {"top level"}
        shares[inst] = {unit: 1.0 / len(units) for unit in units}
    return shares


def hold_logic(netlist, clock, members):
    """Cells that only keep a gated register's value, found from connectivity.

    A hold cell lies on a path from the register's own output to its own D
    pin and feeds nothing else. A select buffer is a buffer or inverter
    whose loads are all hold cells or select buffers of one register index.
    """
    hold = {}
    for flop, entry in members.items():
        pins = netlist.pins[flop]
        if "D" not in pins or ("QN" not in pins and "Q" not in pins):
            continue
        own = {pins.get("QN", pins.get("Q"))}
        frontier = list(own)
        for _ in range(3):
            following = []
            for net in frontier:
                for load, _ in netlist.loads[net]:
                    if is_buffer(netlist.cell.get(load, "")):
                        following += netlist.outputs(load)
            own.update(following)
            frontier = following

        # Cells whose every load ends at this D pin, within a few levels
        cone = set()
        frontier = [pins["D"]]
        for _ in range(8):
            following = []
            for net in frontier:
                inst = netlist.driver.get(net, ("", ""))[0]
                cell = netlist.cell.get(inst, "")
                if not inst or inst in cone or inst in clock or is_register(cell) or is_macro(cell):
                    continue
                cone.add(inst)
                following += netlist.inputs(inst)
            frontier = following
        exclusive = set()
        changed = True
        while changed:
            changed = False
            for inst in cone - exclusive:
                loads = [(load, pin) for out in netlist.outputs(inst) for load, pin in netlist.loads[out]]
                if all((load, pin) == (flop, "D") or load in exclusive for load, pin in loads):
                    exclusive.add(inst)
                    changed = True

        # Those of them that carry the old value
        changed = True
        carries = set()
        while changed:
            changed = False
            for inst in exclusive:
                if inst in carries:
                    continue
                sources = set(netlist.inputs(inst))
                if sources & own or any(set(netlist.outputs(other)) & sources for other in carries):
                    carries.add(inst)
                    changed = True
        for inst in carries:
            hold[inst] = entry

    select = {}
    changed = True
    while changed:
        changed = False
        for inst, cell in netlist.cell.items():
            if inst in hold or inst in select or inst in clock or not is_buffer(cell):
                continue
            loads = [load for out in netlist.outputs(inst) for load, _ in netlist.loads[out]]
            entries = {hold.get(load, select.get(load)) for load in loads}
            if loads and None not in entries and len(entries) == 1:
                select[inst] = entries.pop()
                changed = True
    return hold, select


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def table(title, rows, total=None):
    width = max(len(row[0]) for row in rows + [("Total", 0)]) + 2
    print(title)
    for name, value, *rest in rows:
        print(f"  {name:<{width}}{value * MW:9.3f}" + "".join(f"  {item}" for item in rest))
    if total is not None:
        print(f"  {'Total':<{width}}{total * MW:9.3f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("instances")
    parser.add_argument("pins")
    parser.add_argument("flops")
    parser.add_argument("spef")
    parser.add_argument("activity")
    parser.add_argument("limits")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--json")
    args = parser.parse_args()

    power = read_instances(args.instances)
    netlist = Netlist(args.pins)
    clock_pin = read_clock_pins(args.flops)
    pin_caps = read_pin_caps(args.liberty)
    macro_mw = read_macro_mw(args.limits)
    rates = read_activity(args.activity)

    missing = [name for name in power if name not in netlist.cell and power[name][4] > 0]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the pin table, such as {missing[0]}")

    clock = clock_cells(netlist)
    table_total = sum(row[4] for row in power.values())
    macro_fixed = sum(macro_mw.get(row[0], 0.0) for row in power.values() if is_macro(row[0])) / MW

    # Gated registers
    members = {}
    entries = {}
    group_of = {}
    for name in netlist.cell:
        for group, (pattern, key) in GATED.items():
            match = pattern.match(name)
            if match:
                members[name] = key(match)
                entries[name] = (group,) + ENTRY[group](match)
                group_of[name] = group
    hold, select = hold_logic(netlist, clock, entries)
    enable = set(hold) | set(select)

    # ----------------------------------------------------------------------
    # Units
    # ----------------------------------------------------------------------

    shares = logic_units(netlist, clock)
    by_unit = collections.Counter()
    shared = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if is_macro(cell):
            by_unit["macros"] += total
        elif name in clock:
            by_unit["clock tree"] += total
        elif is_register(cell):
            by_unit[unit_of_name(name)] += total
        elif name in shares:
            for unit, share in shares[name].items():
                by_unit[unit] += total * share
            if len(shares[name]) > 1:
                shared += total
        elif total > 0:
            sys.exit(f"no unit for {name}")
    by_unit["macros"] += macro_fixed
    rows = [(unit, by_unit[unit]) for unit in UNITS]
    table("Power by unit (mW)", rows, sum(by_unit.values()))
    print(f"  logic feeding more than one unit, split evenly: {shared * MW:.3f} mW\n")

    # ----------------------------------------------------------------------
    # Groups
    # ----------------------------------------------------------------------

    group = collections.Counter()
    counts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        group["leakage"] += leakage
        if name not in netlist.cell:
            continue
        if is_macro(cell):
            group["macros"] += internal + switching
        elif name in clock:
            group["clock tree"] += internal + switching
            counts["clock tree"] += 1
        elif is_register(cell):
            pin_part = clock_pin[name][1]
            group["flop clock pins"] += pin_part
            group["flop data pins"] += internal - pin_part
            group["register outputs"] += switching
            counts["flop clock pins"] += 1
        elif name in enable:
            group["enable logic"] += internal + switching
            counts["enable logic"] += 1
        elif is_buffer(cell):
            group["data wiring"] += internal + switching
            counts["data wiring"] += 1
        else:
            group["other logic"] += internal + switching
            counts["other logic"] += 1
    group["macros"] += macro_fixed
    order = ["flop clock pins", "flop data pins", "register outputs", "clock tree", "enable logic",
             "data wiring", "other logic", "leakage", "macros"]
    table("Power by group (mW)", [(name, group[name], f"{counts[name]} cells" if counts[name] else "")
                                  for name in order], sum(group.values()))
    print(f"  table {table_total * MW:.3f} mW, macros' fixed power {macro_fixed * MW:.3f} mW, "
          f"sum {(table_total + macro_fixed) * MW:.3f} mW\n")

    # Clock cells by what they drive
    roles = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock:
        loads = [netlist.cell.get(load, "PORT") for net in netlist.outputs(name) for load, _ in netlist.loads[net]]
        if netlist.cell[name].startswith("ICG"):
            role = "bank clock gates"
        elif any(is_macro(cell) for cell in loads):
            role = "macro clock buffers"
        elif loads and all(is_register(cell) for cell in loads):
            role = "leaf buffers"
        else:
            role = "trunk, taps, tree and delay buffers"
        cell, internal, switching, leakage, total = power[name]
        for place, value in enumerate((1, internal, switching, total)):
            roles[role][place] += value
    print("Clock tree (mW)")
    print(f"  {'Cells':<38}{'Count':>6}{'Internal':>10}{'Switching':>11}{'Total':>9}")
    for role, (count, internal, switching, total) in sorted(roles.items(), key=lambda item: -item[1][3]):
        print(f"  {role:<38}{count:6d}{internal * MW:10.3f}{switching * MW:11.3f}{total * MW:9.3f}")
    print()

    # Clock-pin share of register internal power, and a check on the table
    flop_names = [name for name in power if is_register(power[name][0])]
    internal_all = sum(power[name][1] for name in flop_names)
    pin_all = sum(clock_pin[name][1] for name in flop_names)
    drift = max(abs(clock_pin[name][0] - power[name][1]) for name in flop_names)
    print(f"Registers: {len(flop_names)}, internal {internal_all * MW:.3f} mW, clock pin "
          f"{pin_all * MW:.3f} mW ({100 * pin_all / internal_all:.1f}%), "
          f"largest gap to the table {drift * 1e9:.3f} nW")

    # Registers whose output never moves draw only their clock pin's power
    def output_rate(name):
        pins = netlist.pins[name]
        return rates.get(name + "." + ("QN" if "QN" in pins else "Q"), 0.0)

    still = [name for name in flop_names if output_rate(name) == 0.0]
    gap = max((abs(power[name][1] - clock_pin[name][1]) for name in still), default=0.0)
    print(f"  {len(still)} registers never toggle in the workload. Their table figure is "
          f"{sum(power[name][1] for name in still) / max(len(still), 1) * 1e6:.3f} uW each on average, "
          f"the clock-pin figure differs by at most {gap * 1e9:.3f} nW.\n")

    # Existing bank gates, as the power run evaluates them
    gates_now = {name: {"internal_w": clock_pin[name][0], "clock_pin_w": clock_pin[name][1]}
                 for name in clock_pin if netlist.cell.get(name, "").startswith("ICG")}

    # ----------------------------------------------------------------------
    # Gated register groups
    # ----------------------------------------------------------------------

    leaf_nets = {netlist.pins[name]["CLK"] for name in members}
    wire_caps = read_wire_caps(args.spef, leaf_nets)
    figures = {}
    for group_name in GATED:
        flops = [name for name in members if group_of[name] == group_name]
        gates = sorted({members[name] for name in flops})
        internal = sum(power[name][1] for name in flops)
        pins_part = sum(clock_pin[name][1] for name in flops)

        # Part of each leaf net that the group's flops load, and its power
        leaf = 0.0
        leaf_cap = 0.0
        drivers = set()
        for name in flops:
            net = netlist.pins[name]["CLK"]
            driver = netlist.driver[net][0]
            drivers.add(driver)
            sinks = netlist.loads[net]
            sink_caps = [pin_caps[(netlist.cell[inst], pin)] for inst, pin in sinks]
            net_cap = wire_caps[net] + sum(sink_caps)
            own = pin_caps[(netlist.cell[name], "CLK")] + wire_caps[net] / len(sinks)
            leaf += power[driver][2] * own / net_cap
            leaf_cap += own
        toggles = sum(output_rate(name) for name in flops)
        data = sum(power[name][1] - clock_pin[name][1] + power[name][2] for name in flops)
        hold_cells = [inst for inst, entry in hold.items() if entry[0] == group_name]
        select_cells = [inst for inst, entry in select.items() if entry[0] == group_name]
        hold_power = sum(power[inst][1] + power[inst][2] for inst in hold_cells)
        select_power = sum(power[inst][1] + power[inst][2] for inst in select_cells)
        figures[group_name] = {
            "registers": len(flops),
            "enables": len(gates),
            "internal_w": internal,
            "clock_pin_w": pins_part,
            "clock_pin_per_flop_w": pins_part / len(flops),
            "leaf_net_w": leaf,
            "leaf_cap_f": leaf_cap,
            "leaf_drivers": len(drivers),
            "hold_cells": len(hold_cells),
            "hold_w": hold_power,
            "select_cells": len(select_cells),
            "select_w": select_power,
            "leakage_w": sum(power[name][3] for name in flops),
            "output_toggles_per_s": toggles,
            "energy_per_toggle_j": data / toggles if toggles else 0.0,
        }

    print("Gated register groups (mW)")
    print(f"  {'Group':<14}{'Regs':>6}{'Enables':>8}{'Internal':>10}{'Clock pin':>10}{'Per flop uW':>12}"
          f"{'Leaf nets':>10}{'Hold':>14}{'Select':>14}")
    for group_name, item in figures.items():
        print(f"  {group_name:<14}{item['registers']:6d}{item['enables']:8d}{item['internal_w'] * MW:10.3f}"
              f"{item['clock_pin_w'] * MW:10.3f}{item['clock_pin_per_flop_w'] * 1e6:12.3f}"
              f"{item['leaf_net_w'] * MW:10.3f}{item['hold_w'] * MW:8.3f} ({item['hold_cells']:4d})"
              f"{item['select_w'] * MW:8.3f} ({item['select_cells']:4d})")
    print()

    if args.json:
        summary = {
            "table_w": table_total,
            "macro_fixed_w": macro_fixed,
            "units_w": dict(by_unit),
            "groups_w": dict(group),
            "register_internal_w": internal_all,
            "register_clock_pin_w": pin_all,
            "bank_gates": gates_now,
            "gated": figures,
        }
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
