# ============================================================================
# ir_path.py: IR drop by layer and via at the worst pins
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def fail(message):
    # finish rewrites the results with the failure and exits with status 1.
    tcl("finish {%s}" % re.sub(r"[{}\\]", "", message))
    sys.exit(1)


# ---------------------------------------------------------------- analysis
# The level's own analysis comes first. A Tcl error inside it does not reach
# Python, so it is caught here.
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_drop.tcl")
tcl("if {[catch {source %s} message]} { puts \"FAIL $message\"; exit 1 }" % script)
if tcl("dict get $figures status") != "ok":
    print("FAIL %s: the analysis did not finish" % tcl("set level"))
    sys.exit(1)

level = tcl("set level")
work_dir = tcl("set work_dir")
supply = float(tcl("set supply"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
pdnsim = design.getPDNSim()

# Macro instances by master, as ir_drop.tcl powered them
masters = {}
for name in tcl("set watched").split():
    instance = block.findInst(name)
    masters.setdefault(instance.getMaster().getName(), []).append(name)
if not masters:
    fail("no macro pins to report")

node_pattern = re.compile(r"^R\d+ (\w*?)Node_(M\d+)_(\d+)_(\d+) (\w*?)Node_(M\d+)_(\d+)_(\d+) R=(\S+)")


# ---------------------------------------------------------------- grid
# Returns the drop at every node of the net, the grid as adjacency lists
# with resistances, and the drop at each instance's supply node.
def solved_grid(net_name):
    net = block.findNet(net_name)
    feed = tcl("dict get $figures %s_feed" % net_name)
    tag = "path"
    tcl("solve %s %s -vsrc $work_dir/%s.%s.vsrc" % (net_name, tag, net_name, feed))

    drops = {}
    for layer in design.getTech().getDB().getTech().getLayers():
        if layer.getRoutingLevel() == 0:
            continue
        for point, drop in pdnsim.getIRDropForLayer(net, layer).items():
            drops[("", layer.getName(), point.getX(), point.getY())] = drop
    if not drops:
        fail("no node voltages on %s" % net_name)

    # write_pg_spice stops with map::at at its list of sinks, after the
    # resistive network, which is all that is read here.
    spice_file = "%s/%s.%s.sp" % (work_dir, net_name, tag)
    tcl("catch {write_pg_spice -net %s -vsrc $work_dir/%s.%s.vsrc %s}" % (net_name, net_name, feed, spice_file))
    network = {}
    complete = False
    with open(spice_file) as file:
        for line in file:
            if line.startswith("* Sinks"):
                complete = True
                break
            match = node_pattern.match(line)
            if not match:
                continue
            kind0, layer0, x0, y0, kind1, layer1, x1, y1, ohms = match.groups()
            node0 = (kind0, layer0, int(x0), int(y0))
            node1 = (kind1, layer1, int(x1), int(y1))
            network.setdefault(node0, []).append((node1, float(ohms)))
            network.setdefault(node1, []).append((node0, float(ohms)))
    if not complete or not network:
        fail("no resistive network of %s in %s" % (net_name, spice_file))

    instance_drops = {}
    with open("%s/%s.%s.csv" % (work_dir, net_name, tag)) as file:
        next(file)
        for line in file:
            fields = line.rstrip().split(",")
            volts = float(fields[5])
            drop = supply - volts if net_name == "VDD" else volts
            node = ("ITerm", fields[2], round(float(fields[3]) * dbu), round(float(fields[4]) * dbu))
            instance_drops[fields[0].replace("\\", "")] = (node, drop)
            drops[node] = drop
    return drops, network, instance_drops


# ---------------------------------------------------------------- path
# From the pin towards the feed point, each step takes the branch that brings
# the most current into the node. The steps' drops sum to the pin's drop
# whatever the branch, and the path ends where no branch brings current in,
# which is a feed point. The voltage file rounds a pin to 1 uV, so the first
# step, through the pin's own 1 mOhm, is taken whatever its sign (and shown
# as no less than zero), and other cells' pins, which end the grid, are never
# entered.
def worst_path(drops, network, start):
    path = [start]
    seen = {start}
    node = start
    while True:
        best = None
        for neighbour, ohms in network.get(node, []):
            if neighbour in seen or neighbour not in drops or neighbour[0] == "ITerm":
                continue
            current = (drops[node] - drops[neighbour]) / ohms
            if (current > 0 or node == start) and (best is None or current > best[0]):
                best = (current, neighbour, ohms)
        if best is None:
            return path
        path.append(best[1])
        seen.add(best[1])
        node = best[1]


def step_kind(node0, node1):
    if "ITerm" in (node0[0], node1[0]):
        return "pin"
    if node0[1] == node1[1]:
        return node0[1]
    return "V%d" % min(int(node0[1][1:]), int(node1[1][1:]))


# Consecutive steps of one kind, from the feed point to the pin
def segments(drops, path):
    rows = []
    feed_first = list(reversed(path))
    for node0, node1 in zip(feed_first, feed_first[1:]):
        kind = step_kind(node0, node1)
        drop = drops[node1] - drops[node0]
        length = abs(node1[2] - node0[2]) + abs(node1[3] - node0[3])
        if rows and rows[-1]["kind"] == kind:
            rows[-1].update(end=node1, drop=rows[-1]["drop"] + drop, length=rows[-1]["length"] + length)
        else:
            rows.append(dict(kind=kind, start=node0, end=node1, drop=drop, length=length))
    return feed_first[0], rows


def place(node):
    return "(%.3f, %.3f)" % (node[2] / dbu, node[3] / dbu)


# ---------------------------------------------------------------- report
lines = []
for net_name in ("VDD", "VSS"):
    drops, network, instance_drops = solved_grid(net_name)
    macros = [name for names in masters.values() for name in names]
    cells = [name for name in instance_drops if name not in macros]
    groups = [(master, masters[master]) for master in sorted(masters)] + [("cell", cells)]
    for group, names in groups:
        worst = max(names, key=lambda name: instance_drops.get(name, (None, -1.0))[1])
        if worst not in instance_drops:
            fail("%s has no %s pin in the voltage file" % (worst, net_name))
        start, pin_drop = instance_drops[worst]
        if start not in network:
            fail("the %s pin of %s is not in the resistive network" % (net_name, worst))

        feed, rows = segments(drops, worst_path(drops, network, start))
        if drops[feed] > 0.01 * pin_drop:
            fail("the path from %s ends %.2f mV short of a feed point" % (worst, drops[feed] * 1e3))

        lines.append("%s %s at the worst %s pin, %s: %.2f mV (%.3f%%)"
                     % (level, net_name, group, worst, pin_drop * 1e3, 100.0 * pin_drop / supply))
        lines.append("  %-5s %-20s %-20s %9s %8s %8s %7s"
                     % ("Part", "From (um)", "To (um)", "Length um", "Drop mV", "Volts", "Share %"))
        rail = supply if net_name == "VDD" else 0.0
        sign = -1.0 if net_name == "VDD" else 1.0
        lines.append("  %-5s %-20s %-20s %9s %8s %8.4f %7s"
                     % ("feed", place(feed), "", "", "", rail + sign * max(drops[feed], 0.0), ""))
        by_kind = {}
        for row in rows:
            volts = rail + sign * drops[row["end"]]
            row["drop"] = max(row["drop"], 0.0) if row["kind"] == "pin" else row["drop"]
            share = 100.0 * row["drop"] / pin_drop if pin_drop > 0 else 0.0
            lines.append("  %-5s %-20s %-20s %9.2f %8.3f %8.4f %7.1f"
                         % (row["kind"], place(row["start"]), place(row["end"]), row["length"] / dbu,
                            row["drop"] * 1e3, volts, share))
            by_kind[row["kind"]] = by_kind.get(row["kind"], 0.0) + row["drop"]
        order = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "V5", "M5", "V4", "M4", "V3", "M3", "V2", "M2", "V1", "M1", "pin"]
        summary = ["%s %.2f" % (kind, by_kind[kind] * 1e3) for kind in order if kind in by_kind]
        lines.append("  by layer and via, mV: " + ", ".join(summary))
        lines.append("")

report = "\n".join(lines)
print(report)
with open(os.path.join(work_dir, "path.txt"), "w") as file:
    file.write(report + "\n")
