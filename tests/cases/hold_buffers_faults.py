#!/usr/bin/env python3
# ==========================================================================
# hold_buffers_faults.py : small layouts for the hold-buffer count
# ==========================================================================
"""Usage: hold_buffers_faults.py DIR

Writes good.def, with one hold buffer of each path class and a chain of
two across leaves, and three broken copies of it: no_components.def,
no_nets.def and unknown_master.def.
"""

import os
import sys

FLOP = "SDFHx1_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_L"

COMPONENTS = [
    ("leaf_a", "BUFx4_ASAP7_75t_L"),
    ("leaf_b", "BUFx4_ASAP7_75t_L"),
    ("pin_flop", FLOP),
    ("first", FLOP),
    ("second", FLOP),
    ("third", FLOP),
    ("fourth", FLOP),
    ("gate", AND),
    ("hold1", BUFFER),
    ("hold2", BUFFER),
    ("hold3", BUFFER),
    ("hold4", BUFFER),
    ("eco_hold_0", BUFFER),
    ("hold5", BUFFER),
]

PINS = [("clk", "INPUT"), ("data_in", "INPUT"), ("scan_in[0]", "INPUT"),
        ("scan_en", "INPUT"), ("data_out", "OUTPUT")]

NETS = [
    ("clk", ["PIN clk", "leaf_a A", "leaf_b A"]),
    ("clock_a", ["leaf_a Y", "pin_flop CLK", "first CLK", "second CLK"]),
    ("clock_b", ["leaf_b Y", "third CLK", "fourth CLK"]),
    ("scan_en", ["PIN scan_en", "pin_flop SE", "first SE", "second SE", "third SE", "fourth SE"]),
    # input port to its pin register
    ("data_in", ["PIN data_in", "hold1 A"]),
    ("data_in_hold", ["hold1 Y", "pin_flop D"]),
    # scan_in port to the first flop of the chain
    ("scan_in[0]", ["PIN scan_in[0]", "hold2 A"]),
    ("scan_in_hold", ["hold2 Y", "pin_flop SI"]),
    # chain link within leaf a
    ("pin_q", ["pin_flop QN", "hold3 A", "gate A"]),
    ("pin_q_hold", ["hold3 Y", "first SI"]),
    # chain link from leaf a to leaf b through two buffers
    ("first_q", ["first QN", "hold4 A", "gate B", "second D"]),
    ("first_q_hold", ["hold4 Y", "eco_hold_0 A"]),
    ("first_q_eco", ["eco_hold_0 Y", "third SI"]),
    # functional path into a register
    ("gate_y", ["gate Y", "hold5 A"]),
    ("gate_y_hold", ["hold5 Y", "third D"]),
    ("second_q", ["second QN", "second SI", "fourth D"]),
    ("third_q", ["third QN", "fourth SI"]),
    ("fourth_q", ["fourth QN", "PIN data_out"]),
]


def write(path, components=True, nets=True, master_of=None):
    master_of = master_of or {}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 10000 ) ;"]
    if components:
        lines.append(f"COMPONENTS {len(COMPONENTS)} ;")
        for name, master in COMPONENTS:
            lines.append(f"    - {name} {master_of.get(name, master)} + PLACED ( 0 0 ) N ;")
        lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PINS)} ;")
    for name, direction in PINS:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
    lines.append("END PINS")
    if nets:
        lines.append(f"NETS {len(NETS)} ;")
        for name, terminals in NETS:
            text = " ".join(f"( {terminal} )" for terminal in terminals)
            lines.append(f"    - {name} {text} + USE SIGNAL ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "good.def"))
    write(os.path.join(folder, "no_components.def"), components=False)
    write(os.path.join(folder, "no_nets.def"), nets=False)
    write(os.path.join(folder, "unknown_master.def"), master_of={"hold5": "BUFx2_ASAP7_75t_Q"})


if __name__ == "__main__":
    main()
