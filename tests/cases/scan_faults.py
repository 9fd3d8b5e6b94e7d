#!/usr/bin/env python3
# ==========================================================================
# scan_faults.py : netlist with one broken scan chain
# ==========================================================================
"""Copy a netlist with one scan flop faulted.

Usage: scan_faults.py --fault enable|cut NETLIST OUT

enable ties the scan enable of a flop in mid-chain low, which the trace
cannot see and the shift must catch. cut ties its scan input low, which
breaks the chain for the trace.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=("enable", "cut"), required=True)
parser.add_argument("netlist")
parser.add_argument("out")
arguments = parser.parse_args()

with open(arguments.netlist) as stream:
    text = stream.read()

# The 500th scan flop lies inside some chain, away from its ends
flops = list(re.finditer(r"^\s*SDF\w+\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if len(flops) < 1000:
    sys.exit(f"only {len(flops)} scan flops in {arguments.netlist}")
flop = flops[500]
pin = "SE" if arguments.fault == "enable" else "SI"
statement, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", flop.group(0))
if count != 1:
    sys.exit(f"no {pin} connection on {flop.group(0).split()[1]}")
print(f"{arguments.fault}: {pin} of {flop.group(0).split()[1]} tied low")

with open(arguments.out, "w") as stream:
    stream.write(text[:flop.start()] + statement + text[flop.end():])
