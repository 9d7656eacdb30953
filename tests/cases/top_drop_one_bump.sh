#!/bin/sh
# Bad input for the top's drop check: each rail keeps only the points of its first bump
# (27 points on one pad), so the supply of the whole die enters at one spot.
set -e
python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
lines = ["[power]"]
for net in ("VDD", "VSS"):
    match = re.search(r"^sources\.%s = \[(.*)\]$" % net, text, re.M)
    points = re.findall(r'\["M9", [0-9.]+, [0-9.]+\]', match.group(1))
    lines.append("sources.%s = [%s]" % (net, ", ".join(points[:27])))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PYTHON
