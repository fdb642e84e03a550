"""Sort the nets that the ECO changed into those routed again and those that only gain a branch.

A net whose pins are those of release 1.1 plus pins of new cells keeps its wiring and gains a branch:
every clock leaf with a new sink, and with ECO_BRANCH_SIGNALS=1 signal nets too. The new pins of each
such net are listed for the scratch route. Every other new or
changed net is routed again.

New cells that lie under held wiring move clear of it first.

Environment: ECO_INPUT (database), ECO_ROUTE_DEF (its DEF, for the scratch route), ECO_ROUTE_ODB (the database with
the moves), FLOW_BUILD (reports folder with eco_start_pins.json and eco_cells.txt).
"""

import bisect
import collections
import json
import os
import sys
import time

import odb

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_INPUT"])
block = design.getBlock()
reports = os.path.join(os.environ["FLOW_BUILD"], "reports")
start_pins = json.load(open(os.path.join(reports, "eco_start_pins.json")))
new_cells = {line.split()[0] for name in ("eco_cells.txt", "eco_cells_func.txt", "eco_cells_shift.txt")
             for line in open(os.path.join(reports, name)) if line.strip()}
branch_signals = os.environ.get("ECO_BRANCH_SIGNALS") == "1"

named = []
branches = []
branch_pins = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    pins = sorted(f"{item.getInst().getName()}/{item.getMTerm().getName()}" for item in net.getITerms()) \
        + sorted(b.getName() for b in net.getBTerms())
    old = start_pins.get(name)
    if old == pins:
        continue
    if old is None:
        named.append(name)
        continue
    added = set(pins) - set(old)
    kept = set(old) <= set(pins)
    only_new = all(pin.rsplit("/", 1)[0] in new_cells for pin in added)
    if kept and only_new and net.getWire() is not None and (net.getSigType() == "CLOCK" or branch_signals):
        branches.append(name)
        branch_pins.extend(f"{name} {pin}" for pin in sorted(added))
    else:
        named.append(name)

# Held wiring on a new cell's own metal: the scratch route holds every other net as fixed metal and checks
# no fixed shape against another, so on the first ECO 2 layout held wires crossed the M1 pins and the M2
# shapes of new cells placed in what was fill (99 shorts at sign-off's LVS, 695 routing markers). Each
# new cell whose M1 or M2 shapes come within CLEARANCE of held wiring on the same layer moves to the
# nearest free sites where they do not; held nets stay as they are.
CELL_LAYERS = ("M1", "M2")
dbu = block.getDbUnitsPerMicron()
# Clearance across a layer's direction is its spacing (18 nm, met by the next track), along it the
# end-of-line keep-out (25 nm and a 31 nm tip extension): M1 runs upright, M2 across.
SIDE = int(round(0.018 * dbu))
END = int(round(0.032 * dbu))
CLEARANCE = {"M1": (SIDE, END), "M2": (END, SIDE)}
BIN = 2 * dbu
SEARCH = [1, 2, 5, 10]  # um
named_set = set(named)
released = set()


def cell_shapes(inst, x0, y0, orient):
    """The cell's own metal on M1 and M2 (signal pins and obstructions) at (x0, y0) in orient."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"eco nets: {inst.getName()} would take orientation {orient}")

    def place(box):
        x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        return x0 + x1, y0 + y1, x0 + x2, y0 + y2

    boxes = list(master.getObstructions())
    for term in master.getMTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            boxes.extend(box for pin in term.getMPins() for box in pin.getGeometry())
    return [(box.getTechLayer().getName(),) + place(box) for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() in CELL_LAYERS]


started = time.time()
held_bins = collections.defaultdict(list)
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getName() in named_set:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() if item.getTechVia() is not None else item.getVia()
                x, y = shape.point.getX(), shape.point.getY()
                boxes = [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                         for box in via.getBoxes()]
            else:
                boxes = [(item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax())]
            for layer, x1, y1, x2, y2 in boxes:
                if layer in CELL_LAYERS:
                    for bx in range(x1 // BIN, x2 // BIN + 1):
                        for by in range(y1 // BIN, y2 // BIN + 1):
                            held_bins[(bx, by)].append((layer, x1, y1, x2, y2, net.getName()))


def held_on(shapes):
    """held nets whose metal comes within CLEARANCE of the shapes"""
    found = set()
    for layer, x1, y1, x2, y2 in shapes:
        dx, dy = CLEARANCE[layer]
        x1, y1, x2, y2 = x1 - dx, y1 - dy, x2 + dx, y2 + dy
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for other, a1, b1, a2, b2, name in held_bins.get((bx, by), ()):
                    if other == layer and a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1 and name not in released:
                        found.add(name)
    return found


clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}


print(f"eco nets: held wiring read in {time.time() - started:.0f} s")

# free sites: each row's occupied spans, from every placed cell and macro
rows = [row for row in block.getRows()]
occupied = collections.defaultdict(list)
row_index = collections.defaultdict(list)
for number, row in enumerate(rows):
    box = row.getBBox()
    row_index[box.yMin()].append(number)
row_ys = sorted(row_index)
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getMaster().isFiller():
        continue
    box = inst.getBBox()
    for row_y in row_ys[max(0, bisect.bisect_left(row_ys, box.yMin()) - 1):bisect.bisect_left(row_ys, box.yMax())]:
        for number in row_index[row_y]:
            rbox = rows[number].getBBox()
            if rbox.yMin() < box.yMax() and rbox.yMax() > box.yMin() and rbox.xMin() < box.xMax() and rbox.xMax() > box.xMin():
                occupied[number].append((box.xMin(), box.xMax(), inst.getName()))
for number in occupied:
    occupied[number].sort()


def free(number, x1, x2, own):
    for a1, a2, name in occupied[number]:
        if a1 >= x2:
            break
        if a2 > x1 and name != own:
            return False
    return True


def move_clear(inst, accept):
    """nearest free sites where the held nets that the cell meets pass accept"""
    box = inst.getBBox()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    x0, y0 = box.xMin(), box.yMin()
    for radius in SEARCH:
        reach = radius * dbu
        candidates = []
        near = row_ys[bisect.bisect_left(row_ys, y0 - reach):bisect.bisect_right(row_ys, y0 + reach)]
        for number in (number for row_y in near for number in row_index[row_y]):
            row = rows[number]
            rbox = row.getBBox()
            if rbox.yMax() - rbox.yMin() != height:
                continue
            site = row.getSite().getWidth()
            span = reach - abs(rbox.yMin() - y0)
            first = max(0, (x0 - span - rbox.xMin()) // site)
            last = min((rbox.xMax() - rbox.xMin() - width) // site, (x0 + span - rbox.xMin()) // site)
            for k in range(first, last + 1):
                x = rbox.xMin() + k * site
                candidates.append((abs(x - x0) + abs(rbox.yMin() - y0), x, rbox.yMin(), number))
        candidates.sort()
        for cost, x, y, number in candidates:
            if not free(number, x, x + width, inst.getName()):
                continue
            orient = rows[number].getOrient()
            meets = held_on(cell_shapes(inst, x, y, orient))
            if not accept(meets):
                continue
            return x, y, orient, number, meets
    return None


new_cells_sorted = sorted(new_cells)
moves = []
stuck = []
for name in new_cells_sorted:
    inst = block.findInst(name)
    if inst is None:
        continue
    x0, y0 = inst.getLocation()
    crossing = held_on(cell_shapes(inst, x0, y0, inst.getOrient()))
    if not crossing:
        continue
    # nearest clean sites within SEARCH; else the nearest where only signal nets pass, which are then
    # routed again with the named nets; clock wiring is never crossed
    place = move_clear(inst, lambda meets: not meets)
    if place is None:
        place = move_clear(inst, lambda meets: not meets & clock_nets)
    if place is None:
        stuck.append(name)
        continue
    x, y, orient, number, meets = place
    released |= meets
    if (x, y) == (x0, y0):
        continue
    box = inst.getBBox()
    for row_number, spans in occupied.items():
        occupied[row_number] = [span for span in spans if span[2] != name]
    occupied[number].append((x, x + box.xMax() - box.xMin(), name))
    occupied[number].sort()
    inst.setOrient(orient)
    inst.setLocation(x, y)
    moves.append((name, x0, y0, x, y, sorted(crossing)))
if stuck:
    sys.exit(f"eco nets: no free place clear of held clock wiring within {SEARCH[-1]} um for {stuck[:5]}")
named = sorted(named_set | released)
with open(os.path.join(reports, "eco_clear_released.txt"), "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(released)))
print(f"eco nets: {len(released)} held signal nets lie on new cells that found no clean place, and are routed again")
with open(os.path.join(reports, "eco_clear_moves.txt"), "w") as stream:
    for name, x0, y0, x, y, crossing in moves:
        stream.write(f"{name} ({x0 / dbu:.3f}, {y0 / dbu:.3f}) -> ({x / dbu:.3f}, {y / dbu:.3f}) "
                     f"{abs(x - x0) / dbu + abs(y - y0) / dbu:.2f} um, off {' '.join(crossing)}\n")
distances = sorted(abs(x - x0) / dbu + abs(y - y0) / dbu for _, x0, y0, x, y, _ in moves)
print(f"eco nets: {len(moves)} new cells moved clear of held wiring"
      + (f", by {distances[len(distances) // 2]:.2f} um at the median and {distances[-1]:.2f} um at most" if moves else ""))
design.evalTclString("check_placement -verbose")

gone = sorted(set(start_pins) - {net.getName() for net in block.getNets()})
open(os.path.join(reports, "eco_nets.txt"), "w").write("".join(f"{name}\n" for name in sorted(named)))
open(os.path.join(reports, "eco_removed_nets.txt"), "w").write("".join(f"{name}\n" for name in gone))
open(os.path.join(reports, "eco_branch_pins.txt"), "w").write("".join(f"{row}\n" for row in branch_pins))
open(os.path.join(reports, "eco_branch_nets.txt"), "w").write("".join(f"{name}\n" for name in sorted(branches)))
design.writeDef(os.environ["ECO_ROUTE_DEF"])
design.evalTclString(f"write_db {os.environ['ECO_ROUTE_ODB']}")
print(f"eco nets: {len(named)} routed again, {len(branches)} gain a branch, {len(gone)} removed")
