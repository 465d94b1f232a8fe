# ===========================================================================
# abstract_top.py : LEF abstract of the routed engine
# ===========================================================================

import os
import re

from openroad import Design, Tech

env = os.environ
build_dir = env["BUILD_DIR"]
name = env["TOP_MODULE"]

tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["CELL_LEFS"].split() + env["MACRO_LEFS"].split() + env["EXTRA_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDb(os.path.join(build_dir, "6_final.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

raw = os.path.join(build_dir, f"{name}.raw.lef")
design.evalTclString(f"write_abstract_lef {raw}")

# ---------------------------------------------------------------------------
# Keep-out
# ---------------------------------------------------------------------------

# The chip places its monitor in the keep-out and routes to it on M1 to M7,
# so those layers' obstructions are cut around it. The merged obstructions
# that write_abstract_lef gives run across it, and the keep-out's own
# routing blockage is among them.
side = round(float(env["KEEPOUT_UM"]) * dbu)
north = block.getDieArea().yMax()
blockages = [b.getBBox() for b in block.getBlockages()]
found = [b for b in blockages if b.getDX() == side and b.getDY() == side and b.yMax() == north]
if len(found) != 1:
    raise SystemExit(f"abstract: expected one {env['KEEPOUT_UM']} um blockage at the north edge, found {len(found)}")
box = found[0]
keepout = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
open_layers = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}


def cut(rect):
    x0, y0, x1, y1 = rect
    kx0, ky0, kx1, ky1 = keepout
    if x1 <= kx0 or x0 >= kx1 or y1 <= ky0 or y0 >= ky1:
        return [rect]
    pieces = [(x0, y0, x1, ky0), (x0, ky1, x1, y1), (x0, max(y0, ky0), kx0, min(y1, ky1)), (kx1, max(y0, ky0), x1, min(y1, ky1))]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


text = open(raw).read()
start = text.find("\n  OBS\n")
end = text.find("\n  END\n", start)
if start < 0 or end < 0:
    raise SystemExit(f"abstract: no OBS section in {raw}")
lines = []
layer = None
cut_count = 0
for line in text[start + 1:end].splitlines():
    layer_match = re.match(r"\s*LAYER (\S+) ;", line)
    rect_match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if layer_match:
        layer = layer_match.group(1)
        lines.append(line)
    elif rect_match and layer in open_layers:
        pieces = cut(tuple(float(value) for value in rect_match.groups()))
        cut_count += len(pieces) != 1 or pieces[0] != tuple(float(value) for value in rect_match.groups())
        lines.extend("      RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*piece) for piece in pieces)
    elif rect_match is None and line.strip() not in ("OBS",) and not line.strip().startswith("LAYER"):
        raise SystemExit(f"abstract: unparsed OBS line: {line!r}")
    else:
        lines.append(line)
text = text[:start + 1] + "\n".join(lines) + text[end:]
with open(os.path.join(build_dir, f"{name}.lef"), "w") as target:
    target.write(text)
print(f"abstract: keep-out {keepout} cut from {cut_count} obstructions on M1 to M7")
