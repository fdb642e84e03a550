"""Copy the routes of the named nets from the scratch route into the ECO database, then fill it.

Environment: ECO_ROUTE_INPUT (database), ECO_ROUTES (DEF from route_scratch.py), ECO_NAMED_NETS,
ECO_ROUTE_TAPS, ECO_ROUTE_MOVES (cells that the scratch route moved), ECO_ROUTE_RESULTS
(folder), ECO_ROUTE_THREADS.
"""

import json
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wires

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_ROUTE_INPUT"])
block = design.getBlock()
db_tech = design.getDb().getTech()
results = os.environ["ECO_ROUTE_RESULTS"]
design.evalTclString(f"set_thread_count {int(os.environ['ECO_ROUTE_THREADS'])}")


# new cells that the second scratch route moved off clock wires move here too
moves = json.load(open(os.environ["ECO_ROUTE_MOVES"]))
for move in moves:
    inst = block.findInst(move["cell"])
    if inst is None or list(inst.getLocation()) != move["from"]:
        sys.exit(f"eco merge: {move['cell']} is not where the scratch route found it")
    inst.setOrient(move["orient"])
    inst.setLocation(move["x"], move["y"])
print(f"eco merge: {len(moves)} new cells moved off clock wires")

named = [line.strip() for line in open(os.environ["ECO_NAMED_NETS"]) if line.strip()]
taps = json.load(open(os.environ["ECO_ROUTE_TAPS"]))
routes = def_wires.read_routes(os.environ["ECO_ROUTES"], named + [tap["branch"] for tap in taps])
unrouted = []
for name in named:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco merge: no net {name}")
    def_wires.encode(block, db_tech, net, routes[name])
    if not routes[name]["paths"] and net.getITermCount() + net.getBTermCount() > 1:
        unrouted.append(name)
if unrouted:
    sys.exit(f"eco merge: the scratch route left {len(unrouted)} nets without wires, e.g. {unrouted[:5]}")

# each branch joins its old net through one via under the tap
for tap in taps:
    net = block.findNet(tap["net"])
    if net.getWire() is None:
        sys.exit(f"eco merge: {tap['net']} has no wire to branch from")
    route = routes[tap["branch"]]
    route["paths"].append([tap["above"], "(", str(tap["x"]), str(tap["y"]), ")", tap["via"]])
    def_wires.encode(block, db_tech, net, route, append=True)
print(f"eco merge: {len(named)} nets routed again, {len(taps)} branches added")

# fill as in the flow's finish step
fill = " ".join(f"{cell}_ASAP7_75t_{flavour}" for flavour in ("L", "R", "SL")
                for cell in ("DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"))
design.evalTclString(f"filler_placement {{{fill}}}")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")
design.evalTclString(f"write_db {results}/final.odb")
design.evalTclString(f"write_def {results}/final.def")
design.evalTclString(f"write_verilog {results}/final.v")
design.evalTclString(f"write_verilog -include_pwr_gnd {results}/final_pg.v")
