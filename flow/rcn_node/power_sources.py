# Bump feed points for sign-off

import re
import sys
import tomllib

sources_file, config_file = sys.argv[1:3]

# Read the feed points that the power grid stage wrote
with open(sources_file, "rb") as handle:
    sources = tomllib.load(handle)["power"]["sources"]
for net, points in sources.items():
    print(f"power sources: {net} fed at {len(points)} points")

# Write them as the [power] table of the configuration
# The table is replaced whole, so a new grid leaves no stale point behind.
lines = [
    "[power]",
    "# Bump feed points, three on the M9 strap under each bump of a 35 um grid for each rail. Written from",
    "# the power grid stage by flow/rcn_node/power_sources.py.",
]
for net, points in sources.items():
    lines.append(f"sources.{net} = [")
    for start in range(0, len(points), 4):
        row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[start:start + 4])
        lines.append(f"  {row},")
    lines.append("]")
with open(config_file) as handle:
    text = handle.read()
text = re.sub(r"\n*^\[power\]\n.*?(?=^\[|\Z)", "\n", text, flags=re.M | re.S).rstrip("\n")
with open(config_file, "w") as handle:
    handle.write(text + "\n\n" + "\n".join(lines) + "\n")
print(f"power sources: {config_file} written")
