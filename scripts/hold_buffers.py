#!/usr/bin/env python3
# ==========================================================================
# hold_buffers.py : hold buffers of a layout DEF, by path class
# ==========================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

# Hold repair names its buffers holdN and the hold ECO eco_hold_N. Nothing
# else in the flow uses either prefix.
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+)$")

CLASSES = [
    ("input", "input ports to pin registers"),
    ("input_other", "input ports to other loads"),
    ("scan_in", "scan_in ports"),
    ("scan_leaf", "scan paths within one leaf"),
    ("scan_across", "scan paths across leaves"),
    ("func_reg", "functional, to register D"),
    ("func_macro", "functional, to macro inputs"),
    ("func_other", "functional, other loads"),
]


class DefError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}

    @property
    def register(self):
        return "CLK" in self.pins and ("QN" in self.pins or "Q" in self.pins)


def default_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise DefError("neither PLATFORM_DIR nor FLOW_HOME is set, so no LEF can be found")
        platform = os.path.join(flow_home, "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))
    return lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"LEF {path} not found")
        found = 0
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    found += 1
                    pin = None
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None and len(words) > 1:
                    master.block = words[1] == "BLOCK"
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                    master.area = master.width * master.height
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = None
                elif key == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        if master.area is None:
                            raise DefError(f"{path}: macro {master.name} has no SIZE")
                        master = None
        if found == 0:
            raise DefError(f"LEF {path} holds no MACRO")
    return masters


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.master_of = {}
        self.port_direction = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(handle, section, whole):
    # Yields each '- name ...' statement with its first line number. Unless
    # whole is set, the text stops at the first '+', so that the routing of
    # a net is skipped unread.
    text = None
    start = 0
    routing = False
    for number, line in handle:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if text is not None:
                raise DefError(f"line {number}: {section} ends inside a statement")
            return
        if text is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise DefError(f"line {number}: unparsed line in {section}: {stripped[:60]}")
            text, start, routing = "", number, False
        if whole:
            text += " " + stripped.rstrip(";")
        elif not routing:
            if stripped.startswith("+"):
                head = ""
            else:
                head = stripped.split(" + ", 1)[0]
            if head != stripped:
                routing = True
            text += " " + head.rstrip(";")
        if stripped.endswith(";"):
            yield start, text.strip()
            text = None
    raise DefError(f"{section} has no END line")


def read_def(path, masters):
    if not os.path.isfile(path):
        raise DefError(f"DEF {path} not found")
    layout = Layout()
    declared = {}
    parsed = Counter()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if len(words) != 3 or words[2] != ";" or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            if section == "NETS" and "COMPONENTS" not in declared:
                raise DefError(f"{path} has no COMPONENTS section ahead of NETS")
            declared[section] = int(words[1])
            for start, text in statements(lines, section, section == "PINS"):
                parsed[section] += 1
                if section == "COMPONENTS":
                    read_component(layout, masters, start, text)
                elif section == "PINS":
                    read_pin(layout, start, text)
                else:
                    read_net(layout, masters, start, text)

    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise DefError(f"{path} has no {section} section")
        if parsed[section] != declared[section]:
            raise DefError(f"{path}: {section} declares {declared[section]} entries, {parsed[section]} read")
    return layout


def read_component(layout, masters, start, text):
    words = text.split()
    if len(words) < 3:
        raise DefError(f"line {start}: component without a master")
    name, master = words[1], words[2]
    if master not in masters:
        raise DefError(f"line {start}: component {name} has master {master}, which no LEF defines")
    layout.master_of[name] = masters[master]


def read_pin(layout, start, text):
    name = text.split()[1]
    match = re.search(r"\+ DIRECTION (\w+)", text)
    if match is None:
        raise DefError(f"line {start}: port {name} has no direction")
    layout.port_direction[name] = match.group(1)


def read_net(layout, masters, start, text):
    words = text.split(None, 2)
    net = words[1]
    for inst, pin in CONNECTION.findall(words[2] if len(words) > 2 else ""):
        if inst == "PIN":
            direction = layout.port_direction.get(pin)
            if pin not in layout.port_direction:
                raise DefError(f"line {start}: net {net} names port {pin}, which PINS lacks")
            terminal = ("PIN", pin)
        else:
            master = layout.master_of.get(inst)
            if master is None:
                raise DefError(f"line {start}: net {net} names instance {inst}, which COMPONENTS lacks")
            if pin not in master.pins:
                raise DefError(f"line {start}: net {net} names pin {pin} that {master.name} lacks")
            direction = master.pins[pin]
            terminal = (inst, pin)
            layout.net_of[terminal] = net
        if direction is None:
            raise DefError(f"line {start}: no direction known for {inst} {pin}")
        if direction == "OUTPUT" and inst != "PIN" or direction == "INPUT" and inst == "PIN":
            if net in layout.driver:
                raise DefError(f"line {start}: net {net} has two drivers")
            layout.driver[net] = terminal
        else:
            layout.loads[net].append(terminal)


# --------------------------------------------------------------------------
# Tracing and classes
# --------------------------------------------------------------------------

def is_hold(name):
    return HOLD_NAME.match(name) is not None


def buffer_pins(master):
    inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise DefError(f"hold buffer master {master.name} is not a one-input buffer")
    return inputs[0], outputs[0]


def trace_back(layout, name):
    seen = set()
    while True:
        if name in seen:
            raise DefError(f"hold buffers {name} and others form a loop")
        seen.add(name)
        in_pin, _ = buffer_pins(layout.master_of[name])
        net = layout.net_of.get((name, in_pin))
        if net is None or net not in layout.driver:
            raise DefError(f"hold buffer {name} has an undriven input")
        driver = layout.driver[net]
        if driver[0] != "PIN" and is_hold(driver[0]):
            name = driver[0]
            continue
        return driver


def trace_forward(layout, name):
    found = []
    stack = [name]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            raise DefError(f"hold buffers {current} and others form a loop")
        seen.add(current)
        _, out_pin = buffer_pins(layout.master_of[current])
        net = layout.net_of.get((current, out_pin))
        if net is None or not layout.loads.get(net):
            raise DefError(f"hold buffer {current} drives no load")
        for load in layout.loads[net]:
            if load[0] != "PIN" and is_hold(load[0]):
                stack.append(load[0])
            else:
                found.append(load)
    return found


def through_buffers(layout, driver):
    # Repair puts ordinary buffers and inverter pairs on some chain links,
    # so a scan input is traced back through them to its register.
    seen = set()
    while driver[0] != "PIN" and driver[0] not in seen:
        seen.add(driver[0])
        master = layout.master_of[driver[0]]
        if not master.name.startswith(("BUF", "INV", "HB")):
            break
        in_pin, _ = buffer_pins(master)
        net = layout.net_of.get((driver[0], in_pin))
        if net is None or net not in layout.driver:
            raise DefError(f"{driver[0]} on a scan path has an undriven input")
        driver = layout.driver[net]
    return driver


def classify(layout, name):
    driver = trace_back(layout, name)
    loads = trace_forward(layout, name)

    def register_pin(terminal, pins):
        return terminal[0] != "PIN" and layout.master_of[terminal[0]].register and terminal[1] in pins

    if all(register_pin(load, ("SI",)) for load in loads):
        driver = through_buffers(layout, driver)

    if driver[0] == "PIN":
        if driver[1].startswith("scan_in"):
            return "scan_in"
        if all(register_pin(load, ("D",)) for load in loads):
            return "input"
        return "input_other"

    if register_pin(driver, ("Q", "QN")) and all(register_pin(load, ("SI",)) for load in loads):
        leaf = layout.net_of.get((driver[0], "CLK"))
        if leaf is None:
            raise DefError(f"register {driver[0]} has no clock net")
        if all(layout.net_of.get((load[0], "CLK")) == leaf for load in loads):
            return "scan_leaf"
        return "scan_across"

    if all(register_pin(load, ("D",)) for load in loads):
        return "func_reg"
    if any(load[0] != "PIN" and layout.master_of[load[0]].block for load in loads):
        return "func_macro"
    return "func_other"


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(path, layout):
    holds = sorted(name for name in layout.master_of if is_hold(name))
    counts = Counter()
    areas = Counter()
    by_source = Counter()
    masters = Counter()
    for name in holds:
        kind = classify(layout, name)
        source = "eco" if name.startswith("eco_hold_") else "repair"
        area = layout.master_of[name].area
        counts[kind] += 1
        areas[kind] += area
        by_source[kind, source] += 1
        masters[layout.master_of[name].name] += 1

    lines = [f"Hold buffers of {path}", ""]
    lines.append("Rule: instances named holdN (hold repair) or eco_hold_N (hold ECO)")
    lines.append("")
    lines.append(f"{'class':<34} {'repair':>7} {'eco':>7} {'count':>7} {'area um2':>10}")
    for kind, title in CLASSES:
        lines.append(f"{title:<34} {by_source[kind, 'repair']:>7} {by_source[kind, 'eco']:>7} "
                     f"{counts[kind]:>7} {areas[kind]:>10.2f}")
    repair = sum(value for (kind, source), value in by_source.items() if source == "repair")
    eco = sum(value for (kind, source), value in by_source.items() if source == "eco")
    lines.append(f"{'total':<34} {repair:>7} {eco:>7} {len(holds):>7} {sum(areas.values()):>10.2f}")
    lines.append("")
    lines.append(f"{'master':<34} {'count':>7}")
    for master, count in sorted(masters.items()):
        lines.append(f"{master:<34} {count:>7}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count and classify the hold buffers of a layout DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", metavar="REPORT")
    parser.add_argument("--lef", action="append", help="LEF to read instead of the kit's cell and macro LEFs")
    parser.add_argument("--limit", type=int, help="fail above this many hold buffers")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef or default_lefs())
        layout = read_def(args.def_file, masters)
        lines = report(args.def_file, layout)
    except DefError as error:
        print(f"HOLD BUFFERS FAIL: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text)
    if args.limit is not None:
        total = sum(1 for name in layout.master_of if is_hold(name))
        verdict = "PASS" if total <= args.limit else "FAIL"
        print(f"HOLD BUFFERS {verdict}: {total} hold buffers, at most {args.limit}")
        if verdict == "FAIL":
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
