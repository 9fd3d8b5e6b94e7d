#!/usr/bin/env python3
# ==========================================================================
# handoff_lib.py : hand-off Liberty model of viq at one corner
# ==========================================================================
"""Head the raw model and mark its estimated and bounded pins.

Usage: handoff_lib.py RAW_LIB NOTES_TSV CORNER COMMIT OUT_LIB
"""

import argparse
import re
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

CHECK_WORDS = {
    "setup": "setup",
    "hold": "hold",
    "late": "late clock to output",
    "early": "early clock to output",
}


class LibertyError(Exception):
    pass


def read_notes(path):
    """Comments to put before each marked pin."""
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["port", "note", "detail"]:
        raise LibertyError(f"{path}: unexpected header")
    comments, estimated, bounded = {}, set(), set()
    for line, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != 3 or fields[1] not in (*CHECK_WORDS, "shares") or not fields[2]:
            raise LibertyError(f"{path}:{line}: cannot read {row!r}")
        port, note, detail = fields
        if note == "shares":
            bounded.add(port)
            text = f"bound: shares a gate with {detail}"
        else:
            estimated.add(port)
            text = f"estimate: {CHECK_WORDS[note]} path through {detail}"
        comments.setdefault(port, []).append(text)
    return comments, estimated, bounded


def attribute(text, name):
    found = re.search(rf"^\s*{name}\s*:\s*([^;]+);", text, re.MULTILINE)
    if not found:
        raise LibertyError(f"the raw model has no {name}")
    return found.group(1).strip()


def header(corner, commit, text, estimated, bounded):
    voltage = float(attribute(text, "nom_voltage"))
    temperature = float(attribute(text, "nom_temperature"))
    rule = "=" * 74
    lines = [
        f"/* {rule}",
        f"   viq_{corner}.lib : timing model of viq at the {corner} corner",
        f"   {rule} */",
        "",
        "/* generator  scripts/handoff_lib.tcl, scripts/handoff_lib.py",
        f"   layout     commit {commit}",
        f"   corner     {corner} ({CORNERS[corner]}, {voltage:g} V, {temperature:g} C), extracted parasitics",
        "   mode       functional, scan_en held at 0",
        "",
        "   The model gives input setup and hold against clk, clock to output,",
        "   pin capacitances and the clock pin of the routed block. It leaves",
        "   out power tables, the paths between registers inside the block,",
        "   and the scan shift mode. Port drivers are not counted, because the",
        "   model is written from the constraints without set_driving_cell.",
        "",
        "   Setup and hold figures include the block's derates (0.95 and 1.05",
        "   on cells and wires, 0.90 and 1.10 on the register files' arcs and",
        "   1.10 on their setup and hold checks) but not its clock",
        "   uncertainty, which the top adds. The arcs to the outputs",
        "   are nominal, so the top's own derates apply to them.",
        "   Groups with an sdf_cond hold the early times.",
        "",
    ]
    if estimated:
        paragraph = (f"The register files have a typical view only. Pins marked 'estimate' ({len(estimated)})"
                     " have a worst path through one of them.")
    else:
        paragraph = "No port has a worst path through a register file, so no figure rests on their typical-only view."
    lines += textwrap.wrap(paragraph, width=72, initial_indent="   ", subsequent_indent="   ")
    if bounded:
        paragraph = (f"Pins marked 'bound' ({', '.join(sorted(bounded))}) share a gate with another output."
                     " A single arc cannot follow the other port's load, so their late figures are upper"
                     " and their early figures lower bounds.")
        lines += [""] + textwrap.wrap(paragraph, width=72, initial_indent="   ", subsequent_indent="   ")
    lines[-1] += " */"
    return lines + [""]


def build(raw, notes, corner, commit):
    if corner not in CORNERS:
        raise LibertyError(f"unknown corner {corner}")
    text = raw.read_text()
    marks, estimated, bounded = read_notes(notes)

    lines = [line for line in text.splitlines() if not re.fullmatch(r"\s*/\*\s*generated-by:.*\*/\s*", line)]
    if not any(line.startswith(f"library (viq_{corner})") for line in lines):
        raise LibertyError(f"{raw}: no library viq_{corner}")

    out = header(corner, commit, text, estimated, bounded)
    seen = set()
    for line in lines:
        found = re.fullmatch(r'(\s*)pin\("([^"]+)"\)\s*\{', line)
        if found and found.group(2) in marks:
            name = found.group(2)
            seen.add(name)
            for comment in marks[name]:
                out.append(f"{found.group(1)}/* {comment} */")
        out.append(line)
    missing = sorted(set(marks) - seen)
    if missing:
        raise LibertyError(f"{raw}: no pin for the marked ports {', '.join(missing[:5])}")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", type=Path)
    parser.add_argument("notes", type=Path)
    parser.add_argument("corner")
    parser.add_argument("commit")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    try:
        text = build(args.raw, args.notes, args.corner, args.commit)
    except (LibertyError, OSError, ValueError) as error:
        print(f"handoff_lib: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
