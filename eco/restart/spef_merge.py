"""Sign-off's extraction of release 1.1 with the placement estimate of the nets that the ECO made or changed.

The repair stages time the held nets on sign-off's extraction of the start layout. A net that is not in
it, or whose pins the ECO changed, has no wire there that fits: read_spef leaves a new net with pin
capacitance only (the first ECO 2 layout's repair saw no slew miss where sign-off found 254), and a
second read_spef replaces the first instead of adding to it. So the estimate's D_NETs of every net that
is new or whose pins differ from the extraction's, converted to the extraction's units, take the place of
the old ones in a copy of the extraction, which the stage reads once. The clock leaves that only gain a
branch to a new flop (KEEP_NETS) keep their extraction, so that the old sinks' clock arrivals stay those
of sign-off.

usage: spef_merge.py START.spef ESTIMATE.spef KEEP_NETS OUTPUT.spef
"""

import re
import sys

start_path, estimate_path, keep_path, output_path = sys.argv[1:5]
SCALE = {"PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    sys.exit(f"spef merge: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path):
    """units, name map, and for each D_NET its name, its pins and its lines"""
    units = {}
    index_name = {}
    nets = []
    header = []
    with open(path) as stream:
        in_map = False
        current = None
        for line in stream:
            match = re.match(r"^\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                if match.group(3) not in SCALE:
                    fail(f"unit {match.group(3)} of {path} not understood")
                units[match.group(1)] = float(match.group(2)) * SCALE[match.group(3)]
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and len(line.split()) == 2 and not line.startswith("*PORTS"):
                fields = line.split()
                index_name[fields[0]] = unescape(fields[1])
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if line.startswith("*D_NET "):
                current = {"name": unescape(index_name.get(line.split()[1], line.split()[1])), "pins": set(),
                           "lines": [line], "section": None}
                nets.append(current)
                continue
            if current is None:
                header.append(line)
                continue
            current["lines"].append(line)
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                current["section"] = line.strip()
            elif line.startswith("*END"):
                current = None
            elif current["section"] == "*CONN" and line.startswith(("*I ", "*P ")):
                pin = line.split()[1]
                if ":" in pin:
                    inst, term = pin.rsplit(":", 1)
                    pin = f"{unescape(index_name.get(inst, inst))}:{term}"
                else:
                    pin = unescape(index_name.get(pin, pin))
                current["pins"].add(pin)
    if len(units) != 2:
        fail(f"no C_UNIT and R_UNIT in {path}")
    if not nets:
        fail(f"no D_NET read in {path}")
    return units, header, nets


start_units, start_header, start_nets = read(start_path)
estimate_units, _, estimate_nets = read(estimate_path)
cap_factor = estimate_units["C"] / start_units["C"]
res_factor = estimate_units["R"] / start_units["R"]
keep = {unescape(line.strip()) for line in open(keep_path) if line.strip()}
start_pins = {net["name"]: net["pins"] for net in start_nets}

replaced = {}
for net in estimate_nets:
    name = net["name"]
    if name in keep or start_pins.get(name) == net["pins"]:
        continue
    lines = []
    section = None
    for line in net["lines"]:
        fields = line.split()
        if line.startswith("*D_NET "):
            lines.append(f"*D_NET {fields[1]} {float(fields[2]) * cap_factor:g}\n")
        elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
            section = line.strip()
            lines.append(line)
        elif line.startswith("*END") or not fields or section == "*CONN":
            lines.append(line)
        elif section == "*CAP" and len(fields) in (3, 4):
            lines.append(" ".join(fields[:-1] + [f"{float(fields[-1]) * cap_factor:g}"]) + "\n")
        elif section == "*RES" and len(fields) == 4:
            lines.append(" ".join(fields[:-1] + [f"{float(fields[-1]) * res_factor:g}"]) + "\n")
        else:
            fail(f"line of {estimate_path} not understood: {line.strip()}")
    replaced[name] = lines

dropped = 0
with open(output_path, "w") as output:
    output.writelines(start_header)
    for net in start_nets:
        if net["name"] in replaced:
            dropped += 1
            continue
        output.writelines(net["lines"])
    output.write("\n")
    for lines in replaced.values():
        output.writelines(lines)
        output.write("\n")
print(f"spef merge: {len(replaced)} nets take the estimate ({dropped} of them replace an extracted net, "
      f"{len(replaced) - dropped} are new); {len(keep)} changed clock leaves keep their extraction")
