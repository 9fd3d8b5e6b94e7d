#!/usr/bin/env python3
# ==========================================================================
# activity_saif.py : workload activity of the final netlist as SAIF
# ==========================================================================
"""Usage: activity_saif.py ACTIVITY_TCL START_NS END_NS DESIGN OUT_SAIF

ACTIVITY_TCL is the activity file of the sign-off power check, which sets
each pin's toggle rate (per second) and share of time high over the
workload's window. Writes the same figures as SAIF over that window, one
instance a cell with its pins as nets, the form that OpenSTA's read_saif
takes, and one net a port. Exits 1 on a line it cannot read.
"""

import math
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ESCAPED = re.compile(r"([^A-Za-z0-9_])")


def escape(name):
    return ESCAPED.sub(r"\\\1", name)


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    path, start, end, design, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4], sys.argv[5]
    duration_ps = round((end - start) * 1000)
    if duration_ps <= 0:
        print(f"ACTIVITY FAIL: empty window {start} to {end} ns")
        return 1

    ports, cells = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ENTRY.match(line)
            if not match:
                print(f"ACTIVITY FAIL: {path}:{number}: cannot read {line[:80]}")
                return 1
            name = match.group(1).replace("\\", "")
            try:
                rate, high = float(match.group(2)), float(match.group(3))
            except ValueError:
                print(f"ACTIVITY FAIL: {path}:{number}: cannot read {line[:80]}")
                return 1
            if not (math.isfinite(rate) and math.isfinite(high)) or rate < 0 or not 0 <= high <= 1:
                print(f"ACTIVITY FAIL: {path}:{number}: value out of range in {line[:80]}")
                return 1
            toggles = round(rate * (end - start) * 1e-9)
            one = round(high * duration_ps)
            figures = (duration_ps - one, one, toggles)
            if "." in name:
                cell, pin = name.rsplit(".", 1)
                cells.setdefault(cell, {})[pin] = figures
            else:
                ports[name] = figures
    if not cells or not ports:
        print(f"ACTIVITY FAIL: {path} has no cell pins or no ports")
        return 1

    def figures_text(figures):
        return f"(T0 {figures[0]}) (T1 {figures[1]}) (TC {figures[2]})"

    with open(out, "w") as stream:
        stream.write("(SAIFILE\n")
        stream.write('(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        stream.write(f'(DESIGN "{design}")\n(PROGRAM_NAME "scripts/activity_saif.py")\n')
        stream.write("(DIVIDER / )\n(TIMESCALE 1 ps)\n")
        stream.write(f"(DURATION {duration_ps})\n")
        stream.write(f"(INSTANCE {design}\n  (NET\n")
        for port in sorted(ports):
            stream.write(f"    ({escape(port)} {figures_text(ports[port])})\n")
        stream.write("  )\n")
        for cell in sorted(cells):
            stream.write(f"  (INSTANCE {escape(cell)}\n    (NET\n")
            for pin in sorted(cells[cell]):
                stream.write(f"      ({pin} {figures_text(cells[cell][pin])})\n")
            stream.write("    )\n  )\n")
        stream.write(")\n)\n")
    print(f"ACTIVITY DONE: {out}, {len(ports)} ports and {sum(len(p) for p in cells.values())} pins"
          f" of {len(cells)} cells over {start:g} to {end:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
