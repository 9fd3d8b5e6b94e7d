#!/usr/bin/env python3
# ==========================================================================
# xprop_reset_cut.py : netlist whose disp_ready register has no reset
# ==========================================================================
"""Copy a netlist with the register behind disp_ready holding its start
value: its D input is fed from its own output, so reset never reaches it.

Usage: xprop_reset_cut.py NETLIST OUT
"""

import re
import sys

PORT = "disp_ready"

netlist, out = sys.argv[1:3]
with open(netlist) as stream:
    text = stream.read()

# Instances with their connections, and the aliases of assign statements
instances = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    cell, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
    instances.append((cell, name, {pin: net.strip() for pin, net in pins.items()}, match))
aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE))


def driver(net):
    for cell, name, pins, match in instances:
        for pin in ("Y", "Q", "QN"):
            if pins.get(pin) == net:
                return cell, name, pins, match
    return None


# Back from the port through buffers and inverters to the register
net = aliases.get(PORT, PORT)
for _ in range(16):
    found = driver(net)
    if found is None:
        sys.exit(f"no driver of {net}")
    cell, name, pins, match = found
    if "CLK" in pins and "D" in pins:
        break
    if not re.match(r"(BUF|HB|INV)", cell):
        sys.exit(f"{PORT} is driven by {cell} {name}, not a register")
    net = pins["A"]
else:
    sys.exit(f"no register found behind {PORT}")

# D from its own value: Q directly, or QN through an inverter
output = "QN" if "QN" in pins else "Q"
statement = re.sub(r"\.D\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".D(xprop_hold)", match.group(0))
hold = "\n"
if output == "QN":
    flavour = re.search(r"_ASAP7_75t_(\w+)$", cell).group(1)
    hold += f"  INVx1_ASAP7_75t_{flavour} xprop_hold_inv (.A({pins['QN']} ), .Y(xprop_hold));\n"
else:
    hold += f"  assign xprop_hold = {pins['Q']} ;\n"
print(f"register {name} ({cell}) behind {PORT} holds its start value")

text = text[:match.start()] + "\n  wire xprop_hold;\n" + statement + hold + text[match.end():]
with open(out, "w") as stream:
    stream.write(text)
