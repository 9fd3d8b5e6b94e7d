#!/usr/bin/env python3
# ==========================================================================
# power_groups.py : sign-off power split by unit and group
# ==========================================================================
"""Usage: power_groups.py INSTANCES_TSV PINS_TSV FLOPS_TSV SPEF ACTIVITY LIMITS LIB... [--json OUT]
                      [--compare BEFORE_JSON]

INSTANCES_TSV is the sign-off power table, PINS_TSV the pin table of the
same layout (power_nets.tcl), FLOPS_TSV the clock-pin share of each
register (power_clock_pins.tcl), SPEF and ACTIVITY the parasitics and
activity of the power run, LIMITS the sign-off limits that hold
macro_mw, and LIB the Liberty files whose pin capacitances load the leaf
clock nets. Prints the tables in mW, with the open fraction of every
leaf clock gate where the layout has them, and writes the figures of the
gated register groups to OUT. BEFORE_JSON, written by an earlier run on
another layout, adds the tables of both side by side.
"""

import argparse
import collections
import gzip
import json
import re
import sys

UNITS = ["u_dispatch", "u_scalar_table", "u_cancel", "u_bank0", "u_bank1", "u_bank2",
         "u_bank3", "u_commit_queue", "top level", "spares", "clock tree", "macros"]

# Registers of the fine gates, by the names of release 1.0 (planned) and
# 1.1 (built). Each pattern gives the unit and the register index, and the
# commit queue's flags fall under one gate a group of eight entries.
GATED = {
    "scalar slots": [
        re.compile(r"^(?P<unit>u_scalar_table)\.(value_q|tag_q|is_tag_q|mask_q)\[(?P<index>\d+)\]"),
        re.compile(r"^(?P<unit>u_scalar_table)\.g_slot\[(?P<index>\d+)\]\."
                   r"(value_low_r|value_high_r|is_tag_r|tag_r|mask_r)\b"),
    ],
    "bank entries": [
        re.compile(r"^(?P<unit>u_bank\d)\.(src_tag_q|slot_q|cq_idx_q|mask_q)\[(?P<index>\d+)\]"),
        re.compile(r"^(?P<unit>u_bank\d)\.g_entry\[(?P<index>\d+)\]\.(src_tag_r|slot_r|cq_idx_r|mask_r)\b"),
    ],
    "commit queue": [
        re.compile(r"^(?P<unit>u_commit_queue)\.(done_q|exc_q|kind_q)\[(?P<index>\d+)\]"),
        re.compile(r"^(?P<unit>u_commit_queue)\.g_group\[(?P<group>\d+)\]\.(done_r|exc_r|kind_r)\[(?P<bit>\d+)\]"),
    ],
}
QUEUE_GROUP = 8

# Leaf gate kinds of release 1.1, told apart by the registers they clock
GATE_KINDS = ["slot value", "slot tag", "bank entry", "commit-queue flags"]

ROLES = ["leaf buffers", "buffers above leaf gates", "leaf gates", "trunk, taps, tree and delay buffers",
         "macro clock buffers", "bank clock gates"]

GROUPS = ["flop clock pins", "flop data pins", "register outputs", "clock tree", "enable logic",
          "leaf gate enables", "data wiring", "other logic", "spare cells", "leakage", "macros"]

# Spare cells, whose power is listed apart from the logic's
SPARE = re.compile(r"^spare_")

BANK_GATE = re.compile(r"^u_bank\d+\.u_clock_gate\.")
HOLD_BUFFER = re.compile(r"^(eco_)?hold_?\d+$")


def gated_register(name):
    """Group, gate key, register index and leaf gate kind of a gated register."""
    for group, patterns in GATED.items():
        for pattern in patterns:
            match = pattern.match(name)
            if not match:
                continue
            found = match.groupdict()
            unit = found["unit"]
            if "group" in found:
                index = int(found["group"]) * QUEUE_GROUP + int(found["bit"])
            else:
                index = int(found["index"])
            gate = index // QUEUE_GROUP if group == "commit queue" else index
            if group == "scalar slots":
                kind = "slot value" if "value" in match.group(0) else "slot tag"
            else:
                kind = {"bank entries": "bank entry", "commit queue": "commit-queue flags"}[group]
            return group, (unit, gate), (group, unit, index), kind
    return None


MW = 1e3


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def is_macro(cell):
    return cell.startswith("fakeregfile")


def is_leaf_gate(name, cell):
    return cell.startswith("ICG") and not BANK_GATE.match(name)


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


def gate_units(netlist):
    """Unit of every clock gate. A copy made by the clock tree has no RTL
    path, so it takes the unit of the registers that it clocks."""
    units = {}
    for inst, cell in netlist.cell.items():
        if not cell.startswith("ICG"):
            continue
        units[inst] = unit_of_name(inst)
        if units[inst] == "top level":
            sinks = {unit_of_name(load) for load, _ in netlist.loads[netlist.pins[inst].get("GCLK")]}
            if len(sinks) == 1:
                units[inst] = sinks.pop()
    return units


def logic_units(netlist, clock, gate_unit):
    """Share of each unit in every logic cell, by the registers around it."""
    def endpoint(inst):
        cell = netlist.cell.get(inst, "PORT")
        if not inst:
            return None
        if cell.startswith("ICG"):
            return gate_unit[inst]
        if is_register(cell) or is_macro(cell):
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


def enable_cone(netlist, clock, gates):
    """Cells that only form the enables of the given gates: every load of
    such a cell is an ENA pin of one of them or another such cell."""
    targets = {(gate, "ENA") for gate in gates}
    candidates = set()
    frontier = [netlist.pins[gate]["ENA"] for gate in gates if "ENA" in netlist.pins[gate]]
    for _ in range(12):
        following = []
        for net in frontier:
            inst = netlist.driver.get(net, ("", ""))[0]
            cell = netlist.cell.get(inst, "")
            if not inst or inst in candidates or inst in clock or is_register(cell) or is_macro(cell):
                continue
            candidates.add(inst)
            following += netlist.inputs(inst)
        frontier = following
    cone = set()
    changed = True
    while changed:
        changed = False
        for inst in candidates - cone:
            loads = [(load, pin) for out in netlist.outputs(inst) for load, pin in netlist.loads[out]]
            if loads and all(item in targets or item[0] in cone for item in loads):
                cone.add(inst)
                changed = True
    return cone


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def label(kind, unit):
    return {"slot value": "value", "slot tag": "tag", "commit-queue flags": "flags"}.get(kind, unit[2:])


def table(title, rows, total=None):
    width = max(len(row[0]) for row in rows + [("Total", 0)]) + 2
    print(title)
    for name, value, *rest in rows:
        print(f"  {name:<{width}}{value * MW:9.3f}" + "".join(f"  {item}" for item in rest))
    if total is not None:
        print(f"  {'Total':<{width}}{total * MW:9.3f}")
    print()


def clock_parts(summary):
    """Clock tree power (internal and switching) in three parts: the gated
    registers' share of their leaf nets, the gates, and every clock buffer
    without that share."""
    roles = summary["clock_roles"]

    def role_w(name):
        item = roles.get(name, {})
        return item.get("internal_w", 0.0) + item.get("switching_w", 0.0)

    leaf = sum(item["leaf_net_w"] for item in summary["gated"].values())
    gates = role_w("leaf gates") + role_w("bank clock gates")
    buffers = sum(role_w(name) for name in roles) - gates
    if roles.get("leaf gates"):
        gates -= leaf
    else:
        buffers -= leaf
    return {"gated leaf nets": leaf, "clock gates": gates, "clock buffers": buffers}


def compare(before, after):
    def rows(title, names, old, new, old_count=None, new_count=None):
        print(title)
        counted = old_count is not None
        print(f"  {'':<36}{'Before':>9}{'After':>9}{'Change':>9}" + (f"{'Cells':>9}{'Cells':>9}" if counted else ""))
        for name in names:
            line = f"  {name:<36}{old.get(name, 0.0) * MW:9.3f}{new.get(name, 0.0) * MW:9.3f}" \
                   f"{(new.get(name, 0.0) - old.get(name, 0.0)) * MW:+9.3f}"
            if counted and (old_count.get(name) or new_count.get(name)):
                line += f"{old_count.get(name, 0):9d}{new_count.get(name, 0):9d}"
            print(line)
        total_old = sum(old.get(name, 0.0) for name in names)
        total_new = sum(new.get(name, 0.0) for name in names)
        print(f"  {'Total':<36}{total_old * MW:9.3f}{total_new * MW:9.3f}{(total_new - total_old) * MW:+9.3f}\n")

    rows("Against the earlier run, by unit (mW)", UNITS, before["units_w"], after["units_w"])
    rows("Against the earlier run, by group (mW)", GROUPS, before["groups_w"], after["groups_w"],
         before.get("group_cells", {}), after.get("group_cells", {}))

    rows("Against the earlier run, clock cells with leakage (mW)", ROLES,
         {name: item["total_w"] for name, item in before["clock_roles"].items()},
         {name: item["total_w"] for name, item in after["clock_roles"].items()},
         {name: item["count"] for name, item in before["clock_roles"].items()},
         {name: item["count"] for name, item in after["clock_roles"].items()})
    rows("Against the earlier run, clock tree by part (mW)", ["gated leaf nets", "clock gates", "clock buffers"],
         clock_parts(before), clock_parts(after))

    kinds = ["registers", "leaf gates", "bank gates", "clock buffers", "hold buffers",
             "other buffers and inverters", "logic", "macros"]
    rows("Against the earlier run, cells by kind with leakage (mW)", kinds,
         {name: item["total_w"] for name, item in before["cells"].items()},
         {name: item["total_w"] for name, item in after["cells"].items()},
         {name: item["count"] for name, item in before["cells"].items()},
         {name: item["count"] for name, item in after["cells"].items()})

    print("Against the earlier run, gated register groups (mW)")
    print(f"  {'Group':<14}{'Clock pins':>20}{'Data pins':>20}{'Leaf nets':>20}")
    for name, new in after["gated"].items():
        old = before["gated"].get(name)
        if not old:
            continue
        pairs = [(old["clock_pin_w"], new["clock_pin_w"]),
                 (old["internal_w"] - old["clock_pin_w"], new["internal_w"] - new["clock_pin_w"]),
                 (old["leaf_net_w"], new["leaf_net_w"])]
        print(f"  {name:<14}" + "".join(f"{first * MW:10.3f}{second * MW:10.3f}" for first, second in pairs))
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
    parser.add_argument("--compare", metavar="BEFORE_JSON")
    args = parser.parse_args()

    power = read_instances(args.instances)
    netlist = Netlist(args.pins)
    clock_pin = read_clock_pins(args.flops)
    pin_caps = read_pin_caps(args.liberty)
    macro_mw = read_macro_mw(args.limits)
    rates = read_activity(args.activity)

    # A cell with every output open and no input, such as a spare tie-high
    # cell, has no row in the pin table and draws leakage alone
    missing = [name for name in power if name not in netlist.cell
               and (power[name][1] + power[name][2] > 0 or (power[name][4] > 0 and not SPARE.match(name)))]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the pin table, such as {missing[0]}")

    clock = clock_cells(netlist)
    table_total = sum(row[4] for row in power.values())
    macro_fixed = sum(macro_mw.get(row[0], 0.0) for row in power.values() if is_macro(row[0])) / MW

    # Gated registers
    members = {}
    entries = {}
    group_of = {}
    kind_of = {}
    for name in netlist.cell:
        found = gated_register(name)
        if found:
            group_of[name], members[name], entries[name], kind_of[name] = found
    hold, select = hold_logic(netlist, clock, entries)
    enable = set(hold) | set(select)

    # Leaf gates and the logic that forms their enables
    leaf_gates = sorted(name for name, cell in netlist.cell.items() if is_leaf_gate(name, cell))
    gate_enables = enable_cone(netlist, clock, leaf_gates) - enable

    # ----------------------------------------------------------------------
    # Units
    # ----------------------------------------------------------------------

    shares = logic_units(netlist, clock, gate_units(netlist))
    by_unit = collections.Counter()
    shared = 0.0
    for name, (cell, internal, switching, leakage, total) in power.items():
        if is_macro(cell):
            by_unit["macros"] += total
        elif SPARE.match(name):
            by_unit["spares"] += total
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
        elif SPARE.match(name):
            group["spare cells"] += internal + switching
            counts["spare cells"] += 1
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
        elif name in gate_enables:
            group["leaf gate enables"] += internal + switching
            counts["leaf gate enables"] += 1
        elif is_buffer(cell):
            group["data wiring"] += internal + switching
            counts["data wiring"] += 1
        else:
            group["other logic"] += internal + switching
            counts["other logic"] += 1
    group["macros"] += macro_fixed
    order = [name for name in GROUPS if leaf_gates or name != "leaf gate enables"]
    table("Power by group (mW)", [(name, group[name], f"{counts[name]} cells" if counts[name] else "")
                                  for name in order], sum(group.values()))
    print(f"  table {table_total * MW:.3f} mW, macros' fixed power {macro_fixed * MW:.3f} mW, "
          f"sum {(table_total + macro_fixed) * MW:.3f} mW\n")

    # Clock cells by what they drive
    roles = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in clock:
        loads = [(load, netlist.cell.get(load, "PORT")) for net in netlist.outputs(name)
                 for load, _ in netlist.loads[net]]
        if BANK_GATE.match(name):
            role = "bank clock gates"
        elif netlist.cell[name].startswith("ICG"):
            role = "leaf gates"
        elif any(is_macro(cell) for _, cell in loads):
            role = "macro clock buffers"
        elif loads and all(is_register(cell) for _, cell in loads):
            role = "leaf buffers"
        elif loads and all(is_leaf_gate(load, cell) for load, cell in loads):
            role = "buffers above leaf gates"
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

    # Cells by kind, with their whole power, leakage included
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in netlist.cell.items():
        if name not in power:
            continue
        if is_macro(cell):
            kind = "macros"
        elif is_register(cell):
            kind = "registers"
        elif BANK_GATE.match(name):
            kind = "bank gates"
        elif cell.startswith("ICG"):
            kind = "leaf gates"
        elif name in clock:
            kind = "clock buffers"
        elif is_buffer(cell) and HOLD_BUFFER.match(name):
            kind = "hold buffers"
        elif is_buffer(cell):
            kind = "other buffers and inverters"
        else:
            kind = "logic"
        kinds[kind][0] += 1
        kinds[kind][1] += power[name][4]
    print("Cells by kind")
    print(f"  {'Kind':<30}{'Count':>7}{'mW':>9}")
    for kind in ["registers", "leaf gates", "bank gates", "clock buffers", "hold buffers",
                 "other buffers and inverters", "logic", "macros"]:
        print(f"  {kind:<30}{kinds[kind][0]:7d}{kinds[kind][1] * MW:9.3f}")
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
                 for name in clock_pin if BANK_GATE.match(name)}

    # ----------------------------------------------------------------------
    # Leaf gate openings
    # ----------------------------------------------------------------------

    # A gate is open in the cycles in which its GCLK pin pulses, so its
    # open fraction is the GCLK toggle rate over the CLK rate. The tree's
    # copies of a gate share its enable and are keyed by their registers.
    openings = collections.defaultdict(list)
    for gate in leaf_gates:
        sinks = [load for load, _ in netlist.loads[netlist.pins[gate]["GCLK"]]]
        keys = {(kind_of[load],) + members[load] for load in sinks if load in members}
        if len(keys) != 1 or any(load not in members for load in sinks):
            sys.exit(f"leaf gate {gate} clocks registers of {len(keys)} enables or ungated registers")
        clock_rate = rates.get(gate + ".CLK", 0.0)
        if clock_rate == 0.0:
            sys.exit(f"leaf gate {gate} has no clock activity")
        openings[keys.pop()].append((gate, rates.get(gate + ".GCLK", 0.0) / clock_rate, len(sinks)))

    opening_rows = {}
    if openings:
        spread = max(max(item[1] for item in gates) - min(item[1] for item in gates)
                     for gates in openings.values())
        print("Leaf gate openings (whole run)")
        print(f"  {'Kind':<20}{'Enables':>8}{'Gates':>7}{'Regs':>7}{'Mean':>8}{'Weighted':>10}{'Min':>8}{'Max':>8}")
        for kind in GATE_KINDS:
            enables = {key: gates for key, gates in openings.items() if key[0] == kind}
            if not enables:
                continue
            per_enable = [sum(item[1] for item in gates) / len(gates) for gates in enables.values()]
            gates = [item for items in enables.values() for item in items]
            registers = sum(item[2] for item in gates)
            weighted = sum(item[1] * item[2] for item in gates) / registers
            opening_rows[kind] = {"enables": len(enables), "gates": len(gates), "registers": registers,
                                  "mean": sum(per_enable) / len(per_enable), "weighted": weighted,
                                  "min": min(per_enable), "max": max(per_enable)}
            row = opening_rows[kind]
            print(f"  {kind:<20}{row['enables']:8d}{row['gates']:7d}{registers:7d}{row['mean']:8.4f}"
                  f"{weighted:10.4f}{row['min']:8.4f}{row['max']:8.4f}")
        print(f"  largest spread among the gates of one enable {spread:.6f}\n")

        units = sorted({key[1] for key in openings})
        columns = [(kind, unit) for kind in GATE_KINDS for unit in units
                   if any(key[0] == kind and key[1] == unit for key in openings)]
        depth = max(key[2] for key in openings) + 1
        print("Open fraction by enable index")
        print("  " + f"{'Index':>5}" + "".join(f"{label(kind, unit):>12}" for kind, unit in columns))
        for index in range(depth):
            cells = []
            for kind, unit in columns:
                gates = openings.get((kind, unit, index))
                cells.append(f"{sum(item[1] for item in gates) / len(gates):12.4f}" if gates else f"{'':>12}")
            print(f"  {index:5d}" + "".join(cells))
        print()

    # ----------------------------------------------------------------------
    # Gated register groups
    # ----------------------------------------------------------------------

    leaf_nets = {netlist.pins[name]["CLK"] for name in members}
    wire_caps = read_wire_caps(args.spef, leaf_nets)
    figures = {}
    for group_name in GATED:
        flops = [name for name in members if group_of[name] == group_name]
        if not flops:
            continue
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
        own_gates = sorted(driver for driver in drivers if driver in leaf_gates)
        figures[group_name] = {
            "registers": len(flops),
            "enables": len(gates),
            "internal_w": internal,
            "clock_pin_w": pins_part,
            "clock_pin_per_flop_w": pins_part / len(flops),
            "leaf_net_w": leaf,
            "leaf_cap_f": leaf_cap,
            "leaf_drivers": len(drivers),
            "leaf_gates": len(own_gates),
            "leaf_gate_internal_w": sum(power[gate][1] for gate in own_gates),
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

    if leaf_gates:
        print("Leaf gates of each group (mW)")
        print(f"  {'Group':<14}{'Gates':>6}{'Internal':>10}{'Leaf nets':>10}")
        for group_name, item in figures.items():
            print(f"  {group_name:<14}{item['leaf_gates']:6d}{item['leaf_gate_internal_w'] * MW:10.3f}"
                  f"{item['leaf_net_w'] * MW:10.3f}")
        enable_nets = {netlist.pins[gate]["ENA"] for gate in leaf_gates}
        enable_drive = sum(power[netlist.driver[net][0]][2] for net in enable_nets if net in netlist.driver)
        print(f"  {len(enable_nets)} enable nets, whose drivers switch {enable_drive * MW:.3f} mW\n")

    summary = {
        "table_w": table_total,
        "macro_fixed_w": macro_fixed,
        "units_w": dict(by_unit),
        "groups_w": dict(group),
        "group_cells": dict(counts),
        "register_internal_w": internal_all,
        "register_clock_pin_w": pin_all,
        "bank_gates": gates_now,
        "gated": figures,
        "clock_roles": {role: dict(zip(("count", "internal_w", "switching_w", "total_w"), values))
                        for role, values in roles.items()},
        "cells": {kind: {"count": count, "total_w": total} for kind, (count, total) in kinds.items()},
        "openings": opening_rows,
    }
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
    if args.compare:
        with open(args.compare) as handle:
            compare(json.load(handle), summary)


if __name__ == "__main__":
    main()
