#!/usr/bin/env python3
# ==========================================================================
# handoff_grades.py : hand-off of three small sign-off runs
# ==========================================================================
"""Usage: handoff_grades.py DIR

Writes a layout and three runs of it into DIR: one that read the layout,
one that read another DEF and one without report.json, with files of an
earlier hand-off beside them. Collects them as the grades same, other and
none, and exits 1 unless only the first run's products are taken, the
manifest names the other two as missing and no earlier file is left.
"""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"

LAYOUT = "VERSION 5.8 ;\nDESIGN viq ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n"
STALE = "left by an earlier hand-off\n"

# Two pins a rail, the second one 3 mV off its supply
VOLTAGES = {"VDD": (0.7, 0.697), "VSS": (0.0, 0.003)}


def write_run(run, layout_digest):
    (run / "ir").mkdir(parents=True)
    for rail, (first, second) in VOLTAGES.items():
        (run / "ir" / f"{rail}.voltage.csv").write_text(
            "Instance,Terminal,Layer,X location,Y location,Voltage\n"
            f"u_a,{rail},M1,1.0,1.0,{first}\nu_b,{rail},M1,5.0,3.0,{second}\n")
    (run / "activity").mkdir()
    (run / "activity" / "activity.tcl").write_text(
        'set "::so::activity(clk)" {1e+09 0.5}\nset "::so::activity(u_a.Y)" {2e+08 0.25}\n')
    (run / "activity" / "run.log").write_text("workload done\n")
    report = {
        "name": run.name, "verdict": "PASS",
        "figures": {"power_mw": 1.25, "workload_ns": 100.0, "ir_drop_mv": 3.0, "ir_drop_pct": 0.43,
                    "bench_cycles": 90.0},
        "checks": {
            "power": {"status": "pass", "notes": ["activity is counted from 10 to 100 ns"],
                      "items": [{"text": "the workload bench runs clk at 1 ns, and the mode func signs it off at 1 ns"}]},
            "ir": {"status": "pass"},
        },
        "inputs": {"build/pnr/final.def": layout_digest},
    }
    (run / "report.json").write_text(json.dumps(report))


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    # Layout and runs
    layout = folder / "final.def"
    layout.write_text(LAYOUT)
    write_run(folder / "run_same", hashlib.sha256(LAYOUT.encode()).hexdigest())
    write_run(folder / "run_other", hashlib.sha256(b"another layout").hexdigest())
    (folder / "run_none").mkdir()

    # Files of an earlier hand-off
    out = folder / "handoff"
    stale = [out / "activity" / "activity.tcl", out / "ir" / "VDD.voltage.csv",
             out / "grade_other" / "ir" / "VDD.voltage.csv", out / "grade_none" / "signoff.txt",
             out / "grade_same" / "ir" / "old.csv"]
    for path in stale:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(STALE)

    # Hand-off and manifest
    status = folder / "signoff.json"
    command = [sys.executable, str(SCRIPTS / "handoff_signoff.py"), "--layout-def", str(layout)]
    for grade in ("same", "other", "none"):
        command += ["--grade", grade, str(folder / f"run_{grade}"), str(folder / f"run_{grade}" / "ir")]
    command += ["--before-maps", *(str(ROOT / "runs" / f"ir_before_{rail}.png") for rail in VOLTAGES),
                "--before-tables", *(str(ROOT / "runs" / f"ir_before_{rail}.csv") for rail in VOLTAGES),
                "--out", str(out), "--status", str(status)]
    for step in (command, [sys.executable, str(SCRIPTS / "handoff_manifest.py"), str(out), str(status), "test"]):
        done = subprocess.run(step, capture_output=True, text=True)
        print(done.stdout, end="")
        if done.returncode != 0:
            print(f"HANDOFF GRADES FAIL: {Path(step[1]).name} exited {done.returncode}: {done.stderr.strip()}")
            return 1

    # Products of the run that read the layout
    for name in ("signoff.txt", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv", "ir/ir_VDD_same.png",
                 "ir/ir_VSS_same.csv", "ir/ir_summary_same.txt", "activity/viq_workload.saif",
                 "activity/window.txt", "activity/run.log"):
        if not (out / "grade_same" / name).is_file():
            failures.append(f"grade_same/{name} is missing")
    summary = (out / "grade_same" / "signoff.txt").read_text() if (out / "grade_same").is_dir() else ""
    if "power_mw" not in summary or "bench_cycles" in summary:
        failures.append("grade_same/signoff.txt does not hold just the power and drop figures")

    # Nothing of the other runs or of the earlier hand-off
    for name in ("grade_other", "grade_none", "activity"):
        if (out / name).exists():
            failures.append(f"{name} was made or kept")
    failures += [f"{path.relative_to(out)} is left from an earlier hand-off"
                 for path in out.rglob("*") if path.is_file() and path.read_text(errors="replace") == STALE]
    if sorted(path.name for path in (out / "ir").iterdir()) != \
            ["ir_VDD_before.csv", "ir_VDD_before.png", "ir_VSS_before.csv", "ir_VSS_before.png"]:
        failures.append("ir/ holds more than the first grid's maps and tables")

    # Manifest, with its wrapped lines joined
    manifest = " ".join((out / "MANIFEST.txt").read_text().split())
    for sentence in ("of the other grade are not included, because its sign-off run read another layout",
                     f"of the none grade are not included, because {folder / 'run_none'} holds no sign-off run",
                     f"{folder / 'run_same'} grade_same/activity/viq_workload.saif"):
        if sentence not in manifest:
            failures.append(f"the manifest lacks: {sentence}")
    if "of the same grade" in manifest:
        failures.append("the manifest names the same grade as missing")

    for failure in failures:
        print(f"FAULT: {failure}")
    if failures:
        print(f"HANDOFF GRADES FAIL: {len(failures)} faults")
        return 1
    print("HANDOFF GRADES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
