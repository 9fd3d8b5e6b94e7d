#!/usr/bin/env python3
# ==========================================================================
# scan_shift_check.py : scan chain trace and shift simulation
# ==========================================================================
"""Trace the scan chains of a viq netlist and flush a pattern through them.

Usage: scan_shift_check.py NETLIST WORK_DIR --cells DIR [--model FILE]...
                           [--edit SCRIPT] [--period-ns N] [--jobs N]

Prints one line a chain and ends with SCAN CHECK PASS, or SCAN CHECK FAIL
and exit status 1.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
CHAINS = 16
PATTERN_BITS = 256

# Single-input cells that pass a chain on; INV and CKINV invert it
PASS_CELLS = re.compile(r"^(BUF|HB|CKINV|INV)")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement[0] != ("name", "endmodule"):
        raise NetlistError("netlist ends inside a statement")


def net_name(items):
    """One net from tokens: a name, a bit of a bus, or a constant."""
    values = [value for _, value in items]
    if len(values) == 1:
        return values[0]
    if len(values) == 4 and values[1] == "[" and values[3] == "]":
        return f"{values[0]}[{values[2]}]"
    return None


def split_top(items, separator=","):
    depth, part, parts = 0, [], []
    for item in items:
        if item[1] in "({[" and item[0] == "symbol":
            depth += 1
        elif item[1] in ")}]" and item[0] == "symbol":
            depth -= 1
        if depth == 0 and item == ("symbol", separator):
            parts.append(part)
            part = []
        else:
            part.append(item)
    parts.append(part)
    return parts


def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    design = {"ports": {}, "instances": {}, "aliases": []}
    inside = False
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if head == "endmodule":
            statement = statement[1:]
            inside = False
            if not statement:
                continue
            head = statement[0][1]
        if head == "module":
            inside = statement[1][1] == top
            continue
        if not inside:
            continue
        if head in ("input", "output", "inout"):
            names = [value for kind, value in statement[1:] if kind == "name"]
            bounds = [int(value) for kind, value in statement[1:] if kind == "number"]
            for name in names:
                design["ports"][name] = (head, bounds)
        elif head in ("wire", "reg", "supply0", "supply1"):
            continue
        elif head == "assign":
            left, right = split_top(statement[1:], "=")
            design["aliases"].append((net_name(left), net_name(right)))
        else:
            cell, name = statement[0][1], statement[1][1]
            if statement[2] != ("symbol", "("):
                raise NetlistError(f"cannot read the statement of {cell} {name}")
            pins = {}
            for connection in split_top(statement[3:-1]):
                if not connection:
                    continue
                if connection[0] != ("symbol", ".") or connection[2] != ("symbol", "("):
                    raise NetlistError(f"instance {name} has a connection by position")
                pins[connection[1][1]] = net_name(connection[3:-1])
            design["instances"][name] = (cell, pins)
    if not design["instances"]:
        raise NetlistError(f"module {top} not found in {path}")
    return design


def read_directions(paths):
    """Output pins of every cell model, from its port declarations."""
    outputs = {}
    module = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*(module|primitive)\s+(\w+)", line)
                if found:
                    module = found.group(2)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(",") if name.strip())
    return outputs


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

class Nets:
    def __init__(self, design, outputs):
        self.parent = {}
        for left, right in design["aliases"]:
            if left and right:
                self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.instances = design["instances"]
        for name, (cell, pins) in design["instances"].items():
            if cell not in outputs:
                raise NetlistError(f"no model declares cell {cell} of {name}")
            for pin, net in pins.items():
                if net and pin not in outputs[cell]:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def reach(self, net):
        """Loads behind buffers and inverters, each with its inversion."""
        found, todo, seen = [], [(self.find(net), 0)], set()
        while todo:
            net, parity = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                kind = PASS_CELLS.match(cell)
                if kind and len(pins) == 2:
                    output = [other for other in pins if other != pin][0]
                    inverts = kind.group(1) in ("INV", "CKINV")
                    todo.append((self.find(pins[output]), parity ^ inverts))
                else:
                    found.append((name, pin, parity))
        return found, seen


def trace_chains(design, outputs):
    nets = Nets(design, outputs)
    scan_flops = {name for name, (cell, pins) in design["instances"].items() if "SI" in pins and "SE" in pins}
    chains, faults, visited = [], [], set()
    for chain in range(CHAINS):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        end_net = nets.find(port_out)
        net, parity, flops = port_in, 0, []
        ended = False
        while len(flops) <= len(scan_flops):
            reached, seen = nets.reach(net)
            if end_net in seen:
                ended = True
                break
            inputs = [(name, extra) for name, pin, extra in reached if pin == "SI"]
            if len(inputs) != 1:
                faults.append(f"chain {chain}: {len(inputs)} scan inputs after {len(flops)} flops")
                break
            name, extra = inputs[0]
            if name in visited:
                faults.append(f"chain {chain}: flop {name} is in two chains or a loop")
                break
            visited.add(name)
            flops.append(name)
            cell, pins = design["instances"][name]
            output = "QN" if pins.get("QN") else "Q"
            parity ^= extra ^ (output == "QN")
            net = pins.get(output)
            if not net:
                faults.append(f"chain {chain}: flop {name} drives nothing")
                break
        if ended:
            parity ^= output_parity(nets, net, end_net)
        elif not any(fault.startswith(f"chain {chain}:") for fault in faults):
            faults.append(f"chain {chain}: does not reach {port_out}")
        chains.append({"chain": chain, "flops": flops, "invert": parity, "ended": ended})
    missing = len(scan_flops - visited)
    if missing:
        faults.append(f"{missing} of {len(scan_flops)} scan flops in no chain")
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops, not balanced within one")
    return chains, faults, len(scan_flops)


def output_parity(nets, start, end_net):
    """Inversions on the way from a chain's last net to its output port."""
    todo, seen = [(nets.find(start), 0)], set()
    while todo:
        net, parity = todo.pop()
        if net == end_net:
            return parity
        if net in seen:
            continue
        seen.add(net)
        for name, pin in nets.loads.get(net, []):
            cell, pins = nets.instances[name]
            kind = PASS_CELLS.match(cell)
            if kind and len(pins) == 2:
                output = [other for other in pins if other != pin][0]
                todo.append((nets.find(pins[output]), parity ^ (kind.group(1) in ("INV", "CKINV"))))
    raise NetlistError("scan output lost between trace and parity count")


# --------------------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------------------

def cell_models(folder):
    models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))
    if not models:
        raise NetlistError(f"no cell models in {folder}")
    return models


# The bench runs under a thousand cycles, so build time decides. Without
# optimisation the C++ of the full netlist builds about three times faster.
def simulate(arguments, netlist, models, chains):
    build = os.path.join(arguments.work_dir, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift_tb",
               "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               BENCH, netlist] + models
    log_path = os.path.join(arguments.work_dir, "build.log")
    with open(log_path, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        raise NetlistError(f"the shift bench did not build, see {log_path}")

    longest = max(len(chain["flops"]) for chain in chains)
    plusargs = [f"+period_ns={arguments.period_ns}", f"+cycles={longest + PATTERN_BITS}", "+verilator+rand+reset+2"]
    for chain in chains:
        plusargs.append(f"+length_{chain['chain']}={len(chain['flops'])}")
        plusargs.append(f"+invert_{chain['chain']}={chain['invert']}")
    log_path = os.path.join(arguments.work_dir, "shift.log")
    with open(log_path, "w") as log:
        ran = subprocess.run([os.path.join(build, "scan_shift_tb")] + plusargs,
                             stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(log_path) as log:
        lines = [line.rstrip() for line in log]
    for line in lines:
        if line.startswith(("CHAIN", "SHIFT")):
            print(line)
    if ran.returncode != 0 or not lines or "SHIFT PASS" not in lines:
        return False
    return True


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("work_dir")
    parser.add_argument("--cells", required=True, help="folder of cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--edit", help="script and options that write an edited copy of the netlist")
    parser.add_argument("--top", default="viq")
    parser.add_argument("--period-ns", default="10")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.work_dir, exist_ok=True)

    try:
        netlist = arguments.netlist
        if arguments.edit:
            netlist = os.path.join(arguments.work_dir, "edited.v")
            edit = shlex.split(arguments.edit)
            subprocess.run([sys.executable] + edit + [arguments.netlist, netlist], check=True)
        models = cell_models(arguments.cells) + arguments.model
        design = read_netlist(netlist, arguments.top)
        chains, faults, flop_count = trace_chains(design, read_directions(models))

        print(f"{'chain':<6} {'flops':>6} {'invert':>6}  first and last flop")
        for chain in chains:
            flops = chain["flops"] or ["-"]
            print(f"{chain['chain']:<6} {len(chain['flops']):>6} {chain['invert']:>6}  {flops[0]} ... {flops[-1]}")
        print(f"scan flops in the netlist: {flop_count}")
        for fault in faults:
            print(f"FAULT {fault}")
        if faults:
            print("SCAN CHECK FAIL (trace)")
            return 1

        if not simulate(arguments, netlist, models, chains):
            print("SCAN CHECK FAIL (shift)")
            return 1
    except (NetlistError, OSError, subprocess.SubprocessError) as error:
        print(f"SCAN CHECK FAIL: {error}")
        return 1

    print("SCAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
