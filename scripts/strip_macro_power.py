#!/usr/bin/env python3
# ==========================================================================
# strip_macro_power.py : macro Liberty views without power tables
# ==========================================================================
"""Copies the Liberty views of the register-file macros without their
power tables, timing untouched, for power and drop runs.

Usage: strip_macro_power.py LIB_DIR OUT_DIR [MACRO ...]
"""

import os
import re
import sys

MACROS = ["fakeregfile_32x46", "fakeregfile_64x64"]
POWER_GROUPS = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*[^)]*\)\s*\{")
POWER_ATTRIBUTES = re.compile(r"^\s*cell_leakage_power\s*:.*?;\s*$", re.MULTILINE)


def strip(text):
    kept = []
    position = 0
    removed = 0
    while True:
        match = POWER_GROUPS.search(text, position)
        if not match:
            kept.append(text[position:])
            break
        kept.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
        removed += 1
    stripped, attributes = POWER_ATTRIBUTES.subn("", "".join(kept))
    return stripped, removed + attributes


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lib_dir, out_dir = sys.argv[1], sys.argv[2]
    macros = sys.argv[3:] or MACROS
    os.makedirs(out_dir, exist_ok=True)
    for macro in macros:
        with open(os.path.join(lib_dir, macro + ".lib")) as handle:
            text = handle.read()
        stripped, removed = strip(text)
        if removed == 0:
            sys.exit("%s: no power table found" % macro)
        if stripped.count("{") != stripped.count("}") or "timing" not in stripped:
            sys.exit("%s: the stripped view is not whole" % macro)
        with open(os.path.join(out_dir, macro + ".lib"), "w") as handle:
            handle.write(stripped)
        print("%s: %d power tables removed" % (macro, removed))


if __name__ == "__main__":
    main()
