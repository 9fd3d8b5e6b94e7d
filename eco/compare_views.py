#!/usr/bin/env python3
# ==========================================================================
# compare_views.py : ECO views against release 1.2's, port by port
# ==========================================================================

# ECO 1 of release 1.3, kept outside the build and CI: the Makefile does
# not include eco/. It runs at commit 556559b, on release 1.2's layout,
# where rtl/ and tb/ are release 1.2's and the patches apply.
"""Usage: compare_views.py OLD_DIR NEW_DIR OUT

OLD_DIR and NEW_DIR hold viq.lef and viq_{slow,typical,fast}.lib. The LEF
bodies must be equal once the comment lines are dropped, and every model
must have the same pins with the same directions. The report lists, for
each corner, every port whose capacitance or timing tables moved by more
than the tolerances below, with the largest change. Prints one VIEW COMPARE line and exits 1 on a failure.
"""

import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")

# Changes below these are extraction noise of rerouted neighbours
TABLE_TOLERANCE = 0.5
CAP_TOLERANCE = 0.05


def lef_body(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("#")]


def read_pins(path):
    """{pin: (direction, capacitance, {(related pin or -, timing type, table): [values]})}."""
    text = path.read_text()
    starts = [match for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.MULTILINE)]
    if not starts:
        raise ValueError(f"{path}: no pins")
    pins = {}
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.]+)", body, re.MULTILINE)
        if not direction:
            raise ValueError(f"{path}: pin {match.group(1)} has no direction")
        tables = {}
        for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                raise ValueError(f"{path}: pin {match.group(1)} has a timing group without a type")
            source = related.group(1) if related else "-"
            for table, values in re.findall(r"(\w+)\(\w+\)\s*\{\s*values\(([^;]*)\);", group):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                tables[(source, kind.group(1), table)] = numbers
        pins[match.group(1)] = (direction.group(1),
                                float(capacitance.group(1)) if capacitance else None, tables)
    return pins


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    old_dir, new_dir, out = (Path(argument) for argument in sys.argv[1:])
    failures = []
    lines = []

    if lef_body(old_dir / "viq.lef") != lef_body(new_dir / "viq.lef"):
        failures.append("the LEF bodies differ")
    lines.append(f"LEF body: {'equal' if 'the LEF bodies differ' not in failures else 'DIFFERS'}")
    lines.append("")

    for corner in CORNERS:
        old = read_pins(old_dir / f"viq_{corner}.lib")
        new = read_pins(new_dir / f"viq_{corner}.lib")
        if set(old) != set(new):
            failures.append(f"{corner}: pins differ: {sorted(set(old) ^ set(new))[:5]}")
            continue
        moved = []
        for pin in sorted(old):
            old_direction, old_cap, old_tables = old[pin]
            new_direction, new_cap, new_tables = new[pin]
            if old_direction != new_direction:
                failures.append(f"{corner}: {pin} is {new_direction}, was {old_direction}")
            if set(old_tables) != set(new_tables):
                failures.append(f"{corner}: {pin} has other timing arcs")
                continue
            cap_change = abs((new_cap or 0.0) - (old_cap or 0.0))
            worst = (0.0, "")
            for key, values in old_tables.items():
                if len(values) != len(new_tables[key]):
                    failures.append(f"{corner}: {pin} {key[1]} table changed size")
                    continue
                for before, after in zip(values, new_tables[key]):
                    if abs(after - before) > abs(worst[0]):
                        worst = (after - before, f"{key[1]} {key[2]}")
            if cap_change > CAP_TOLERANCE or abs(worst[0]) > TABLE_TOLERANCE:
                moved.append((pin, cap_change, worst))
        lines.append(f"{corner}: {len(old)} pins, same names and directions, {len(moved)} ports changed"
                     f" by more than {CAP_TOLERANCE} fF or {TABLE_TOLERANCE} ps")
        lines.append(f"  {'port':<28} {'cap (fF)':>9} {'largest table change (ps)':>26}  arc")
        for pin, cap_change, (change, arc) in moved:
            lines.append(f"  {pin:<28} {cap_change:>9.4f} {change:>26.2f}  {arc}")
        lines.append("")

    verdict = "VIEW COMPARE FAIL: " + "; ".join(failures) if failures else "VIEW COMPARE PASS"
    lines.append(verdict)
    Path(out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-40:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
