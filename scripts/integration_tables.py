#!/usr/bin/env python3
# Integration tables from the finished layout

import argparse
import collections
import csv
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--update", help="reStructuredText file whose generated blocks are replaced")
args = parser.parse_args()

EDGE_REACH = 1.0
LANE_BITS = 10


def say(text):
    print(f"integration_tables: {text}", file=sys.stderr, flush=True)


def number(value):
    return f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def bit_key(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def bus_name(names):
    names = sorted(names, key=bit_key)
    base, first = bit_key(names[0])
    if len(names) == 1:
        return f"``{names[0]}``"
    if all(bit_key(name)[0] == base for name in names):
        return f"``{base}[{bit_key(names[-1])[1]}:{first}]``"
    return ", ".join(f"``{name}``" for name in names)


# Read the die and the pins
digest = hashlib.sha256()
pins = {}
units = None
die = []
in_pins = False
current = None
in_components = False
spares = {}
spare = None
with open(args.def_file, "rb") as design:
    for raw in design:
        digest.update(raw)
        line = raw.decode()
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            found = re.match(r"\s*-\s+(spare_g(\d+)_\S+)\s+(\S+)", line)
            if found:
                spare = {"group": int(found.group(2)), "master": found.group(3)}
                spares[found.group(1)] = spare
            elif re.match(r"\s*-\s", line):
                spare = None
            found = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if spare is not None and found:
                spare["at"] = (int(found.group(1)) / units, int(found.group(2)) / units)
                spare["orient"] = found.group(3)
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        elif in_pins:
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET.*\+\s+USE\s+(\w+)", line)
            if found:
                current = found.group(1) if found.group(2) == "SIGNAL" else None
                if current:
                    pins[current] = {}
                continue
            found = re.match(r"\s*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if current and found:
                pins[current]["layer"] = found.group(1)
                pins[current]["shape"] = [int(value) / units for value in found.groups()[1:]]
            found = re.match(r"\s*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if current and found:
                pins[current]["at"] = (int(found.group(1)) / units, int(found.group(2)) / units)
layout_digest = digest.hexdigest()[:12]
say(f"{len(pins)} signal pins and a die of {len(die)} vertices from {args.def_file} (sha256 {layout_digest})")
missing = [name for name, pin in pins.items() if "at" not in pin or "layer" not in pin]
if missing:
    raise SystemExit(f"integration_tables: no place or layer for {' '.join(missing[:5])}")

# Find the notch
xs = sorted({x for x, _ in die})
ys = sorted({y for _, y in die})
width, height = xs[-1] - xs[0], ys[-1] - ys[0]
inner = [(x, y) for x, y in die if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
if len(die) != 6 or len(inner) != 1 or (xs[0], ys[0]) in die:
    raise SystemExit(f"integration_tables: the die is not an L with its notch at the lower left: {die}")
notch_x, notch_y = inner[0]

# Put each pin on an edge
edges = [
    ("top", "x", lambda x, y: abs(y - ys[-1]) <= EDGE_REACH),
    ("right", "y", lambda x, y: abs(x - xs[-1]) <= EDGE_REACH),
    ("notch top", "x", lambda x, y: abs(y - notch_y) <= EDGE_REACH and x <= notch_x + EDGE_REACH),
    ("notch right", "y", lambda x, y: abs(x - notch_x) <= EDGE_REACH and y <= notch_y + EDGE_REACH),
    ("left", "y", lambda x, y: abs(x - xs[0]) <= EDGE_REACH),
    ("bottom", "x", lambda x, y: abs(y - ys[0]) <= EDGE_REACH),
]
for name, pin in pins.items():
    x, y = pin["at"]
    for edge, axis, near in edges:
        if near(x, y):
            pin["edge"] = edge
            pin["position"] = x if axis == "x" else y
            break
    else:
        raise SystemExit(f"integration_tables: {name} at ({x}, {y}) lies on no edge")

blocks = {}

# Outline
blocks["outline"] = table(["Figure", "Value"], [
    ["Bounding box", f"{number(width)} x {number(height)} um"],
    ["Notch, lower left", f"{number(notch_x - xs[0])} x {number(notch_y - ys[0])} um"],
    ["Notch inner corner", f"({number(notch_x)}, {number(notch_y)}) um"],
    ["Area of the L", f"{width * height - (notch_x - xs[0]) * (notch_y - ys[0]):,.1f} um2"],
    ["Layout", f"finished DEF, sha256 {layout_digest}"],
])

# Tower bus on the notch edges
tower = {name: pin for name, pin in pins.items() if name.startswith("tower_et[")}
edge_rows = []
lane_rows = []
for edge in ("notch top", "notch right"):
    on_edge = sorted((name for name, pin in tower.items() if pin["edge"] == edge), key=lambda name: bit_key(name)[1])
    if not on_edge:
        continue
    bits = [bit_key(name)[1] for name in on_edge]
    positions = [tower[name]["position"] for name in on_edge]
    steps = collections.Counter(round(abs(b - a), 3) for a, b in zip(positions, positions[1:]))
    pitch = min(steps)
    wider = sorted(step for step in steps if step > pitch)
    lanes = sorted({bit // LANE_BITS for bit in bits})
    rising = "rising" if positions[-1] > positions[0] else "falling"
    axis = "x" if edge == "notch top" else "y"
    edge_rows.append([
        edge, tower[on_edge[0]]["layer"], f"{lanes[0]} to {lanes[-1]}",
        f"``{on_edge[0]}`` at {axis} = {number(positions[0])}", f"``{on_edge[-1]}`` at {axis} = {number(positions[-1])}",
        number(pitch), ", ".join(f"{number(step)} ({steps[step]})" for step in wider) or "none",
        f"bit index {rising} with {axis}",
    ])
    for lane in lanes:
        lane_pins = [name for name in on_edge if bit_key(name)[1] // LANE_BITS == lane]
        lane_positions = [tower[name]["position"] for name in lane_pins]
        lane_rows.append([lane, bus_name(lane_pins), edge, tower[lane_pins[0]]["layer"],
                          f"{axis} = {number(lane_positions[0])}", f"{axis} = {number(lane_positions[-1])}"])
off_notch = sorted(name for name, pin in tower.items() if not pin["edge"].startswith("notch"))
if off_notch:
    raise SystemExit(f"integration_tables: tower bus pins off the notch: {' '.join(off_notch[:5])}")
blocks["tower"] = table(["Edge", "Layer", "Lanes", "First pin", "Last pin", "Least pitch (um)",
                         "Wider steps, um (count)", "Order"], edge_rows)
blocks["lanes"] = table(["Lane", "Pins", "Edge", "Layer", "Bit 0 at (um)", "Bit 9 at (um)"], lane_rows)

# Other pins by group, edge and layer
groups = [
    ("tower_start", "tower_valid"),
    ("jet_valid", "jet_start"),
    ("jet_data[",),
    ("core_clk",), ("cfg_clk",), ("core_rst_n",), ("cfg_rst_n",),
    ("cfg_req", "cfg_write", "cfg_addr[", "cfg_wdata["),
    ("cfg_ack", "cfg_rdata["),
    ("scan_en",), ("scan_in[",), ("scan_out[",),
]
rows = []
listed = set(tower)
for prefixes in groups:
    members = [name for name in pins if name not in listed and any(
        name == prefix or (prefix.endswith("[") and name.startswith(prefix)) for prefix in prefixes)]
    listed.update(members)
    places = collections.defaultdict(list)
    for name in members:
        places[(pins[name]["edge"], pins[name]["layer"])].append(name)
    for (edge, layer), names in sorted(places.items()):
        positions = sorted(pins[name]["position"] for name in names)
        axis = "x" if edge in ("top", "bottom", "notch top") else "y"
        names_by_base = collections.defaultdict(list)
        for name in names:
            names_by_base[bit_key(name)[0]].append(name)
        label = ", ".join(bus_name(group) for _, group in sorted(names_by_base.items()))
        span = f"{axis} = {number(positions[0])}" if len(positions) == 1 else \
            f"{axis} = {number(positions[0])} to {number(positions[-1])}"
        rows.append([label, len(names), edge, layer, span])
unlisted = sorted(set(pins) - listed)
if unlisted:
    raise SystemExit(f"integration_tables: pins in no group: {' '.join(unlisted[:5])}")
blocks["pins"] = table(["Pins", "Count", "Edge", "Layer", "Span (um)"], rows)

# Clock insertion delay and skew
clock_rows = []
sram = {}
for path in args.clocks:
    with open(path) as report:
        for row in csv.DictReader(report, delimiter="\t"):
            if row["kind"] == "sram":
                sram[(row["corner"], row["clock"])] = f"{float(row['min_ps']):.1f} to {float(row['max_ps']):.1f}"
                continue
            clock_rows.append(row)
order = {"SS": 0, "TT": 1, "FF": 2}
clock_rows.sort(key=lambda row: (row["clock"] != "core_clk", order.get(row["corner"], 9)))
if not clock_rows:
    raise SystemExit("integration_tables: no register lines in the clock reports")
blocks["clocks"] = table(
    ["Clock", "Corner", "Registers", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)", "Early, late mean (ps)",
     "SRAM clock pins (ps)"],
    [[f"``{row['clock']}``", row["corner"], row["sinks"], f"{float(row['min_ps']):.1f}",
      f"{float(row['mean_ps']):.1f}", f"{float(row['max_ps']):.1f}", f"{float(row['skew_ps']):.1f}",
      f"{float(row['mean_early_ps']):.1f}, {float(row['mean_late_ps']):.1f}",
      sram.get((row["corner"], row["clock"]), "none")] for row in clock_rows])

# Scan chains
chains = []
with open(args.chains) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, scan_in, scan_out, length, _ = line.split()
        chains.append((int(chain), clock, int(length)))
runs = []
for chain, clock, length in sorted(chains):
    if runs and runs[-1][1] == clock and runs[-1][2] == length and runs[-1][0][-1] == chain - 1:
        runs[-1][0].append(chain)
    else:
        runs.append(([chain], clock, length))
blocks["chains"] = table(["Chains", "Clock", "Flops in each", "Ports"], [
    [f"{members[0]}" if len(members) == 1 else f"{members[0]} to {members[-1]}", f"``{clock}``", length,
     f"``scan_in[{members[0]}]``, ``scan_out[{members[0]}]``" if len(members) == 1 else
     f"``scan_in[n]``, ``scan_out[n]``"] for members, clock, length in runs])
say(f"{len(chains)} chains of {min(c[2] for c in chains)} to {max(c[2] for c in chains)} flops, "
    f"{sum(c[2] for c in chains)} in all")

# List the spare groups
# Each group stands in one row, left to right in the order of its cells' names.
groups = collections.defaultdict(list)
for name, cell in spares.items():
    if "at" not in cell:
        raise SystemExit(f"integration_tables: spare cell {name} has no place")
    groups[cell["group"]].append((cell["at"][0], name, cell))
if not groups:
    raise SystemExit("integration_tables: the layout has no spare cells")
kinds = collections.Counter(re.sub(r"spare_g\d+_", "", name) for name in spares)
spare_rows = []
for group in sorted(groups):
    members = sorted(groups[group])
    first = members[0][2]
    spare_rows.append([f"``spare_g{group:02d}``", number(first["at"][0]), number(first["at"][1]), first["orient"],
                       len(members)])
blocks["spares"] = table(["Group", "Left end x (um)", "Row y (um)", "Orientation", "Cells"], spare_rows)
say(f"{len(groups)} spare groups of {len(spares)} cells, kinds {dict(sorted(kinds.items()))}")

# Print or replace the generated blocks
if not args.update:
    for name, text in blocks.items():
        print(f".. generated {name}\n\n{text}\n")
    sys.exit(0)
with open(args.update) as document:
    text = document.read()
for name, body in blocks.items():
    pattern = re.compile(rf"(\.\. generated-begin {name}\b[^\n]*\n).*?(\n\.\. generated-end {name}\n)", re.S)
    if not pattern.search(text):
        raise SystemExit(f"integration_tables: {args.update} has no generated block {name}")
    text = pattern.sub(lambda found: f"{found.group(1)}\n{body}\n{found.group(2)}", text)
with open(args.update, "w") as document:
    document.write(text)
say(f"replaced {len(blocks)} blocks in {args.update}")
