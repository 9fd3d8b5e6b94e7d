#!/usr/bin/env python3
# ==========================================================================
# unit_cells.py : cells and cell area of a netlist by unit
# ==========================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402
from hold_buffers import DefError  # noqa: E402

UNITS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_scalar_table",
         "u_dispatch", "u_cancel", "u_commit_queue"]
TOP = "top-level logic"
SHARED = "logic of several units"

# Cells that the layout adds, by instance name
LAYOUT_GROUPS = [
    ("hold buffers", hold_buffers.HOLD_NAME),
    ("clock tree", re.compile(r"^(clkbuf_|clock_)")),
    ("taps and end caps", re.compile(r"^(TAP_|PHY_EDGE_ROW_)")),
    ("fillers and decaps", re.compile(r"^FILLER_")),
    ("other repair cells", re.compile(r"^(rebuffer|remap|load_slew|split|port_buffer|port_net|wire)")),
]


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.master_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs_of = defaultdict(list)
        self.output_nets = defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, masters):
    if not os.path.isfile(path):
        raise DefError(f"netlist {path} not found")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    netlist = Netlist()
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        raise DefError(f"{path} holds {len(modules)} modules, a flat netlist has one")

    port_base = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key in ("input", "output"):
            for name in re.sub(r"\[[^\]]*\]", " ", " ".join(words[1:])).replace(",", " ").split():
                port_base[name] = key
            continue
        if key in ("module", "endmodule", "wire", "assign", "inout") or key.startswith("endmodule"):
            if key == "assign":
                raise DefError(f"{path}: assign statements are not read ({statement.strip()[:60]})")
            continue
        if len(words) < 2 or "(" not in statement:
            raise DefError(f"{path}: unparsed statement {statement.strip()[:60]}")
        master_name = key
        name = unescape(words[1])
        if master_name not in masters:
            raise DefError(f"{path}: instance {name} has master {master_name}, which no LEF defines")
        master = masters[master_name]
        netlist.master_of[name] = master
        for pin, net in connection.findall(statement):
            if not net:
                continue
            if pin in master.pins:
                add_terminal(netlist, name, pin, master.pins[pin], unescape(net))
                continue
            # Bus pins of the macros, as a concatenation from the top bit down
            bits = net.strip("{} ").split(",")
            for index, bit in enumerate(reversed(bits)):
                bit_pin = f"{pin}[{index}]"
                if bit_pin not in master.pins:
                    raise DefError(f"{path}: {name} connects pin {bit_pin} that {master_name} lacks")
                add_terminal(netlist, name, bit_pin, master.pins[bit_pin], unescape(bit.strip()))

    for net in list(netlist.loads) + list(netlist.driver):
        base = net.split("[")[0]
        if port_base.get(base) == "input":
            netlist.input_ports.add(net)
        elif port_base.get(base) == "output":
            netlist.output_ports.add(net)
    if not netlist.master_of:
        raise DefError(f"{path} holds no instance")
    return netlist


def add_terminal(netlist, inst, pin, direction, net):
    if direction == "OUTPUT":
        netlist.driver[net] = inst
        netlist.output_nets[inst].append(net)
    else:
        netlist.loads[net].append(inst)
        netlist.inputs_of[inst].append(net)


def from_def(path, masters):
    layout = hold_buffers.read_def(path, masters)
    netlist = Netlist()
    netlist.master_of = layout.master_of
    for (inst, pin), net in layout.net_of.items():
        add_terminal(netlist, inst, pin, layout.master_of[inst].pins[pin], net)
    for name, direction in layout.port_direction.items():
        (netlist.input_ports if direction == "INPUT" else netlist.output_ports).add(name)
    return netlist


# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

def named_unit(name):
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if re.match(r"^_\d+_$", name):
        return None
    return TOP


def attribute(netlist, names):
    # Unnamed logic takes the unit of the nearest registers in its fan-out,
    # or, where those are of several units, of the nearest in its fan-in.
    # Top-level registers and ports yield to a unit found at the same depth.
    seeds = {name: named_unit(name) for name in names if named_unit(name) is not None}
    free = {name for name in names if named_unit(name) is None}

    def nearest(start, step):
        found = {}
        layer = defaultdict(set)
        for name, units in start.items():
            for other in step(name):
                if other in free:
                    layer[other] |= units
        while layer:
            for name, units in layer.items():
                found[name] = units
            following = defaultdict(set)
            for name, units in layer.items():
                for other in step(name):
                    if other in free and other not in found:
                        following[other] |= units
            layer = following
        return found

    def drivers(name):
        for net in netlist.inputs_of.get(name, ()):
            if net in netlist.driver:
                yield netlist.driver[net]

    def loads(name):
        for net in netlist.output_nets.get(name, ()):
            yield from netlist.loads.get(net, ())

    start = {name: {unit} for name, unit in seeds.items()}
    ports = {}
    for net in netlist.output_ports:
        if net in netlist.driver:
            ports.setdefault(netlist.driver[net], set()).add(TOP)
    fanout = nearest(start, drivers)
    for name, units in ports.items():
        if name in free and name not in fanout:
            fanout[name] = units
    fanin = nearest(start, loads)

    result = dict(seeds)
    for name in free:
        for units in (fanout.get(name, set()), fanin.get(name, set())):
            if len(units) > 1:
                units = units - {TOP}
            if len(units) == 1:
                result[name] = next(iter(units))
                break
        else:
            result[name] = SHARED
    return result


def group_of(name):
    for group, pattern in LAYOUT_GROUPS:
        if pattern.match(name):
            return group
    return None


def table(netlist, layout):
    groups = {}
    logic = []
    for name in netlist.master_of:
        group = group_of(name) if layout else None
        if group is None:
            logic.append(name)
        else:
            groups[name] = group
    units = attribute(netlist, logic)
    units.update(groups)

    counts = Counter()
    areas = Counter()
    macros = Counter()
    for name, unit in units.items():
        master = netlist.master_of[name]
        if master.block:
            macros[unit] += 1
            continue
        counts[unit] += 1
        areas[unit] += master.area

    order = UNITS + [TOP, SHARED] + [group for group, _ in LAYOUT_GROUPS]
    lines = [f"{'unit':<26} {'cells':>8} {'area um2':>10} {'macros':>7}"]
    for unit in order:
        if unit in counts or unit in macros:
            lines.append(f"{unit:<26} {counts[unit]:>8} {areas[unit]:>10.1f} {macros[unit]:>7}")
    placed = sum(value for unit, value in counts.items() if unit not in ("taps and end caps", "fillers and decaps"))
    placed_area = sum(value for unit, value in areas.items() if unit not in ("taps and end caps", "fillers and decaps"))
    lines.append(f"{'cells without taps, fillers':<26} {placed:>8} {placed_area:>10.1f} {sum(macros.values()):>7}")
    lines.append(f"{'all cells':<26} {sum(counts.values()):>8} {sum(areas.values()):>10.1f} {sum(macros.values()):>7}")
    return lines, units


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area of a flat netlist or DEF by unit.")
    parser.add_argument("netlist", metavar="NETLIST", help="flat Verilog netlist, or a DEF")
    parser.add_argument("--out", metavar="REPORT")
    parser.add_argument("--lef", action="append", help="LEF to read instead of the kit's")
    args = parser.parse_args()

    try:
        masters = hold_buffers.read_lefs(args.lef or hold_buffers.default_lefs())
        layout = args.netlist.endswith(".def")
        netlist = from_def(args.netlist, masters) if layout else read_verilog(args.netlist, masters)
        lines, _ = table(netlist, layout)
    except DefError as error:
        print(f"UNIT CELLS FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join([f"Cells by unit of {args.netlist}", ""] + lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
