import re
import sys

lef_path, def_path = sys.argv[1], sys.argv[2]

# DIE OUTLINE
with open(def_path) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            break
    else:
        sys.exit(f"no DIEAREA in {def_path}")
units = 1000.0
points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
if len(points) != 6:
    sys.exit(f"expected the six corners of the L, found {len(points)} in {def_path}")
side = max(x for x, _ in points)
half = sorted({x for x, _ in points})[1]

# OBSTRUCTIONS
# write_abstract_lef covers the bounding square. The L keeps the south arm and the west arm,
# and the scheduler's quadrant stays free on every layer. M8 and M9 belong to the chip, which
# routes its straps over the block.
full = re.compile(r"^(\s*)RECT\s+0 0 %g %g ;$" % (side, side))
arms = ["RECT 0 0 %g %g ;" % (side, half), "RECT 0 %g %g %g ;" % (half, half, side)]
lines = open(lef_path).read().split("\n")
result = []
layer = None
replaced = 0
for line in lines:
    found = re.match(r"^\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        if layer in ("M8", "M9", "Pad"):
            continue
    elif layer in ("M8", "M9", "Pad") and line.strip().startswith(("RECT", "POLYGON")):
        continue
    elif line.strip() == "END wte" or line.strip() == "END":
        layer = None
    found = full.match(line)
    if found:
        result.extend(found.group(1) + arm for arm in arms)
        replaced += 1
        continue
    result.append(line)
if not replaced:
    sys.exit(f"no obstruction of the whole square in {lef_path}")
open(lef_path, "w").write("\n".join(result))
print(f"lef_outline: {replaced} obstructions cut to the L of side {side} um, notch at {half} um")
