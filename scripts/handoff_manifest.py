#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py : manifest of the viq hand-off
# ==========================================================================
"""List every hand-off file with its hash, size, commit and sign-off run.

Usage: handoff_manifest.py HANDOFF_DIR STATUS_JSON LAYOUT_COMMIT

STATUS_JSON is written by handoff_signoff.py and names each grade's run
and what was taken from it into HANDOFF_DIR/grade_NAME.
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

WIDTH = 76


def paragraph(text, label=None):
    """Wrapped text, behind a column of labels where one is given."""
    if label is None:
        return textwrap.wrap(text, width=WIDTH, break_on_hyphens=False)
    return textwrap.wrap(text, width=WIDTH, initial_indent=f"{label:<12}", subsequent_indent=" " * 12,
                         break_on_hyphens=False)


def not_included(grade):
    """Why a grade's products are missing, one sentence each."""
    products = f"The drop tables and maps and the workload activity of the {grade['grade']} grade are not included"
    if not grade["verdict"]:
        return [f"{products}, because {grade['run']} holds no sign-off run (report.json)."]
    if grade["other_layout"]:
        return [f"{products}, because its sign-off run read another layout ({grade['other_layout']}) than this "
                f"hand-off ({grade['own_layout']})."]
    reasons = []
    if not grade["ir"]:
        reasons.append(f"The drop tables and maps of the {grade['grade']} grade are not included, because the run "
                       f"wrote no voltage tables.")
    if not grade["activity"]:
        reasons.append(f"The workload activity of the {grade['grade']} grade is not included, because the run left "
                       f"no activity file.")
    return reasons


def figures_text(figures):
    parts = []
    if "power_mw" in figures:
        parts.append(f"power {figures['power_mw']:.4g} mW")
    if "ir_drop_mv" in figures:
        parts.append(f"worst drop {figures['ir_drop_mv']:.3g} mV"
                     + (f" ({figures['ir_drop_pct']:.2f}%)" if "ir_drop_pct" in figures else ""))
    return ", ".join(parts) or "the run gave no power or drop figure"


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

    files = sorted(path for path in args.handoff.rglob("*") if path.is_file() and path.name != NAME)
    if not files:
        print(f"handoff_manifest: {args.handoff} holds no file", file=sys.stderr)
        return 1

    lines = [
        "Hand-off of viq",
        "===============",
        "",
        f"{'commit':<12}{commit}" + (f" ({changes} files changed or new)" if changes else ""),
        f"{'layout':<12}commit {args.layout_commit}, the last change to rtl, constraints, flow, tools and design.json",
        f"{'before':<12}maps {status['before_maps']}, tables over 2 um bins {status['before_tables']},"
        " of the first grid",
        "",
    ]

    # Sign-off run of each grade
    sources, missing = {}, []
    lines += ["Speed grades", "------------", ""]
    for grade in status["grades"]:
        taken = grade["verdict"] and not grade["other_layout"]
        if taken:
            sources[grade["folder"] + "/"] = grade["run"]
        lines += paragraph(grade["run"], grade["grade"])
        lines += paragraph(grade["verdict"] or "no sign-off run (report.json)", "")
        if taken:
            lines += paragraph(figures_text(grade["figures"]), "")
        lines += paragraph(f"files in {grade['folder']}/" if taken else "not included, see below", "") + [""]
        missing += not_included(grade)

    if missing:
        lines += ["Not included", "------------", ""]
        for text in missing:
            lines += paragraph(text) + [""]

    width = max([len("sign-off run"), len("runs/ (first grid)"), *map(len, sources.values())])
    lines += [
        "Files",
        "-----",
        "",
        "Each file is listed with its sha256, its size in bytes, the commit of the",
        "build and the sign-off run that it was copied from.",
        "",
        f"{'sha256':<64}  {'bytes':>10}  {'commit':<18}  {'sign-off run':<{width}}  file",
    ]
    short = commit[:12] + ("-dirty" if commit.endswith("-dirty") else "")
    for path in files:
        relative = path.relative_to(args.handoff).as_posix()
        source = next((run for folder, run in sources.items() if relative.startswith(folder)), None)
        if source is None:
            source = "runs/ (first grid)" if "_before." in relative else "no sign-off run"
        lines.append(f"{sha256(path)}  {path.stat().st_size:>10}  {short:<18}  {source:<{width}}  {relative}")

    (args.handoff / NAME).write_text("\n".join(lines) + "\n")
    print(f"wrote {args.handoff / NAME} with {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
