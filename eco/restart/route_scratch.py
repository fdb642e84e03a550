"""Route the nets that the ECO names, with every other net's wiring held as fixed metal.

The router moves wires of untouched nets near an edit, whatever their wire type. Here, in a scratch
database read from the ECO database's DEF, each held net's wiring becomes special wiring of the same
shapes, which the router treats as fixed, and only the named nets remain to be routed.

A net that only gains pins, such as a clock leaf with a new sink, keeps its wiring. Its new pins move to
a branch net of their own, whose far end is a pin on the layer above one of the old wires, and the
merge joins the branch to the old wire with one via there. The router leaves a routed net alone, so it
could not be asked to add the branch to the old net itself.

Environment: ECO_ROUTE_INPUT (DEF), ECO_ROUTE_LEFS, ECO_NAMED_NETS, ECO_BRANCH_PINS (net and new pin a
line), ECO_ROUTE_OUTPUT (DEF), ECO_ROUTE_TAPS (the taps, for the merge), ECO_ROUTE_REPORTS,
ECO_ROUTE_THREADS, ECO_ROUTE_END_ITER (the last pass, optional), ECO_RELEASED_NETS (optional), ECO_ROUTE_TAG
(in the reports' names).
"""

import collections
import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires

tech = Tech()
design = Design(tech)
# from the database, the router crashes as it writes its access points back
for lef in os.environ["ECO_ROUTE_LEFS"].split():
    tech.readLef(lef)
design.readDef(os.environ["ECO_ROUTE_INPUT"])
block = design.getBlock()
db_tech = design.getDb().getTech()
reports = os.environ["ECO_ROUTE_REPORTS"]
# The Python module's own thread setting does not reach the router, so it is set through Tcl.
design.evalTclString(f"set_thread_count {int(os.environ['ECO_ROUTE_THREADS'])}")

named = {line.strip() for line in open(os.environ["ECO_NAMED_NETS"]) if line.strip()}
# ECO_RELEASED_NETS, when set, lists held signal nets that the first route left in markers beside pins of
# the named nets (route_release.py); they are routed again with the named nets.
released = set()
if os.environ.get("ECO_RELEASED_NETS"):
    released = {line.strip() for line in open(os.environ["ECO_RELEASED_NETS"]) if line.strip()}
    for name in sorted(released):
        net = block.findNet(name)
        if net is None or net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
            sys.exit(f"eco route: released net {name} is not a routed signal net")
    named |= released
tag = os.environ.get("ECO_ROUTE_TAG", "")
branch_pins = collections.defaultdict(list)
for line in open(os.environ["ECO_BRANCH_PINS"]):
    if line.strip():
        net_name, pin = line.split()
        branch_pins[net_name].append(pin)
missing = [name for name in named | set(branch_pins) if block.findNet(name) is None]
if missing:
    sys.exit(f"eco route: nets not in the database: {missing[:5]}")

# ECO_MOVE_REQUESTS, when set, names markers of the first route between a routed net and a held clock
# wire (route_release.py). The clock wire must stay, so the new cell whose pin the marker touches moves to
# the nearest free sites where no clock metal on M1 or V1 lies over the cell and none on M2 crosses one
# of its signal pins; ECO_ROUTE_MOVES gets the moves, which the merge makes in the ECO database too.
new_cells = {line.split()[0] for name in ("eco_cells.txt", "eco_cells_func.txt", "eco_cells_shift.txt")
             for line in open(os.path.join(os.environ["FLOW_BUILD"], "reports", name)) if line.strip()}
MOVE_SITES = 60
MOVE_ROWS = 3


def clock_shapes():
    """Clock wiring on M1, V1 and M2, binned by 2 um."""
    bins = collections.defaultdict(list)
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                boxes = []
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        sys.exit(f"eco route: clock net {net.getName()} has a via that is not a tech via")
                    x, y = shape.point.getX(), shape.point.getY()
                    boxes = [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                              y + box.yMax()) for box in via.getBoxes()]
                else:
                    boxes = [(item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax())]
                for layer, x1, y1, x2, y2 in boxes:
                    if layer not in ("M1", "V1", "M2"):
                        continue
                    for bx in range(x1 // 2000, x2 // 2000 + 1):
                        for by in range(y1 // 2000, y2 // 2000 + 1):
                            bins[(bx, by)].append((layer, x1, y1, x2, y2))
    return bins


def clock_metal(bins, layers, x1, y1, x2, y2):
    for bx in range(x1 // 2000, x2 // 2000 + 1):
        for by in range(y1 // 2000, y2 // 2000 + 1):
            for layer, a1, b1, a2, b2 in bins.get((bx, by), []):
                if layer in layers and a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1:
                    return True
    return False


def clear_of_clocks(bins, inst):
    box = inst.getBBox()
    if clock_metal(bins, ("M1", "V1"), box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        return False
    for item in inst.getITerms():
        if item.getSigType() in ("POWER", "GROUND") or item.getNet() is None:
            continue
        pin = item.getBBox()
        if clock_metal(bins, ("M2",), pin.xMin(), box.yMin(), pin.xMax(), box.yMax()):
            return False
    return True


def move_off_clocks(bins, inst):
    """Put the cell on the nearest free sites that are clear of clock metal."""
    box = inst.getBBox()
    width = box.xMax() - box.xMin()
    rows = sorted(block.getRows(), key=lambda row: abs(row.getBBox().yMin() - box.yMin()))[:2 * MOVE_ROWS + 1]
    others = []
    for other in block.getInsts():
        if other is inst or not other.isPlaced():
            continue
        other_box = other.getBBox()
        if other_box.yMax() > rows[0].getBBox().yMin() - 2 * (box.yMax() - box.yMin()) * MOVE_ROWS and \
                other_box.yMin() < rows[0].getBBox().yMax() + 2 * (box.yMax() - box.yMin()) * MOVE_ROWS:
            others.append((other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax()))
    candidates = []
    for row in rows:
        row_box = row.getBBox()
        site = row.getSite().getWidth()
        start = row_box.xMin() + round((box.xMin() - row_box.xMin()) / site) * site
        for step in range(-MOVE_SITES, MOVE_SITES + 1):
            x = start + step * site
            if x < row_box.xMin() or x + width > row_box.xMax():
                continue
            candidates.append((abs(x - box.xMin()) + abs(row_box.yMin() - box.yMin()), x, row))
    old = (inst.getLocation(), inst.getOrient())
    for _, x, row in sorted(candidates, key=lambda c: (c[0], c[1], c[2].getBBox().yMin())):
        y = row.getBBox().yMin()
        if any(a1 < x + width and a2 > x and b1 < row.getBBox().yMax() and b2 > y for a1, b1, a2, b2 in others):
            continue
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        if clear_of_clocks(bins, inst):
            return x, y, row.getOrient()
    inst.setOrient(old[1])
    inst.setLocation(*old[0])
    return None


moves = []
if os.environ.get("ECO_MOVE_REQUESTS"):
    requests = [line.split() for line in open(os.environ["ECO_MOVE_REQUESTS"]) if line.strip()]
    bins = clock_shapes() if requests else {}
    for net_name, clock_name, *corners in requests:
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in corners)
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"eco route: no net {net_name} to move a cell of")
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        nearest = None
        for item in net.getITerms():
            pin = item.getBBox()
            distance = max(pin.xMin() - centre[0], centre[0] - pin.xMax(), 0) + \
                max(pin.yMin() - centre[1], centre[1] - pin.yMax(), 0)
            if nearest is None or distance < nearest[0]:
                nearest = (distance, item)
        if nearest is None or nearest[0] > 500:
            sys.exit(f"eco route: no pin of {net_name} within 0.5 um of its marker with {clock_name}")
        inst = nearest[1].getInst()
        if inst.getName() not in new_cells:
            sys.exit(f"eco route: the marker of {net_name} with {clock_name} is at {inst.getName()}, not a new cell")
        if any(move["cell"] == inst.getName() for move in moves):
            continue
        old_x, old_y = inst.getLocation()
        place = move_off_clocks(bins, inst)
        if place is None:
            sys.exit(f"eco route: no free place clear of clock metal near {inst.getName()}")
        for item in inst.getITerms():
            other = item.getNet()
            if other is not None and item.getSigType() not in ("POWER", "GROUND") and \
                    other.getName() not in named and other.getName() not in branch_pins:
                sys.exit(f"eco route: {inst.getName()} would move under {other.getName()}, which is not routed again")
        moves.append({"cell": inst.getName(), "from": [old_x, old_y], "x": place[0], "y": place[1],
                      "orient": place[2], "net": net_name, "clock": clock_name})
        print(f"eco route: {inst.getName()} moves from ({old_x}, {old_y}) to ({place[0]}, {place[1]}) "
              f"off {clock_name}")
if os.environ.get("ECO_ROUTE_MOVES"):
    json.dump(moves, open(os.environ["ECO_ROUTE_MOVES"], "w"), indent=1)

# the old wires of the nets that gain a branch, where their taps can go
old_routes = def_wires.read_routes(os.environ["ECO_ROUTE_INPUT"], branch_pins) if branch_pins else {}


def hold(net):
    """Copy a net's wire into special wiring of the same shapes and drop the wire."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = shape.point.getX(), shape.point.getY()
                via = item.getTechVia()
                if via is not None:
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, item.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE", odb.dbSBox.UNDEFINED)
            count += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    return count


# A tap goes on an old wire, at least this far from the wire's ends and from its vias, on a track of
# the layer above. Clock leaves run on M1 to M3 only; M2, the most crowded layer, is taken last.
TAP_LAYERS = {"M2": ("M3", "VIA23"), "M3": ("M4", "VIA34"), "M4": ("M5", "VIA45"), "M5": ("M6", "VIA56"),
              "M6": ("M7", "VIA67")}
TAP_LAYER_COST = {"M2": 4000, "M3": 0, "M4": 0, "M5": 0, "M6": 0}
TAP_CLEARANCE = 100


def tracks(layer_name, vertical):
    grid = block.findTrackGrid(db_tech.findLayer(layer_name))
    return grid.getGridX() if vertical else grid.getGridY()


def choose_tap(net_name, pins):
    route = old_routes[net_name]
    segments, vias = def_wires.segments(route)
    points = []
    for pin in pins:
        instance_name, term = pin.rsplit("/", 1)
        found, x, y = block.findInst(instance_name).findITerm(term).getAvgXY()
        points.append((x, y))
    target_x = sum(p[0] for p in points) / len(points)
    target_y = sum(p[1] for p in points) / len(points)
    best = None
    for layer, (x1, y1), (x2, y2) in segments:
        if layer not in TAP_LAYERS:
            continue
        above, via = TAP_LAYERS[layer]
        horizontal = y1 == y2
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        # the layer above runs across the wire, so its tracks cut the wire at points along it
        for along in tracks(above, horizontal):
            if along < low + TAP_CLEARANCE or along > high - TAP_CLEARANCE:
                continue
            x, y = (along, y1) if horizontal else (x1, along)
            if any(abs(vx - x) + abs(vy - y) < TAP_CLEARANCE for _, vx, vy in vias):
                continue
            distance = abs(x - target_x) + abs(y - target_y) + TAP_LAYER_COST[layer]
            if best is None or distance < best[0]:
                best = (distance, layer, above, via, x, y)
    if best is None:
        sys.exit(f"eco route: no place for a tap on {net_name}")
    return best[1:]


taps = []
for net_name, pins in sorted(branch_pins.items()):
    layer, above, via_name, x, y = choose_tap(net_name, pins)
    branch = odb.dbNet_create(block, f"eco2_branch_{len(taps)}")
    for pin in pins:
        instance_name, term = pin.rsplit("/", 1)
        item = block.findInst(instance_name).findITerm(term)
        item.disconnect()
        item.connect(branch)
    bterm = odb.dbBTerm_create(branch, f"eco2_tap_{len(taps)}")
    bterm.setIoType("INPUT")
    bpin = odb.dbBPin_create(bterm)
    via = db_tech.findVia(via_name)
    for box in via.getBoxes():
        if box.getTechLayer().getName() == above:
            odb.dbBox_create(bpin, box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
    bpin.setPlacementStatus("FIRM")
    taps.append({"net": net_name, "branch": branch.getName(), "layer": layer, "above": above, "via": via_name,
                 "x": x, "y": y})
    print(f"eco route: {net_name} taps at ({x}, {y}) on {layer} for {len(pins)} new pins")

# the named nets are routed from nothing
for name in named:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in named or net.getWire() is None:
        continue
    shapes += hold(net)
    held += 1
to_route = named | {tap["branch"] for tap in taps}
unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getName() not in to_route and net.getITermCount() + net.getBTermCount() > 1]
print(f"eco route: {held} nets held as fixed wiring ({shapes} shapes), {len(named)} nets to route "
      f"({len(released)} of them released held nets), {len(taps)} branches")
if unrouted:
    sys.exit(f"eco route: {len(unrouted)} unnamed nets have no wiring, e.g. {unrouted[:5]}")

# Guides of the release's own global route would lead the router back over held nets.
for net in block.getNets():
    net.clearGuides()
# The global router takes the special wiring of supply nets only as blockage, so it saw none of the held
# metal and sent its guides over tracks that were already full (the first scratch route's markers sat on
# M6 above a macro, where the held wires are). The held nets pass as ground nets while it runs, and take
# their own type back before the detailed route.
held_types = {net.getName(): net.getSigType() for net in block.getNets()
              if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}
for name in held_types:
    block.findNet(name).setSigType("GROUND")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M5-M7")
design.evalTclString(f"global_route -congestion_report_file {reports}/4_scratch{tag}_congestion.rpt -verbose")
for name, sig_type in held_types.items():
    block.findNet(name).setSigType(sig_type)
print(f"eco route: global route with {len(held_types)} held nets as blockage")
# ECO_ROUTE_END_ITER, when set, ends the router after that pass, with its markers in the report.
end_iter = f"-droute_end_iter {int(os.environ['ECO_ROUTE_END_ITER'])}" if os.environ.get("ECO_ROUTE_END_ITER") else ""
status = design.evalTclString(f"catch {{detailed_route -output_drc {reports}/4_scratch{tag}_drc.rpt {end_iter} "
                              f"-verbose 1}} message")
if status != "0":
    sys.exit(f"eco route: detailed_route failed: {design.evalTclString('set message')}")
# a named net left with one pin (its loads moved to the patch) needs no wire
unrouted = [name for name in to_route if block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
if unrouted:
    sys.exit(f"eco route: {len(unrouted)} nets came out of the router without wires, e.g. {unrouted[:5]}")
markers = sum(1 for line in open(f"{reports}/4_scratch{tag}_drc.rpt") if line.startswith("violation type:"))
print(f"eco route: {markers} markers after the detailed route")
design.writeDef(os.environ["ECO_ROUTE_OUTPUT"])
json.dump(taps, open(os.environ["ECO_ROUTE_TAPS"], "w"), indent=1)
