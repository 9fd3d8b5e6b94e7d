#!/usr/bin/env python3
# ==========================================================================
# sources_moved.py : configuration copy with one feed point moved
# ==========================================================================
"""Usage: sources_moved.py CONFIG OUT

Writes a copy of CONFIG whose first VDD feed point lies 1 um further north,
as a hand copy left behind by a grid change would.
"""

import re
import sys

text = open(sys.argv[1]).read()
line = re.search(r"^sources\.VDD = \[\[\"M9\", ([0-9.]+), ([0-9.]+)\]", text, re.M)
if not line:
    sys.exit(f"{sys.argv[1]}: no VDD feed point found")
moved = f'sources.VDD = [["M9", {line.group(1)}, {float(line.group(2)) + 1.0:.3f}]'
open(sys.argv[2], "w").write(text[:line.start()] + moved + text[line.end():])
