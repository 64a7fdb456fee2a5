# ============================================================================
# relink_nets.py: top nets routed where the final slice abstract is blocked
# ============================================================================

import re
import sys

# Obstruction of the slice's clock-tree abstract, which run C3 was routed
# against, and of its final abstract, in slice units (nm), and the slice size
OLD = (1080, 0, 199260, 151763)
NEW = (421, 0, 199715, 152645)
WIDTH, HEIGHT = 200340, 152820
LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}

def_file, out_file = sys.argv[1:3]


def placed(x, y, orient, box):
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + HEIGHT - y1, x + x1, y + HEIGHT - y0)
    sys.exit(f"FAIL relink: slice orientation {orient}")


# The strips that the final obstruction adds to the old one
strips = []
section = None
net = None
hits = set()
with open(def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) sf_slice \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                x, y, orient = int(match.group(2)), int(match.group(3)), match.group(4)
                a, b, c, d = placed(x, y, orient, NEW)
                oa, ob, oc, od = placed(x, y, orient, OLD)
                strips += [(a, b, oa, d), (oc, b, c, d), (a, b, c, ob), (a, od, c, d)]
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"(?:ROUTED|NEW) (M\d)\s+(.*)", line)
            if not match or match.group(1) not in LAYERS:
                continue
            points = []
            last = None
            for xs, ys in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(2)):
                last = (last[0] if xs == "*" else int(xs), last[1] if ys == "*" else int(ys))
                points.append(last)
            if not points:
                continue
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            # A wire is at most 20 nm either side of its centre line here.
            x0, x1, y0, y1 = min(xs) - 20, max(xs) + 20, min(ys) - 20, max(ys) + 20
            for a, b, c, d in strips:
                if c > a and d > b and x1 > a and x0 < c and y1 > b and y0 < d:
                    hits.add(net)

if len(strips) != 32:
    sys.exit(f"FAIL relink: {len(strips) // 4} slices in {def_file}, not 8")
with open(out_file, "w") as handle:
    handle.write("\n".join(sorted(hits)) + "\n")
print(f"{len(hits)} nets with M1 to M6 wires where the final slice abstract is blocked")
