#!/usr/bin/env python3
"""Write a copy of the sign-off configuration with a stale power sources table, for the check's
fault run: the east ends of every strap 43.12 um inside the east edge and the northmost VPWR strap
left out, as in the table from the earlier outline."""

import sys
import tomllib
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
sources = tomllib.loads(text)["power"]["sources"]
east = max(point[1] for point in sources["VPWR"])
north = max(point[2] for point in sources["VPWR"])
lines = []
planted = 0
for line in text.splitlines():
    stripped = line.strip().rstrip(",")
    if stripped.startswith('["met5"'):
        layer, x, y = tomllib.loads(f"p = {stripped}")["p"]
        if abs(y - north) < 0.005:
            planted += 1
            continue
        if abs(x - east) < 0.005:
            line = line.replace(f"{east:.2f}", f"{east - 43.12:.2f}")
            planted += 1
    lines.append(line)
# Dropping the last point of a list leaves a trailing comma on the one before, which TOML allows
target.write_text("\n".join(lines) + "\n")
if planted == 0:
    sys.exit("stale_power_sources: nothing planted")
print(f"stale_power_sources: {planted} points moved or dropped in {target}")
