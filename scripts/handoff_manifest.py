#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py : manifest of the viq hand-off
# ==========================================================================
"""List every hand-off file with its hash, size, commit and sign-off run.

Usage: handoff_manifest.py HANDOFF_DIR STATUS_JSON LAYOUT_COMMIT
"""

import argparse
import hashlib
import json
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NAME = "MANIFEST.txt"

# Folders whose files are copied from the sign-off run
FROM_RUN = ("ir/VDD.voltage.csv", "ir/VSS.voltage.csv", "ir/ir_VDD.png", "ir/ir_VSS.png",
            "ir/ir_VDD.csv", "ir/ir_VSS.csv",
            "ir/ir_summary.txt", "activity/")


def git(*words):
    return subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True, check=True).stdout


def head_commit():
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return f"{commit}-dirty" if changes else commit, len(changes)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", type=Path)
    parser.add_argument("status", type=Path)
    parser.add_argument("layout_commit")
    args = parser.parse_args()
    try:
        status = json.loads(args.status.read_text())
        commit, changes = head_commit()
    except (OSError, json.JSONDecodeError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: {error}", file=sys.stderr)
        return 1

    run = status["run"] if status["verdict"] else None
    files = sorted(path for path in args.handoff.rglob("*") if path.is_file() and path.name != NAME)
    if not files:
        print(f"handoff_manifest: {args.handoff} holds no file", file=sys.stderr)
        return 1

    lines = [
        "Hand-off of viq",
        "===============",
        "",
        f"{'commit':<10} {commit}" + (f" ({changes} files changed or new)" if changes else ""),
        f"{'layout':<10} commit {args.layout_commit}, the last change to rtl, constraints, flow, tools and design.json",
        f"{'before':<10} maps {status['before_maps']}, tables over 2 um bins {status['before_tables']},"
        " of the first grid",
    ]
    signoff = f"{status['run']}: {status['verdict']}" if status["verdict"] else "no sign-off run"
    lines += textwrap.wrap(signoff, width=76, initial_indent=f"{'sign-off':<10} ", subsequent_indent=" " * 11,
                           break_on_hyphens=False) + [""]

    missing = []
    if not run:
        missing.append(f"The drop tables and maps and the workload activity are not included, because "
                       f"{status['run']} holds no sign-off run (report.json).")
    elif status["other_layout"]:
        missing.append(f"The drop tables and maps and the workload activity are not included, because the "
                       f"sign-off run read another layout ({status['other_layout']}) than this hand-off "
                       f"({status['own_layout']}).")
        run = None
    else:
        if not status["ir"]:
            missing.append("The drop tables and maps are not included, because the run wrote no voltage tables.")
        if not status["activity"]:
            missing.append("The workload activity is not included, because the run left no activity file.")
    if missing:
        lines += ["Not included", "------------", ""]
        for paragraph in missing:
            lines += textwrap.wrap(paragraph, width=76, break_on_hyphens=False) + [""]

    lines += [
        "Files",
        "-----",
        "",
        "Each file is listed with its sha256, its size in bytes, the commit of the",
        "build and the sign-off run that it was copied from.",
        "",
        f"{'sha256':<64}  {'bytes':>10}  {'commit':<18}  {'sign-off run':<16}  file",
    ]
    short = commit[:12] + ("-dirty" if commit.endswith("-dirty") else "")
    for path in files:
        relative = path.relative_to(args.handoff).as_posix()
        if run and relative.startswith(FROM_RUN):
            source = run
        elif "_before." in relative:
            source = "runs/ (first grid)"
        else:
            source = "no sign-off run"
        lines.append(f"{sha256(path)}  {path.stat().st_size:>10}  {short:<18}  {source:<16}  {relative}")

    (args.handoff / NAME).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.handoff / NAME} with {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
