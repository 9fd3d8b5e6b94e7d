#!/usr/bin/env python3
# ==========================================================================
# handoff_signoff.py : sign-off products for the hand-off
# ==========================================================================
"""Copy the drop tables and maps and the workload's activity.

Usage: handoff_signoff.py --run RUN_DIR --ir IR_DIR --layout-def DEF --before-maps VDD.png VSS.png
                          --before-tables VDD.csv VSS.csv --out HANDOFF_DIR --status STATUS_JSON

RUN_DIR is the sign-off run's output folder (report.json, activity/) and
IR_DIR the folder of its voltage tables. They are taken only if the run
read DEF. What is missing is written to STATUS_JSON for the manifest,
never taken from an older hand-off.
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


def collect(args):
    status = {"run": str(args.run), "verdict": None, "other_layout": None, "own_layout": None, "ir": None,
              "activity": None, "before_maps": None, "before_tables": None}
    ir_out = args.out / "ir"
    ir_out.mkdir(parents=True, exist_ok=True)

    # Maps before the grid change, committed in runs/
    for rail, source in zip(RAILS, args.before_maps):
        if not source.is_file():
            raise SignoffError(f"{source} is missing")
        shutil.copyfile(source, ir_out / f"ir_{rail}_before.png")
    status["before_maps"] = " and ".join(str(source) for source in args.before_maps)

    # Their tables over 2 um bins, committed beside them
    for rail, source in zip(RAILS, args.before_tables):
        if not source.is_file():
            raise SignoffError(f"{source} is missing")
        shutil.copyfile(source, ir_out / f"ir_{rail}_before.csv")
    status["before_tables"] = " and ".join(str(source) for source in args.before_tables)

    report = read_run(args.run)
    if report is None:
        return status
    status["verdict"] = verdict_line(report)

    # The run's products belong to the layout that it read
    read = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
    own = hashlib.sha256(args.layout_def.read_bytes()).hexdigest()
    if own not in read.values():
        status["other_layout"] = "; ".join(f"{path} of sha256 {digest[:12]}" for path, digest in sorted(read.items())) \
            or "no DEF"
        status["own_layout"] = f"{args.layout_def} of sha256 {own[:12]}"
        return status

    # Drop tables and maps of the run
    tables = [args.ir / f"{rail}.voltage.csv" for rail in RAILS]
    if all(table.is_file() for table in tables):
        for table in tables:
            shutil.copyfile(table, ir_out / table.name)
        drawn = subprocess.run([sys.executable, str(IR_MAPS), str(args.ir), str(ir_out)],
                               capture_output=True, text=True)
        print(drawn.stdout, end="")
        if drawn.returncode != 0:
            raise SignoffError(f"the drop maps failed: {drawn.stdout.strip().splitlines()[-1:]}")
        status["ir"] = str(args.ir)

    # Workload activity with its window
    activity = args.run / "activity" / "activity.tcl"
    if activity.is_file():
        workload, start, end, periods = activity_window(report)
        out = args.out / "activity"
        out.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(activity, out / "activity.tcl")
        converted = subprocess.run([sys.executable, str(ACTIVITY_SAIF), str(activity), f"{start:g}", f"{end:g}",
                                    "viq", str(out / "viq_workload.saif")], capture_output=True, text=True)
        print(converted.stdout, end="")
        if converted.returncode != 0:
            raise SignoffError(f"the SAIF conversion failed: {converted.stdout.strip().splitlines()[-1:]}")
        if (activity.parent / "run.log").is_file():
            shutil.copyfile(activity.parent / "run.log", out / "run.log")
        lines = [
            "Switching activity of the workload run on the final netlist, as sign-off's",
            "power check counted it. viq_workload.saif gives each port and cell pin",
            "its time low, time high and toggle count over the window below.",
            "activity.tcl holds the same figures as sign-off wrote them (toggle rate",
            "per second and share of time high). run.log is the simulator's log of",
            "the run.",
            "",
            f"{'run':<14} {args.run}",
            f"{'workload':<14} {workload}",
            f"{'window start':<14} {start:g} ns",
            f"{'window end':<14} {end:g} ns",
        ]
        for clock, period in sorted(periods.items()):
            lines.append(f"{'clock ' + clock:<14} {period:g} ns, {(end - start) / period:.0f} cycles in the window")
        lines += [""] + [f"note: {note}" for note in report["checks"]["power"].get("notes", [])]
        (out / "window.txt").write_text("\n".join(lines) + "\n")
        status["activity"] = f"{start:g} to {end:g} ns"
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", type=Path, required=True)
    parser.add_argument("--ir", type=Path, required=True)
    parser.add_argument("--layout-def", type=Path, required=True)
    parser.add_argument("--before-maps", type=Path, nargs=2, required=True)
    parser.add_argument("--before-tables", type=Path, nargs=2, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--status", type=Path, required=True)
    args = parser.parse_args()

    # Products of an earlier hand-off must not pass for this run's
    for old in [args.out / "activity", *(args.out / "ir").glob("*")]:
        shutil.rmtree(old) if old.is_dir() else old.unlink(missing_ok=True)
    try:
        status = collect(args)
    except (SignoffError, OSError) as error:
        print(f"handoff_signoff: {error}", file=sys.stderr)
        return 1
    args.status.parent.mkdir(parents=True, exist_ok=True)
    args.status.write_text(json.dumps(status, indent=1) + "\n")
    for key in ("verdict", "other_layout", "ir", "activity", "before_tables"):
        print(f"{key:<14} {status[key] or 'not included'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
