"""ECO 2: insert the restart logic into the release 1.1 layout, gate by gate, on existing nets.

The synthesized patch module (eco/restart/patch_logic.sv) comes in as Yosys JSON, and its ports are
tied to the layout by eco/restart/patch_map.tsv. Every existing cell stays where it is; the new cells
are placed beside the pins they connect to and legalized with everything else locked. New flops become
scan flops on a free-running register leaf of their own clock domain and are stitched into a chain of
that domain.

Environment: FLOW_BUILD, FLOW_SYNTH_DIR, FLOW_DONT_USE (flow/common.tcl), ECO_START, ECO_PATCH_JSON,
ECO_PATCH_MAP, ECO_CHAINS.
"""

import collections
import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


build = os.environ["FLOW_BUILD"]
reports = os.path.join(build, "reports")
os.makedirs(reports, exist_ok=True)
tcl(f"source {os.path.abspath('flow/common.tcl')}")
tcl(f"load_stage {os.environ['ECO_START']}")
block = design.getBlock()
db = design.getDb()
tcl("remove_fillers")
start_instances = {inst.getName() for inst in block.getInsts()}

# every net's pins before the edit, so that later stages can tell which nets it changed
start_pins = {}
for net in block.getNets():
    start_pins[net.getName()] = sorted(f"{item.getInst().getName()}/{item.getMTerm().getName()}"
                                       for item in net.getITerms()) + sorted(b.getName() for b in net.getBTerms())
json.dump(start_pins, open(os.path.join(reports, "eco_start_pins.json"), "w"))


def fail(message):
    sys.exit(f"eco patch: {message}")


# patch netlist
patch = json.load(open(os.environ["ECO_PATCH_JSON"]))
module = patch["modules"]["sfe_restart_patch"]
bit_names = {}
for name, entry in module["netnames"].items():
    for index, bit in enumerate(entry["bits"]):
        if isinstance(bit, int) and not entry.get("hide_name"):
            bit_names.setdefault(bit, f"{name}[{index}]" if len(entry["bits"]) > 1 else name)

port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        port_bits[f"{name}[{index}]" if len(port["bits"]) > 1 else name] = (port["direction"], bit)

# port map
rows = []
for line in open(os.environ["ECO_PATCH_MAP"]):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 4:
        fail(f"map row not understood: {line}")
    rows.append(fields)


def escaped(name):
    """Instance names keep the netlist's escaped brackets in the database."""
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    found = block.findInst(escaped(name)) or block.findInst(name)
    if found is None:
        fail(f"no instance {name} in the layout")
    return found


def iterm(inst_name, pin):
    found = instance(inst_name).findITerm(pin)
    if found is None:
        fail(f"no pin {inst_name}/{pin}")
    return found


# layout net for each patch bit; pins that move to a patch output
bit_net = {}
moved_pins = []
touched = set()
clock_bits = {}
for port, kind, inst_name, pin in rows:
    if port not in port_bits:
        fail(f"map names {port}, which the patch module lacks")
    direction, bit = port_bits[port]
    if kind in ("qn", "net"):
        if inst_name == "PORT":
            bterm = block.findBTerm(pin)
            net = bterm.getNet() if bterm is not None else None
            # New loads of an input port go behind the port's own input buffer, so that no port meets
            # logic unbuffered; the buffer passes the port's value.
            loads = [item for item in net.getITerms()] if net is not None else []
            if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF") \
                    and loads[0].getMTerm().getName() == "A":
                buffered = loads[0].getInst().findITerm("Y").getNet()
                print(f"eco patch: {port} loads go behind {loads[0].getInst().getName()} on {buffered.getName()}")
                net = buffered
        else:
            net = iterm(inst_name, pin).getNet()
        if net is None:
            fail(f"{inst_name}/{pin} has no net")
        bit_net[bit] = net
    elif kind == "d_old":
        net = iterm(inst_name, pin).getNet()
        if net is None:
            fail(f"{inst_name}/{pin} has no net")
        bit_net[bit] = net
    elif kind in ("d_new", "move"):
        moved_pins.append((iterm(inst_name, pin), bit))
    elif kind == "clock":
        clock_bits[bit] = pin
    else:
        fail(f"unknown kind {kind}")
    if direction == "input" and kind in ("d_new", "move"):
        fail(f"{port} is an input but mapped as {kind}")

mapped = {row[0] for row in rows}
unmapped = [port for port in port_bits if port not in mapped]
if unmapped:
    fail(f"patch ports without a map row: {unmapped[:5]}")


def new_net(bit):
    if bit not in bit_net:
        name = "eco2_" + re.sub(r"[^A-Za-z0-9_\[\]\.]", "_", bit_names.get(bit, f"n{bit}"))
        while block.findNet(name) is not None:
            name += "_"
        net = odb.dbNet_create(block, name)
        bit_net[bit] = net
    return bit_net[bit]


# function of each patch cell: the cone behind a read register's new D is the read-data gating, the
# cones behind APB flops the APB side, the rest the core decode of the masks and the mark
cell_driving = {}
for cell_name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output" or pin in ("Y", "QN", "CON", "SN"):
            for bit in bits:
                cell_driving[bit] = cell_name
function = {}


def mark_cone(bits, label):
    pending = list(bits)
    while pending:
        bit = pending.pop()
        name = cell_driving.get(bit)
        if name is None or name in function:
            continue
        cell = module["cells"][name]
        if cell["type"].startswith("DFF"):
            continue
        function[name] = label
        for pin, pin_bits in cell["connections"].items():
            if pin not in ("Y", "QN", "CON", "SN"):
                pending.extend(pin_bits)


for port, kind, inst_name, pin in rows:
    if kind == "d_new" and ".read_data" in inst_name:
        mark_cone([port_bits[port][1]], "read-data gating")
apb_clock = [bit for bit, domain in clock_bits.items() if domain == "apb"]
for port, kind, inst_name, pin in rows:
    if kind == "d_new" and not ".read_data" in inst_name:
        mark_cone([port_bits[port][1]], "APB side" if inst_name.startswith(("u_apb_regs", "u_config_bridge"))
                  else "core decode")
for cell_name, cell in module["cells"].items():
    if cell["type"].startswith("DFF"):
        function[cell_name] = "registers"
        label = "APB side" if cell["connections"]["CLK"][0] in apb_clock else "core decode"
        mark_cone(cell["connections"]["D"], label)
for cell_name in module["cells"]:
    function.setdefault(cell_name, "core decode")

# cells
added = []
flops = []
cell_function = {}
for cell_name, cell in module["cells"].items():
    master = db.findMaster(cell["type"])
    if master is None:
        fail(f"no master {cell['type']}")
    if cell["type"].startswith("DFF"):
        twin = re.sub(r"^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$", r"SDFHx\1_ASAP7_75t_\2", cell["type"])
        master = db.findMaster(twin)
        if master is None:
            fail(f"no scan twin for {cell['type']}")
        name = escaped(cell_name.lstrip("\\"))
    else:
        name = "eco2_" + re.sub(r"[^A-Za-z0-9_]", "_", cell_name.lstrip("\\$"))
    if block.findInst(name) is not None:
        fail(f"instance {name} exists already")
    inst = odb.dbInst_create(block, master, name)
    added.append(inst)
    cell_function[name] = function[cell_name]
    for pin, bits in cell["connections"].items():
        bit = bits[0]
        if bit in ("0", "1"):
            fail(f"{name}/{pin} is tied to {bit}; the patch must not need tie cells")
        if bit in clock_bits:
            continue
        inst.findITerm(pin).connect(new_net(bit))
        touched.add(bit_net[bit].getName())
    if cell["type"].startswith("DFF"):
        domain = clock_bits.get(cell["connections"]["CLK"][0])
        if domain is None:
            fail(f"flop {name} is clocked by no mapped clock")
        flops.append((inst, domain))

# New loads on an existing net sit behind one buffer beside its driver, so the net's own paths see one
# extra pin at most.
existing_nets = {}
for port, kind, inst_name, pin in rows:
    if kind in ("qn", "net"):
        existing_nets[port_bits[port][1]] = bit_net[port_bits[port][1]]
added_names = {inst.getName() for inst in added}
isolated = {}
buffer_master = db.findMaster("BUFx2_ASAP7_75t_R")
for bit, net in existing_nets.items():
    loads = [item for item in net.getITerms() if item.getInst().getName() in added_names]
    if len(loads) < 2:
        continue
    buffer = odb.dbInst_create(block, buffer_master, f"eco2_isolate_{len(isolated)}")
    feed = odb.dbNet_create(block, f"eco2_isolated_{len(isolated)}")
    for item in loads:
        item.disconnect()
        item.connect(feed)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(feed)
    isolated[buffer.getName()] = net
    added.append(buffer)
    cell_function[buffer.getName()] = "load isolation buffers"
print(f"eco patch: {len(isolated)} buffers keep the new loads off existing nets")

# move pins: d_new and move rows
for pin_iterm, bit in moved_pins:
    old = pin_iterm.getNet()
    if old is not None:
        touched.add(old.getName())
    pin_iterm.disconnect()
    pin_iterm.connect(new_net(bit))
    touched.add(bit_net[bit].getName())
print(f"eco patch: {len(added)} cells, {len(flops)} flops, {len(moved_pins)} pins moved to patch outputs")


# placement: each new cell beside the existing pins it connects to, then beside its new neighbours
def pin_xy(item):
    found, x, y = item.getAvgXY()
    if found:
        return x, y
    return item.getInst().getLocation()


def driver_of(net):
    for item in net.getITerms():
        if item.isOutputSignal():
            return item
    return None


location = {}
for inst in added:
    points = []
    for item in inst.getITerms():
        net = item.getNet()
        if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        for other in net.getITerms():
            if other.getInst().getName() in start_instances and net.getITermCount() < 40:
                points.append(pin_xy(other))
    if points:
        location[inst.getName()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
core = block.getCoreArea()
centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
for _ in range(30):
    for inst in added:
        if inst.getName() in location and any(
                net is not None and any(o.getInst().getName() in start_instances for o in net.getITerms())
                for net in (item.getNet() for item in inst.getITerms())):
            continue
        neighbours = []
        for item in inst.getITerms():
            net = item.getNet()
            if net is None or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst().getName() in location and other.getInst().getName() != inst.getName():
                    neighbours.append(location[other.getInst().getName()])
        if neighbours:
            location[inst.getName()] = (sum(p[0] for p in neighbours) / len(neighbours),
                                        sum(p[1] for p in neighbours) / len(neighbours))
for name, net in isolated.items():
    source = driver_of(net)
    if source is not None:
        location[name] = pin_xy(source)
for inst in added:
    x, y = location.get(inst.getName(), centre)
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

# A new net with many loads (the mark into the read registers) gets one buffer for each cluster of up
# to FANOUT_GROUP loads, found by halving the loads along the longer side of their box.
FANOUT_GROUP = 16
fanout_master = db.findMaster("BUFx4_ASAP7_75t_R")


def clusters(items):
    if len(items) <= FANOUT_GROUP:
        return [items]
    xs = [pin_xy(item)[0] for item in items]
    ys = [pin_xy(item)[1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: pin_xy(item)[axis])
    middle = len(ordered) // 2
    return clusters(ordered[:middle]) + clusters(ordered[middle:])


fanout_buffers = 0
for net in list({bit_net[bit].getName(): bit_net[bit] for bit in bit_net}.values()):
    if not net.getName().startswith("eco2_"):
        continue
    loads = [item for item in net.getITerms() if not item.isOutputSignal()]
    if len(loads) <= FANOUT_GROUP:
        continue
    for group in clusters(loads):
        buffer = odb.dbInst_create(block, fanout_master, f"eco2_fanout_{fanout_buffers}")
        feed = odb.dbNet_create(block, f"eco2_fanout_net_{fanout_buffers}")
        points = [pin_xy(item) for item in group]
        for item in group:
            item.disconnect()
            item.connect(feed)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(feed)
        buffer.setLocation(int(sum(p[0] for p in points) / len(points)), int(sum(p[1] for p in points) / len(points)))
        buffer.setPlacementStatus("PLACED")
        added.append(buffer)
        cell_function[buffer.getName()] = "fanout buffers"
        touched.add(feed.getName())
        fanout_buffers += 1
print(f"eco patch: {fanout_buffers} buffers split the new nets above {FANOUT_GROUP} loads")


def legalize(new_cells):
    held = []
    names = {inst.getName() for inst in new_cells}
    for inst in block.getInsts():
        if inst.getName() not in names and inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
            held.append(inst)
    tcl("detailed_placement")
    for inst in held:
        inst.setPlacementStatus("PLACED")


# clock domains of the register leaves
def driver(net):
    for item in net.getITerms():
        if item.isOutputSignal():
            return item
    return None


domain_of_net = {}


def clock_domain(net):
    chain = []
    found = None
    for _ in range(64):
        if net is None:
            break
        if net.getName() in domain_of_net:
            found = domain_of_net[net.getName()]
            break
        chain.append(net.getName())
        if net.getBTerms():
            found = net.getBTerms()[0].getName()
            break
        source = driver(net)
        if source is None:
            break
        inst_name = source.getInst().getName()
        match = re.search(r"u_(core|eq|apb)_clock_mux", inst_name)
        if match:
            found = match.group(1)
            break
        following = None
        for pin in ("CLK", "A"):
            item = source.getInst().findITerm(pin)
            if item is not None:
                following = item.getNet()
                break
        net = following
    for name in chain:
        domain_of_net[name] = found
    return found


# A register leaf: driven by a clock buffer or inverter, and every load a scan flop's clock pin.
leaves = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getName() in touched:
        continue
    source = driver(net)
    if source is None or not re.match(r"^(BUF|INV|CKINV)", source.getInst().getMaster().getName()):
        continue
    loads = [item for item in net.getITerms() if not item.isOutputSignal()]
    if not loads or any(not item.getInst().getMaster().getName().startswith("SDFH") or item.getMTerm().getName() != "CLK"
                        for item in loads):
        continue
    leaves[clock_domain(net)].append((net, [pin_xy(item) for item in loads], len(loads)))

# New flops and leaves are paired nearest first, by the distance from the flop to the leaf's nearest old
# sink, since the branch to a new flop is tapped from the leaf's wiring near its pins. Each leaf takes
# new sinks up to a third of its own, so that its delay, and the skew of its old sinks, barely moves.
# The first ECO 2 layout took the leaf nearest to each flop in turn by the centre of its sinks, with a
# fifth each: the 48 restart_pending flops, placed together where few ungated leaves run, then hung at
# the end of branches up to 80 um long and broke the clock slew limit at TT (76 ps). A flop still further
# than FAR_SINK from its leaf's nearest old sink moves towards that sink until it is FAR_SINK away.
FAR_SINK = 15.0 * block.getDbUnitsPerMicron()
branches = set()
clock_rows = []
capacity = {}
for domain, entries in leaves.items():
    for net, _, count in entries:
        capacity[net.getName()] = max(2, count // 3)
pairs = []
for inst, domain in flops:
    x, y = inst.getLocation()
    for net, points, count in leaves.get(domain, []):
        sink = min(points, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        pairs.append((abs(sink[0] - x) + abs(sink[1] - y), inst.getName(), net.getName(), sink))
pairs.sort()
leaf_of = {}
for distance, inst_name, net_name, sink in pairs:
    if inst_name in leaf_of or capacity[net_name] <= 0:
        continue
    leaf_of[inst_name] = (net_name, sink, distance)
    capacity[net_name] -= 1
moved_to_sink = []
for inst, domain in flops:
    if inst.getName() not in leaf_of:
        fail(f"no register leaf of the {domain} domain left for {inst.getName()}")
    net_name, sink, distance = leaf_of[inst.getName()]
    net = block.findNet(net_name)
    if distance > FAR_SINK:
        x, y = inst.getLocation()
        share = (distance - FAR_SINK) / distance
        inst.setLocation(int(x + (sink[0] - x) * share), int(y + (sink[1] - y) * share))
        moved_to_sink.append((distance - FAR_SINK) / block.getDbUnitsPerMicron())
    inst.findITerm("CLK").connect(net)
    branches.add(net.getName())
    count = sum(1 for item in net.getITerms() if not item.isOutputSignal()) - 1
    clock_rows.append((inst.getName(), domain, net.getName(), driver(net).getInst().getName(), count))
distances = sorted(entry[2] / block.getDbUnitsPerMicron() for entry in leaf_of.values())
print(f"eco patch: new flops {distances[len(distances) // 2]:.1f} um from their leaf's nearest old sink at the "
      f"median, {distances[-1]:.1f} um at most; {len(moved_to_sink)} moved towards it"
      + (f", by {max(moved_to_sink):.1f} um at most" if moved_to_sink else ""))



legalize(added)


# scan: each new flop inserted ahead of the nearest flop of its domain in the chains
def nearest_scan_flop(inst, domain, chain_flops):
    x, y = inst.getLocation()
    best = None
    for name in chain_flops.get(domain, []):
        other = block.findInst(name)
        ox, oy = other.getLocation()
        distance = abs(ox - x) + abs(oy - y)
        if best is None or distance < best[0]:
            best = (distance, other)
    return best[1]


chains_text = open(os.environ["ECO_CHAINS"]).read().split("\n")
chain_flops = collections.defaultdict(list)
for line in chains_text:
    fields = line.split()
    if len(fields) == 3 and fields[0] == "flop":
        chain_flops[fields[2]].append(fields[1])

# Scan enable nets take new loads up to a fifth of their own, as the clock leaves do.
enable_nets = {}
for net in block.getNets():
    loads = [item for item in net.getITerms()
             if item.getMTerm().getName() == "SE" and item.getInst().getMaster().getName().startswith("SDFH")
             and item.getInst().getName() in start_instances]
    if loads:
        xs = [pin_xy(item)[0] for item in loads]
        ys = [pin_xy(item)[1] for item in loads]
        enable_nets[net.getName()] = [net, sum(xs) / len(xs), sum(ys) / len(ys), max(2, len(loads) // 5)]

inserted_before = collections.defaultdict(list)
for inst, domain in flops:
    x, y = inst.getLocation()
    candidates = [entry for entry in enable_nets.values() if entry[3] > 0]
    entry = min(candidates, key=lambda item: math.hypot(item[1] - x, item[2] - y))
    entry[3] -= 1
    inst.findITerm("SE").connect(entry[0])
    touched.add(entry[0].getName())
    target = nearest_scan_flop(inst, domain, chain_flops)
    inserted_before[target.getName()].append(inst)

for target_name, new_flops in inserted_before.items():
    target = block.findInst(target_name)
    scan_in = target.findITerm("SI")
    feed = scan_in.getNet()
    touched.add(feed.getName())
    scan_in.disconnect()
    for inst in new_flops:
        inst.findITerm("SI").connect(feed)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            net = odb.dbNet_create(block, f"eco2_scan_{len(touched)}")
            output.connect(net)
        feed = output.getNet()
        touched.add(feed.getName())
    scan_in.connect(feed)

# chains report with the new flops in place
lines = []
length_fix = re.compile(r"^(  scan_out\[\d+\]) length (\d+)$")
count = 0
for line in chains_text:
    fields = line.split()
    if line.startswith("chain "):
        count = 0
    if len(fields) == 3 and fields[0] == "flop" and fields[1] in inserted_before:
        for inst in inserted_before[fields[1]]:
            lines.append(f"  flop {inst.getName()} {fields[2]}")
            count += 1
    if len(fields) == 3 and fields[0] == "flop":
        count += 1
    match = length_fix.match(line)
    if match:
        line = f"{match.group(1)} length {count}"
    lines.append(line)
open(os.path.join(reports, "scan_chains.txt"), "w").write("\n".join(lines))

for name, domain, net, source, count in clock_rows:
    print(f"eco patch: {name} on {net} ({domain}, driven by {source}, {count} registers)")

# record what the routing must do: new and changed nets are routed again, clock leaves get a branch
named = sorted(name for name in touched if name not in branches)
open(os.path.join(reports, "eco_nets.txt"), "w").write("".join(f"{name}\n" for name in named))
open(os.path.join(reports, "eco_branch_nets.txt"), "w").write("".join(f"{name}\n" for name in sorted(branches)))
open(os.path.join(reports, "eco_cells.txt"), "w").write(
    "".join(f"{inst.getName()} {inst.getMaster().getName()} {cell_function[inst.getName()].replace(' ', '_')}\n"
            for inst in added))
tcl("write_stage 1_patch")
