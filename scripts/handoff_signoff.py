#!/usr/bin/env python3
# ==========================================================================
# handoff_signoff.py : sign-off products for the hand-off
# ==========================================================================
"""Copy the drop tables and maps and the workload's activity of each grade.

Usage: handoff_signoff.py --layout-def DEF --grade NAME RUN_DIR IR_DIR [--grade ...]
                          --before-maps VDD.png VSS.png --before-tables VDD.csv VSS.csv
                          --out HANDOFF_DIR --status STATUS_JSON

RUN_DIR is a grade's sign-off output folder (report.json, activity/) and
IR_DIR the folder of its voltage tables. Their products go to
HANDOFF_DIR/grade_NAME, and only if the run read DEF. What is missing is
written to STATUS_JSON for the manifest, never taken from an older
hand-off.
"""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
IR_MAPS = Path(__file__).with_name("ir_maps.py")
ACTIVITY_SAIF = Path(__file__).with_name("activity_saif.py")

# Power and drop figures of each grade
FIGURES = re.compile(r"(\w+_)?power_mw$|workload_(ns|energy_nj)$|ir_drop_(mv|pct)$")


class SignoffError(Exception):
    pass


def verdict_line(report):
    """The closing line of the run, as sign-off prints it."""
    checks = report.get("checks", {})
    named = lambda *states: sorted(name for name, check in checks.items() if check.get("status") in states)
    parts = [f"{len(named('pass'))} passed"]
    for words, names in (("failed", named("fail", "error")), ("open", named("open")),
                         ("not applicable", named("n/a")), ("not run", report.get("not_run") or [])):
        if names:
            parts.append(f"{words}: {', '.join(names)}")
    return f"SIGNOFF {report['verdict']} {report.get('name', '?')}: {'; '.join(parts)}"


def read_run(run):
    path = run / "report.json"
    if not path.is_file():
        return None
    try:
        report = json.loads(path.read_text())
        report["verdict"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise SignoffError(f"{path}: cannot read the verdict ({error})") from None
    return report


def activity_window(report):
    """Workload, start and end of the counted window (ns) and the clock periods."""
    power = report.get("checks", {}).get("power")
    length = report.get("figures", {}).get("workload_ns")
    if not power or length is None:
        raise SignoffError("the run has no power check or no workload_ns figure")
    start, end = 0.0, float(length)
    for note in power.get("notes", []):
        found = re.search(r"activity is counted from (\S+) to (\S+) ns", note)
        if found:
            start, end = float(found.group(1)), float(found.group(2))
    workload, periods = None, {}
    for item in power.get("items", []):
        found = re.search(r"the workload (\S+) runs (\S+) at (\S+) ns", item.get("text", ""))
        if found:
            workload = found.group(1)
            periods[found.group(2)] = float(found.group(3))
    if not periods:
        raise SignoffError("the power check names no clock period of the workload")
    return workload, start, end, periods


def copy_before(args):
    """Maps and tables of the first grid, committed in runs/."""
    ir_out = args.out / "ir"
    ir_out.mkdir(parents=True, exist_ok=True)
    for kind, sources in (("png", args.before_maps), ("csv", args.before_tables)):
        for rail, source in zip(RAILS, sources):
            if not source.is_file():
                raise SignoffError(f"{source} is missing")
            shutil.copyfile(source, ir_out / f"ir_{rail}_before.{kind}")
    return " and ".join(map(str, args.before_maps)), " and ".join(map(str, args.before_tables))


def collect(grade, run, ir, layout_def, own, out):
    status = {"grade": grade, "folder": out.name, "run": str(run), "verdict": None, "figures": {},
              "other_layout": None, "own_layout": None, "ir": None, "activity": None}
    report = read_run(run)
    if report is None:
        return status
    status["verdict"] = verdict_line(report)

    # The run's products belong to the layout that it read
    read = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    if own not in read.values():
        status["other_layout"] = "; ".join(f"{path} of sha256 {digest[:12]}" for path, digest in sorted(read.items())) \
            or "no DEF"
        status["own_layout"] = f"{layout_def} of sha256 {own[:12]}"
        return status

    # Verdict, power and drop of the run
    figures = {name: value for name, value in report.get("figures", {}).items() if FIGURES.match(name)}
    status["figures"] = figures
    out.mkdir(parents=True, exist_ok=True)
    lines = [status["verdict"], "", f"{'run':<22} {run}"]
    lines += [f"{name:<22} {value:.4g}" for name, value in sorted(figures.items())]
    (out / "signoff.txt").write_text("\n".join(lines) + "\n")

    # Drop tables and maps of the run
    tables = [ir / f"{rail}.voltage.csv" for rail in RAILS]
    if all(table.is_file() for table in tables):
        ir_out = out / "ir"
        ir_out.mkdir(parents=True, exist_ok=True)
        for table in tables:
            shutil.copyfile(table, ir_out / table.name)
        drawn = subprocess.run([sys.executable, str(IR_MAPS), str(ir), str(ir_out), "--label", grade],
                               capture_output=True, text=True)
        print(drawn.stdout, end="")
        if drawn.returncode != 0:
            raise SignoffError(f"the drop maps of {grade} failed: {drawn.stdout.strip().splitlines()[-1:]}")
        status["ir"] = str(ir)

    # Workload activity with its window
    activity = run / "activity" / "activity.tcl"
    if activity.is_file():
        workload, start, end, periods = activity_window(report)
        activity_out = out / "activity"
        activity_out.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(activity, activity_out / "activity.tcl")
        converted = subprocess.run([sys.executable, str(ACTIVITY_SAIF), str(activity), f"{start:g}", f"{end:g}",
                                    "viq", str(activity_out / "viq_workload.saif")], capture_output=True, text=True)
        print(converted.stdout, end="")
        if converted.returncode != 0:
            raise SignoffError(f"the SAIF conversion of {grade} failed: {converted.stdout.strip().splitlines()[-1:]}")
        if (activity.parent / "run.log").is_file():
            shutil.copyfile(activity.parent / "run.log", activity_out / "run.log")
        lines = [
            "Switching activity of the workload run on the final netlist, as sign-off's",
            "power check counted it. viq_workload.saif gives each port and cell pin",
            "its time low, time high and toggle count over the window below.",
            "activity.tcl holds the same figures as sign-off wrote them (toggle rate",
            "per second and share of time high). run.log is the simulator's log of",
            "the run.",
            "",
            f"{'grade':<14} {grade}",
            f"{'run':<14} {run}",
            f"{'workload':<14} {workload}",
            f"{'window start':<14} {start:g} ns",
            f"{'window end':<14} {end:g} ns",
        ]
        for clock, period in sorted(periods.items()):
            lines.append(f"{'clock ' + clock:<14} {period:g} ns, {(end - start) / period:.0f} cycles in the window")
        lines += [""] + [f"note: {note}" for note in report["checks"]["power"].get("notes", [])]
        (activity_out / "window.txt").write_text("\n".join(lines) + "\n")
        status["activity"] = f"{start:g} to {end:g} ns"
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layout-def", type=Path, required=True)
    parser.add_argument("--grade", nargs=3, action="append", required=True, metavar=("NAME", "RUN_DIR", "IR_DIR"))
    parser.add_argument("--before-maps", type=Path, nargs=2, required=True)
    parser.add_argument("--before-tables", type=Path, nargs=2, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--status", type=Path, required=True)
    args = parser.parse_args()
    names = [name for name, _, _ in args.grade]
    if len(set(names)) != len(names):
        parser.error(f"a grade is given twice: {' '.join(names)}")

    # Products of an earlier hand-off must not pass for this run's. Older
    # hand-offs kept one run's activity/ at the top.
    stale = [args.out / "activity", *args.out.glob("grade_*"), *(args.out / "ir").glob("*"),
             args.out / "MANIFEST.txt", args.status]
    for old in stale:
        shutil.rmtree(old) if old.is_dir() else old.unlink(missing_ok=True)
    try:
        before_maps, before_tables = copy_before(args)
        own = hashlib.sha256(args.layout_def.read_bytes()).hexdigest()
        grades = [collect(name, Path(run), Path(ir), args.layout_def, own, args.out / f"grade_{name}")
                  for name, run, ir in args.grade]
    except (SignoffError, OSError) as error:
        print(f"handoff_signoff: {error}", file=sys.stderr)
        return 1
    status = {"before_maps": before_maps, "before_tables": before_tables, "grades": grades}
    args.status.parent.mkdir(parents=True, exist_ok=True)
    args.status.write_text(json.dumps(status, indent=1) + "\n")

    print(f"{'before':<10} {before_tables}")
    for grade in grades:
        print(f"{grade['grade']:<10} {grade['run']}")
        print(f"  {'verdict':<8} {grade['verdict'] or 'no sign-off run (report.json)'}")
        if grade["other_layout"]:
            print(f"  {'layout':<8} the run read {grade['other_layout']}, not {grade['own_layout']}")
        print(f"  {'drop':<8} {grade['ir'] or 'not included'}")
        print(f"  {'activity':<8} {grade['activity'] or 'not included'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
