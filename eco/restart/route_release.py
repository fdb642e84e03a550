"""List the held signal nets that a scratch route left in markers with the nets that it routes.

A held net keeps its release wiring as fixed metal. Where that metal sits on the only way into a pin of a
new or changed net, the router cannot clear the marker, however long it runs: the first scratch route of
this ECO ended with most of its markers as shorts on M2 between a routed net and a held wire beside a pin.
Each held signal net in such a marker is routed again in the next scratch route. Clock nets stay held,
since no clock net's wiring may change but for a branch, and so do the supplies.

A marker between a routed net and a held clock net cannot be cleared that way: the clock wire must stay.
Such a marker is a request to move the new cell whose pin it touches (route_scratch.py finds the cell and
its new place in the next route).

Usage: route_release.py DRC_REPORT ROUTED_NETS BRANCH_NETS ROUTE_INPUT_DEF RELEASED_NETS RELEASED_REPORT
       MOVE_REQUESTS
ROUTED_NETS is the list of nets that that route routed; BRANCH_NETS the clock nets that gain a branch.
RELEASED_NETS gets one name a line, RELEASED_REPORT each name with the marker that released it, and
MOVE_REQUESTS a line for each clock marker: the routed net, the clock net and the marker's box in um.
"""

import re
import sys

drc_path, routed_path, branch_path, def_path, released_path, report_path, moves_path = sys.argv[1:]


def plain(name):
    return name.replace("\\", "")


routed = {plain(line.strip()) for line in open(routed_path) if line.strip()}
branches = {plain(line.strip()) for line in open(branch_path) if line.strip()}

# the type of every net, from the route input
types = {}
in_nets = False
current = None
for line in open(def_path):
    text = line.strip()
    if text.startswith("NETS "):
        in_nets = True
        continue
    if not in_nets:
        continue
    if text.startswith("END NETS"):
        break
    if text.startswith("- "):
        current = plain(text.split()[1])
        types[current] = "SIGNAL"
    match = re.search(r"\+ USE (\w+)", text)
    if match and current is not None:
        types[current] = match.group(1)
if not types:
    sys.exit(f"route release: no nets read from {def_path}")

markers = 0
released = {}
kept = {}
moves = []
kind = None
sources = None
for line in open(drc_path):
    text = line.strip()
    if text.startswith("violation type:"):
        kind = text.split(":", 1)[1].strip()
        sources = None
    elif text.startswith("srcs:"):
        # names as the report and the scratch database write them, escapes and all
        sources = [item[4:] for item in text.split()[1:] if item.startswith("net:")]
    elif text.startswith("bbox"):
        if kind is None or sources is None:
            sys.exit(f"route release: a marker without its type or sources in {drc_path}: {text}")
        markers += 1
        place = text.split("=", 1)[1].strip()
        ours = [net for net in sources if plain(net) in routed or net.startswith("eco2_branch")]
        for net in sources:
            if plain(net) in routed or net.startswith("eco2_branch"):
                continue
            if plain(net) not in types:
                sys.exit(f"route release: net {net} of a marker is not in the route input")
            net_type = types[plain(net)]
            row = f"{kind} with {', '.join(ours) or 'an obstruction'} at {place}"
            if net_type == "SIGNAL" and plain(net) not in branches and ours:
                released.setdefault(net, row)
            else:
                kept.setdefault(net, f"{net_type.lower()} net kept held: {row}")
                if net_type == "CLOCK":
                    box = re.match(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", place)
                    if box is None:
                        sys.exit(f"route release: unread marker box {place}")
                    moves.extend(f"{mine} {net} {' '.join(box.groups())}" for mine in ours)
        kind = None
        sources = None
if kind is not None:
    sys.exit(f"route release: the last marker in {drc_path} has no box")

open(released_path, "w").write("".join(f"{net}\n" for net in sorted(released)))
open(moves_path, "w").write("".join(f"{row}\n" for row in moves))
with open(report_path, "w") as report:
    report.write(f"# {markers} markers after the scratch route; {len(released)} held signal nets in them are "
                 f"routed again, {len(kept)} held nets stay held\n")
    for net in sorted(released):
        report.write(f"released {net}: {released[net]}\n")
    for net in sorted(kept):
        report.write(f"held {net}: {kept[net]}\n")
    for row in moves:
        report.write(f"move request: {row}\n")
print(f"route release: {markers} markers, {len(released)} held signal nets released, {len(kept)} kept held, "
      f"{len(moves)} cells to move off clock wires")
