#!/usr/bin/env python3
# ==========================================================================
# last_row.py : cells of a bank row and the entry term
# ==========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_buffers  # noqa: E402
import unit_cells  # noqa: E402
from hold_buffers import DefError  # noqa: E402

BANKS = 4
READY_REGISTER = "u_dispatch.disp_ready$_SDFF_PP0_"


def pair_index(a, b, depth):
    return a * depth - (a * (a + 1)) // 2 + (b - a - 1)


def row_registers(names, bank, row, depth):
    prefix = re.escape(f"u_bank{bank}.")
    patterns = [
        rf"^{prefix}g_entry\[{row}\]\.",
        rf"^{prefix}(valid_q|granted_q|held_q)\[{row}\]\$",
        rf"^{prefix}src_ready_q\[{row}\]\[\d+\]\$",
    ]
    ages = {pair_index(min(row, other), max(row, other), depth) for other in range(depth) if other != row}
    found = set()
    for name in names:
        if any(re.match(pattern, name) for pattern in patterns):
            found.add(name)
        match = re.match(rf"^{prefix}age_q\[(\d+)\]\$", name)
        if match and int(match.group(1)) in ages:
            found.add(name)
    return found


def count_registers(names, bank):
    return {name for name in names if name.startswith(f"u_bank{bank}.free_count_q[")}


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = {name for name in netlist.master_of if unit_cells.named_unit(name) is None}

    def loads(self, name):
        for net in self.netlist.output_nets.get(name, ()):
            if net in self.netlist.output_ports:
                yield "port"
            yield from self.netlist.loads.get(net, ())

    def drivers(self, name):
        for net in self.netlist.inputs_of.get(name, ()):
            if net in self.netlist.driver:
                yield self.netlist.driver[net]

    def exclusive(self, seeds):
        # Logic whose every load, or every driver, is in the set
        taken = set(seeds)
        changed = True
        while changed:
            changed = False
            for name in self.free - taken:
                loads = list(self.loads(name))
                drivers = list(self.drivers(name))
                if loads and all(load in taken for load in loads) or \
                        drivers and all(driver in taken for driver in drivers):
                    taken.add(name)
                    changed = True
        return taken - set(seeds)

    def touching(self, taken):
        return {name for name in self.free - taken
                if any(driver in taken for driver in self.drivers(name))}

    def only_into(self, seeds, target):
        # Forward cone of the seeds that reaches no register but the target
        ends_at = {target}
        changed = True
        while changed:
            changed = False
            for name in self.free - ends_at:
                loads = list(self.loads(name))
                if loads and all(load in ends_at for load in loads):
                    ends_at.add(name)
                    changed = True
        cone = set()
        stack = [load for seed in seeds for load in self.loads(seed) if load in self.free]
        while stack:
            name = stack.pop()
            if name in cone:
                continue
            cone.add(name)
            stack.extend(load for load in self.loads(name) if load in self.free)
        return cone & (ends_at - {target})


def area(netlist, names):
    return sum(netlist.master_of[name].area for name in names)


def line(title, netlist, names):
    return f"{title:<40} {len(names):>7} {area(netlist, names):>9.1f}"


def main():
    parser = argparse.ArgumentParser(description="Cells of one issue-bank row and of the bank entry term.")
    parser.add_argument("netlist", metavar="NETLIST")
    parser.add_argument("--row", type=int, default=23)
    parser.add_argument("--depth", type=int, default=24)
    parser.add_argument("--out", metavar="REPORT")
    args = parser.parse_args()

    try:
        masters = hold_buffers.read_lefs(hold_buffers.default_lefs())
        netlist = unit_cells.read_verilog(args.netlist, masters)
        graph = Graph(netlist)
        names = list(netlist.master_of)
        if READY_REGISTER not in netlist.master_of:
            raise DefError(f"{READY_REGISTER} is not in the netlist")

        lines = [f"Row {args.row} of each bank and the entry term, {args.netlist}", ""]
        lines.append(f"{'cells':<40} {'count':>7} {'area um2':>9}")
        totals = defaultdict(set)
        for bank in range(BANKS):
            registers = row_registers(names, bank, args.row, args.depth)
            expected = 3 + 3 + 21 + 5 + 6 + 7 + (args.depth - 1) + 1
            if len(registers) != expected:
                raise DefError(f"bank {bank} row {args.row}: {len(registers)} registers and gate found, {expected} expected")
            logic = graph.exclusive(registers)
            touching = graph.touching(registers | logic)
            lines.append(line(f"bank {bank} registers and gate", netlist, registers))
            lines.append(line(f"bank {bank} logic of the row alone", netlist, logic))
            lines.append(line(f"bank {bank} logic reading the row", netlist, touching))
            totals["row registers"] |= registers
            totals["row logic"] |= logic
            totals["row touching"] |= touching

        counters = set()
        for bank in range(BANKS):
            counters |= count_registers(names, bank)
        if len(counters) != 5 * BANKS:
            raise DefError(f"{len(counters)} free-count registers found, {5 * BANKS} expected")
        counting = graph.exclusive(counters)
        ready_path = graph.only_into(counters | counting, READY_REGISTER) - counting

        lines.append("")
        lines.append(line("rows, registers and gates", netlist, totals["row registers"]))
        lines.append(line("rows, logic of the row alone", netlist, totals["row logic"]))
        lines.append(line("rows, logic reading the row", netlist, totals["row touching"]))
        lines.append(line("entry term, free-count registers", netlist, counters))
        lines.append(line("entry term, counting logic", netlist, counting))
        lines.append(line("entry term, bank_ok to disp_ready", netlist, ready_path))
    except DefError as error:
        print(f"LAST ROW FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
