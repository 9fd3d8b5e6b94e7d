#!/usr/bin/env python3
# ==========================================================================
# view_faults.py : hand-off views with one planted fault
# ==========================================================================
"""Copy a built LEF or Liberty view with one fault planted.

Usage: view_faults.py --fault moved-pin|flipped-pin|missing-pin|changed-arc VIEW OUT

moved-pin shifts the box of disp_ready in the LEF by 0.48 um along the
west edge. flipped-pin turns disp_ready into an input in the Liberty,
missing-pin takes vc_c0_valid out of it, and changed-arc adds 150 ps to
the setup of wb_p0_valid against clk.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=("moved-pin", "flipped-pin", "missing-pin", "changed-arc"), required=True)
parser.add_argument("view")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.view) as stream:
    text = stream.read()


def liberty_pin(name):
    """Span of a pin group, braces balanced."""
    found = re.search(rf'^\s*pin\("{re.escape(name)}"\)\s*\{{', text, re.MULTILINE)
    if not found:
        sys.exit(f"no pin {name} in {arguments.view}")
    depth = 0
    for index in range(found.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return found.start(), index + 1
    sys.exit(f"pin {name} of {arguments.view} is not closed")


if arguments.fault == "moved-pin":
    found = re.search(r"^(\s*PIN disp_ready\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)", text, re.MULTILINE | re.DOTALL)
    if not found:
        sys.exit(f"no pin disp_ready in {arguments.view}")
    x0, y0, x1, y1 = (float(value) for value in found.groups()[1:])
    moved = f"{x0:g} {y0 + 0.48:.3f} {x1:g} {y1 + 0.48:.3f}"
    text = text[:found.start()] + found.group(1) + moved + text[found.end():]
    print(f"{arguments.fault}: disp_ready moved from y {y0:g} to {y0 + 0.48:.3f}")

elif arguments.fault == "flipped-pin":
    start, end = liberty_pin("disp_ready")
    group, count = re.subn(r"direction : output;", "direction : input;", text[start:end], count=1)
    if count != 1:
        sys.exit(f"disp_ready is no output in {arguments.view}")
    text = text[:start] + group + text[end:]
    print(f"{arguments.fault}: disp_ready turned into an input")

elif arguments.fault == "missing-pin":
    start, end = liberty_pin("vc_c0_valid")
    text = text[:start] + text[end:]
    print(f"{arguments.fault}: vc_c0_valid taken out")

else:
    start, end = liberty_pin("wb_p0_valid")
    group = text[start:end]
    setup = re.search(r"timing_type : setup_rising;(.*?)\n      \}", group, re.DOTALL)
    if not setup:
        sys.exit(f"wb_p0_valid has no setup arc in {arguments.view}")
    changed = re.sub(r'values\("([^;]*?)"\);',
                     lambda values: re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                                           lambda number: f"{float(number.group(0)) + 150:g}", values.group(0)),
                     setup.group(0), flags=re.DOTALL)
    if changed == setup.group(0):
        sys.exit(f"no table in the setup arc of wb_p0_valid in {arguments.view}")
    group = group[:setup.start()] + changed + group[setup.end():]
    text = text[:start] + group + text[end:]
    print(f"{arguments.fault}: setup of wb_p0_valid raised by 150 ps")

with open(arguments.out, "w") as stream:
    stream.write(text)
