#!/usr/bin/env python3
# Hand-off layout read-back

import argparse
import re
import sys

import klayout.db as db

BOUNDARY_LAYER = (235, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--power-netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()

misses = []


def say(text):
    print(f"handoff_check: {text}", flush=True)


def miss(text):
    misses.append(text)
    say(f"MISS {text}")


def compare_sets(name_a, set_a, name_b, set_b):
    only_a = sorted(set_a - set_b)
    only_b = sorted(set_b - set_a)
    if only_a:
        miss(f"{len(only_a)} in {name_a} but not in {name_b}: {' '.join(only_a[:10])}")
    if only_b:
        miss(f"{len(only_b)} in {name_b} but not in {name_a}: {' '.join(only_b[:10])}")
    if not only_a and not only_b:
        say(f"{name_a} and {name_b} hold the same {len(set_a)} names")


def netlist_ports(path, top):
    ports = {}
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                in_module = True
                continue
            if not in_module:
                continue
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if found:
                direction, msb, lsb, names = found.groups()
                for name in (part.strip() for part in names.split(",")):
                    if msb is None:
                        ports[name] = direction
                        continue
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|reg|assign|endmodule|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()", line):
                break
    if not ports:
        raise SystemExit(f"handoff_check: no ports of {top} found in {path}")
    return ports


def lef_macro(path, top):
    size = None
    pins = {}
    pin = None
    in_macro = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", top]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[:2] == ["END", top]:
                break
    if size is None:
        raise SystemExit(f"handoff_check: no MACRO {top} with a SIZE in {path}")
    return size, pins


def def_die(path):
    with open(path) as design:
        units = None
        for line in design:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    raise SystemExit(f"handoff_check: DIEAREA before UNITS in {path}")
                return units, points
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"handoff_check: no DIEAREA in {path}")


def labels(layout, cell):
    found = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            found.add(shape.text_string)
    return found


# Read the netlists
ports = netlist_ports(args.netlist, args.top)
power_ports = netlist_ports(args.power_netlist, args.top)
say(f"netlist {args.netlist}: {len(ports)} ports; with supplies {len(power_ports)}")

# Read the die of the finished layout
units, die_points = def_die(args.def_file)
die_xs = [x for x, _ in die_points]
die_ys = [y for _, y in die_points]
die_size = ((max(die_xs) - min(die_xs)) / units, (max(die_ys) - min(die_ys)) / units)
say(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um, {len(die_points)} vertices, from {args.def_file}")

# Read the abstract as text and in the viewer
lef_size, lef_pins = lef_macro(args.lef, args.top)
say(f"LEF SIZE {lef_size[0]:.3f} BY {lef_size[1]:.3f}, {len(lef_pins)} pins")
lef_layout = db.Layout()
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_lef_pins = True
config.produce_labels = True
options.lefdef_config = config
lef_layout.read(args.lef, options)
lef_cell = lef_layout.cell(args.top)
if lef_cell is None:
    miss(f"the viewer finds no cell {args.top} in {args.lef}")
else:
    outline = lef_cell.dbbox()
    say(f"viewer: LEF cell {args.top} outline {outline.width():.3f} x {outline.height():.3f} um")
    if (round(outline.width(), 3), round(outline.height(), 3)) != (round(lef_size[0], 3), round(lef_size[1], 3)):
        miss(f"LEF outline in the viewer {outline.width():.3f} x {outline.height():.3f} differs from SIZE")

# Compare the abstract with the die and the netlists
if (round(lef_size[0], 3), round(lef_size[1], 3)) != (round(die_size[0], 3), round(die_size[1], 3)):
    miss(f"LEF SIZE {lef_size[0]:.3f} x {lef_size[1]:.3f} differs from the die {die_size[0]:.3f} x {die_size[1]:.3f}")
supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
say(f"LEF supply pins: {' '.join(sorted(supplies))}")
compare_sets("LEF signal pins", set(lef_pins) - supplies, "netlist ports", set(ports))
compare_sets("LEF pins", set(lef_pins), "ports of the netlist with supplies", set(power_ports))
if lef_cell is not None:
    compare_sets("LEF pin labels in the viewer", labels(lef_layout, lef_cell), "ports of the netlist with supplies",
                 set(power_ports))
turned = sorted(name for name, direction in ports.items()
                if name in lef_pins and lef_pins[name]["direction"] != direction)
if turned:
    miss(f"{len(turned)} LEF pins have another direction than the netlist port: {' '.join(turned[:10])}")
else:
    say("every LEF signal pin has the netlist port's direction")

# Read the layout in the viewer
gds_layout = db.Layout()
gds_layout.read(args.gds)
gds_cell = gds_layout.cell(args.top)
if gds_cell is None:
    miss(f"no cell {args.top} in {args.gds}")
else:
    top_cells = [cell.name for cell in gds_layout.top_cells()]
    box = gds_cell.dbbox()
    say(f"GDS cell {args.top} (top cells {' '.join(top_cells)}): {box.width():.3f} x {box.height():.3f} um at "
        f"({box.left:.3f}, {box.bottom:.3f})")
    if top_cells != [args.top]:
        miss(f"GDS top cells are {' '.join(top_cells)}, not {args.top} alone")
    if (round(box.width(), 3), round(box.height(), 3)) != (round(lef_size[0], 3), round(lef_size[1], 3)):
        miss(f"GDS cell {box.width():.3f} x {box.height():.3f} differs from the LEF SIZE")
    if (box.left, box.bottom) != (0, 0):
        miss(f"GDS cell origin is ({box.left:.3f}, {box.bottom:.3f}), the LEF's is (0, 0)")

    # Compare the drawn outline with the die
    boundary = gds_layout.find_layer(*BOUNDARY_LAYER)
    shapes = [] if boundary is None else list(gds_cell.shapes(boundary).each())
    if len(shapes) != 1:
        miss(f"GDS has {len(shapes)} shapes on the boundary layer {BOUNDARY_LAYER[0]}/{BOUNDARY_LAYER[1]}, not one")
    else:
        drawn = db.Region(shapes[0].polygon)
        scale = gds_layout.dbu * units
        expected = db.Region(db.Polygon([db.Point(round(x / scale), round(y / scale)) for x, y in die_points]))
        if (drawn ^ expected).is_empty():
            say(f"GDS boundary equals the DEF die outline ({len(die_points)} vertices)")
        else:
            miss("GDS boundary differs from the DEF die outline")
    compare_sets("GDS pin labels", labels(gds_layout, gds_cell), "ports of the netlist with supplies", set(power_ports))

# Verdict
if misses:
    say(f"layout FAIL, {len(misses)} misses")
    sys.exit(1)
say("layout PASS")
