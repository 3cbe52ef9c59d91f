#!/usr/bin/env python3
# Decap report

import argparse
import re
import shlex
import sys
from collections import Counter, defaultdict

NAME = "decap_report"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


# Unit rules of flow/picture.tcl
# The keys, their order (which settles ties), the name patterns, the net size limit, the pins left
# out of the wiring and the share of logic cells allowed to end with no unit are all that file's.
UNITS = [
    ("g0", "lane group 0"), ("g1", "lane group 1"), ("g2", "lane group 2"),
    ("g3", "lane group 3"), ("g4", "lane group 4"), ("g5", "lane group 5"),
    ("input", "input stage and sequencer"), ("fit", "fit accumulators"),
    ("solver", "flow solver and background"), ("seed", "seed finder and exclusion mask"),
    ("refit", "refit accumulators"), ("window", "jet window"),
    ("sorter", "sorter and jet output"), ("port", "register port"),
]
UNIT_KEYS = [key for key, label in UNITS]
NEUTRAL_KEYS = ["clock", "repair", "spare", "decap", "fill"]
PREFIX_UNITS = {
    "u_input_stage": "input", "u_sequencer": "input", "u_core_reset_sync": "input",
    "u_fit_accumulator": "fit", "u_flow_solver": "solver", "u_background_regs": "solver",
    "u_seed_finder": "seed", "u_exclusion_mask": "seed", "u_refit_accumulator": "refit",
    "u_jet_window": "window", "u_jet_sorter": "sorter", "u_jet_output": "sorter",
    "u_cfg_bridge": "port", "u_cfg_regs": "port", "u_cfg_reset_sync": "port",
}
NET_PINS_MAX = 24
SKIPPED_PINS = {"SI", "SE", "CLK"}
UNASSIGNED_SHARE_MAX = 0.01


def name_unit(name):
    match = re.match(r"lane\[(\d+)\]\.", name)
    if match:
        return f"g{int(match.group(1)) // 6}"
    match = re.match(r"u_(?:raw_store|line_buffer)\.lane_group\[(\d+)\]\.", name)
    if match:
        return f"g{match.group(1)}"
    match = re.match(r"u_background_regs\.modulation_copy\[(\d+)\]", name)
    if match:
        return f"g{int(match.group(1)) // 6}"
    match = re.match(r"u_background_regs\.(?:density|triple)_copy\[(\d+)\]", name)
    if match:
        return f"g{match.group(1)}"
    if re.match(r"(?:clkbuf_|clkload)", name) or name.endswith("_macro_clock_buffer"):
        return "clock"
    if re.fullmatch(r"(?:rebuffer|hold|load_slew|input|output|split|wire|max_length)\d+", name):
        return "repair"
    if re.fullmatch(r"(?:_\d+_|remap\d+)", name):
        return "wired"
    match = re.match(r"([A-Za-z0-9_]+)[.\[]", name)
    if match and match.group(1) in PREFIX_UNITS:
        return PREFIX_UNITS[match.group(1)]
    return "none"


# Read the LEF files
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            stop(f"cannot read LEF {path}: {error}")
        macro = None
        site = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "size": None, "outputs": set()}
                macros[words[1]] = macro
                pin = None
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if site is not None and words[1] == site:
                    site = None
                elif macro is not None and pin is None and words[1] in macros and macros[words[1]] is macro:
                    macro = None
                elif pin is not None and words[1] == pin:
                    pin = None
            elif macro is not None and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro is not None and pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif macro is not None and pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                if words[1] in ("OUTPUT", "INOUT"):
                    macro["outputs"].add(pin)
            elif site is not None and words[0] == "SIZE" and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
    return macros, sites


# Read the DEF
# Only the die, rows, components and net connections are kept, and the wiring is skipped.
def read_def(path):
    layout = {"units": None, "design": None, "die": None, "rows": [], "components": [], "nets": []}
    counts = {}
    ends = set()
    section = None
    statement = ""
    net = None
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("DESIGN "):
                    layout["design"] = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif text.startswith("ROW "):
                    match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)"
                                     r"(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;", text)
                    if not match:
                        stop(f"unparsed ROW at line {number} of {path}")
                    name, site, x, y, orient, across, up, step_x, step_y = match.groups()
                    layout["rows"].append((name, site, int(x), int(y), orient, int(across or 1), int(up or 1),
                                           int(step_x or 0), int(step_y or 0)))
                elif text.startswith("COMPONENTS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    counts[section] = int(text.split()[1])
                    statement = ""
                continue
            if text == f"END {section}":
                if statement or net is not None:
                    stop(f"unterminated statement before line {number} of {path}")
                ends.add(section)
                section = None
                continue
            if section == "COMPONENTS":
                statement = f"{statement} {text}" if statement else text
                if not statement.endswith(";"):
                    continue
                match = re.match(r"- (\S+) (\S+)(.*);$", statement)
                if not match:
                    stop(f"unparsed component ending at line {number} of {path}")
                name, master, rest = match.groups()
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                layout["components"].append((name, master, location))
                statement = ""
            else:
                if text.startswith("- "):
                    if net is not None:
                        stop(f"unterminated net before line {number} of {path}")
                    net = {"pins": [], "use": "SIGNAL", "open": True}
                    text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
                elif net is None:
                    stop(f"unparsed net line {number} of {path}")
                if net["open"]:
                    head, plus, tail = text.partition("+")
                    net["pins"].extend(re.findall(r"\( (\S+) (\S+) \)", head))
                    if plus:
                        net["open"] = False
                if "+ USE " in text:
                    net["use"] = text.split("+ USE ")[1].split()[0]
                if text.endswith(";"):
                    layout["nets"].append((net["use"], [pin for pin in net["pins"] if pin[0] != "PIN"]))
                    net = None
    for section in ("COMPONENTS", "NETS"):
        if section not in counts or section not in ends:
            stop(f"{path} has no complete {section} section")
    if len(layout["components"]) != counts["COMPONENTS"]:
        stop(f"{path} declares {counts['COMPONENTS']} components and holds {len(layout['components'])}")
    if len(layout["nets"]) != counts["NETS"]:
        stop(f"{path} declares {counts['NETS']} nets and holds {len(layout['nets'])}")
    if layout["units"] is None or layout["die"] is None or layout["design"] is None:
        stop(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
    return layout


# Give each logic cell its unit as flow/picture.tcl does
def give_units(cells, nets, macros):
    index = {cell["name"]: number for number, cell in enumerate(cells)}
    unit = {}
    for number, cell in enumerate(cells):
        if cell["class"] in UNIT_KEYS:
            unit[number] = cell["class"]
    by_name = len(unit)

    # Collect the wiring
    fanin = defaultdict(list)
    fanout = defaultdict(list)
    for use, pins in nets:
        if use != "SIGNAL" or len(pins) > NET_PINS_MAX:
            continue
        drivers = []
        sinks = []
        for instance, pin in pins:
            if pin in SKIPPED_PINS or instance not in index:
                continue
            number = index[instance]
            if pin in macros[cells[number]["master"]]["outputs"]:
                drivers.append(number)
            else:
                sinks.append(number)
        for driver in drivers:
            for sink in sinks:
                fanout[driver].append(sink)
                fanin[sink].append(driver)

    # Spread the units in rounds
    def spread(look):
        frontier = list(unit)
        total = 0
        while frontier:
            candidates = set()
            for number in frontier:
                for side in look:
                    back = fanin if side == "fanout" else fanout
                    for other in back.get(number, ()):
                        if other not in unit and cells[other]["class"] in ("wired", "repair"):
                            candidates.add(other)
            found = []
            for number in sorted(candidates):
                votes = Counter()
                for side in look:
                    near = fanout if side == "fanout" else fanin
                    for other in near.get(number, ()):
                        if other in unit:
                            votes[unit[other]] += 1
                best = None
                for key in UNIT_KEYS:
                    if votes[key] > (votes[best] if best else 0):
                        best = key
                found.append((number, best))
            for number, key in found:
                unit[number] = key
            frontier = [number for number, key in found]
            total += len(frontier)
        return total

    driven = spread(["fanout"])
    wired = spread(["fanout", "fanin"])
    return unit, by_name, driven, wired


def main():
    parser = argparse.ArgumentParser(description="Decap count, area and share of a finished layout.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--tiles", required=True, help="tile table to write (TSV)")
    parser.add_argument("--min-share", type=float, default=25.0,
                        help="least decap share of the free row area, in percent")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    arguments = parser.parse_args()

    # Read the inputs
    say(f"reading {len(arguments.lefs)} LEF files")
    macros, sites = read_lefs(arguments.lefs)
    say(f"{len(macros)} masters and {len(sites)} sites in the LEF files")
    say(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    units = layout["units"]
    say(f"{layout['design']}: {len(layout['rows'])} rows, {len(layout['components'])} components, "
        f"{len(layout['nets'])} nets")
    if not layout["rows"]:
        stop(f"{arguments.def_file} has no rows")
    missing = sorted({master for name, master, location in layout["components"]
                      if master not in macros or macros[master]["size"] is None})
    if missing:
        stop(f"{len(missing)} masters are not in the LEF files: {', '.join(missing[:10])}")
    missing = sorted({row[1] for row in layout["rows"] if row[1] not in sites})
    if missing:
        stop(f"row sites not in the LEF files: {', '.join(missing)}")
    decap_widths = [round(macro["size"][0] * units) for master, macro in macros.items()
                    if master.startswith("DECAP") and macro["size"]]
    if not decap_widths:
        stop("the LEF files hold no DECAP master")
    narrowest = min(decap_widths)

    # Cut the rows into segments
    segments = []
    for name, site, x, y, orient, across, up, step_x, step_y in layout["rows"]:
        width = round(sites[site][0] * units)
        height = round(sites[site][1] * units)
        for position in range(up):
            bottom = y + position * step_y
            segments.append((x, bottom, x + (across - 1) * step_x + width, bottom + height))
    core = (min(s[0] for s in segments), min(s[1] for s in segments),
            max(s[2] for s in segments), max(s[3] for s in segments))
    say("core (row bounding box) {:.3f} {:.3f} {:.3f} {:.3f} um, die {:.3f} {:.3f} {:.3f} {:.3f} um".format(
        *[value / units for value in core + layout["die"]]))

    # Set up the tiles
    # The last column and row are narrower. A point on a tile edge belongs to the tile above or
    # to the right, and a point on the core's far edge to the last tile.
    tile = round(arguments.tile * units)
    columns = -(-(core[2] - core[0]) // tile)
    tile_rows = -(-(core[3] - core[1]) // tile)

    def tile_of(x, y):
        return (min(max((x - core[0]) // tile, 0), columns - 1),
                min(max((y - core[1]) // tile, 0), tile_rows - 1))

    def tile_box(column, row):
        return (core[0] + column * tile, core[1] + row * tile,
                min(core[0] + (column + 1) * tile, core[2]), min(core[1] + (row + 1) * tile, core[3]))

    def clip(box):
        first = tile_of(box[0], box[1])
        last = tile_of(box[2] - 1, box[3] - 1)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                edges = tile_box(column, row)
                width = min(box[2], edges[2]) - max(box[0], edges[0])
                height = min(box[3], edges[3]) - max(box[1], edges[1])
                if width > 0 and height > 0:
                    yield (column, row), width, height

    # Measure the row area of each tile
    # A tile has rows when a row segment whose centre line lies in the tile runs at least the width
    # of the narrowest decap inside it, since only then can a decap have its centre there.
    row_area = Counter()
    has_rows = set()
    for segment in segments:
        centre_tile = tile_of(segment[0], (segment[1] + segment[3]) // 2)
        for key, width, height in clip(segment):
            row_area[key] += width * height
            if key[1] == centre_tile[1] and width >= narrowest:
                has_rows.add(key)

    # Sort the components
    kinds = Counter()
    cells = []
    occupied = Counter()
    decaps = []
    unplaced = []
    for name, master, location in layout["components"]:
        macro = macros[master]
        if macro["class"].split()[0] in ("BLOCK", "PAD", "COVER"):
            kinds["macro"] += 1
            continue
        if location is None:
            unplaced.append(name)
            continue
        plain = name.replace("\\", "")
        if master.startswith("DECAP"):
            kind = "decap"
        elif master.startswith("FILLER"):
            kind = "fill"
        elif master.startswith("TAPCELL"):
            kind = "tap"
        elif plain.startswith("spare_"):
            kind = "spare"
        else:
            kind = "standard"
        kinds[kind] += 1
        x, y, orient = location
        width, height = (round(value * units) for value in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        centre = tile_of((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if kind == "decap":
            decaps.append((master, width * height, centre))
        elif kind in ("standard", "tap", "spare"):
            for key, clipped_width, clipped_height in clip(box):
                occupied[key] += clipped_width * clipped_height
        if kind in ("standard", "spare"):
            # Name classes as flow/picture.tcl gives them
            cell_class = name_unit(plain)
            if macro["class"] == "CORE ANTENNACELL":
                cell_class = "repair"
            if kind == "spare":
                cell_class = "spare"
            cells.append({"name": name, "master": master, "class": cell_class, "kind": kind,
                          "area": width * height, "tile": centre})
    say("{} standard cells, {} spares, {} taps, {} fill, {} decap, {} macros".format(
        kinds["standard"], kinds["spare"], kinds["tap"], kinds["fill"], kinds["decap"], kinds["macro"]))
    if unplaced:
        stop(f"{len(unplaced)} row cells are not placed, such as {unplaced[0]}")

    # Give the logic cells their units
    unit, by_name, driven, wired = give_units(cells, layout["nets"], macros)
    logic = [number for number, cell in enumerate(cells)
             if cell["kind"] == "standard" and cell["class"] not in NEUTRAL_KEYS]
    unassigned = [number for number in logic if number not in unit]
    unassigned_share = len(unassigned) / max(len(logic), 1)
    say(f"units: {by_name} cells by name, {driven} from the cells they drive, {wired} from any neighbour, "
        f"{len(unassigned)} of {len(logic)} logic cells ({100 * unassigned_share:.2f}%) with none")

    # Give each tile the unit of most logic-cell area
    # A unit's region is the set of tiles in which that unit holds the largest share of logic-cell
    # area, each cell counted whole in the tile of its centre. Spare cells, clock tree buffers and
    # repair buffers are not logic cells, as in flow/picture.tcl.
    unit_area = defaultdict(Counter)
    for number in logic:
        if number in unit:
            unit_area[cells[number]["tile"]][unit[number]] += cells[number]["area"]
    owner = {}
    for key, areas in unit_area.items():
        owner[key] = max(UNIT_KEYS, key=lambda name: (areas[name], -UNIT_KEYS.index(name)))

    # Add up the decap
    decap_count = Counter()
    decap_area = Counter()
    decap_masters = defaultdict(Counter)
    for master, area, key in decaps:
        decap_count[key] += 1
        decap_area[key] += area
        decap_masters[key][master] += 1

    def figures(keys):
        keys = list(keys)
        count = sum(decap_count[key] for key in keys)
        area = sum(decap_area[key] for key in keys) / units ** 2
        free = sum(row_area[key] - occupied[key] for key in keys) / units ** 2
        share = 100 * area / free if free > 0 else 0.0
        masters = Counter()
        for key in keys:
            masters.update(decap_masters[key])
        listing = ", ".join(f"{master} {masters[master]}" for master in sorted(masters)) or "no decap"
        return count, area, free, share, listing

    # Report the block
    every_tile = [(column, row) for column in range(columns) for row in range(tile_rows)]
    count, area, free, share, listing = figures(every_tile)
    total_row_area = sum(row_area.values()) / units ** 2
    say(f"block: {count} decap cells, {area:.3f} um2 of {free:.3f} um2 free row area "
        f"({total_row_area:.3f} um2 of rows), share {share:.2f}% against at least {arguments.min_share:g}%")
    say(f"block masters: {listing}")

    # Report each unit's region
    for key, label in UNITS + [(None, "no logic cells")]:
        region = [tile_key for tile_key in every_tile if tile_key in has_rows and owner.get(tile_key) == key]
        if not region:
            say(f"region {key or 'none'} ({label}): no tiles")
            continue
        count, area, free, share, listing = figures(region)
        empty = sum(1 for tile_key in region if not decap_count[tile_key])
        tiles = f"{len(region)} tile" + ("s" if len(region) > 1 else "")
        say(f"region {key or 'none'} ({label}): {tiles}, {empty} without decap, {count} decap cells, "
            f"{area:.3f} um2 of {free:.3f} um2 free, share {share:.2f}%, {listing}")

    # Write the tile table
    with open(arguments.tiles, "w") as table:
        table.write(f"# Written by {shlex.join(['python3'] + sys.argv)}\n")
        table.write("column\trow\tx_low_um\ty_low_um\tx_high_um\ty_high_um\thas_rows\tunit\t"
                    "row_area_um2\tfree_area_um2\tdecap_count\tdecap_area_um2\tdecap_share_percent\n")
        for key in every_tile:
            edges = tile_box(*key)
            free = (row_area[key] - occupied[key]) / units ** 2
            area = decap_area[key] / units ** 2
            share = 100 * area / free if free > 0 else 0.0
            table.write("\t".join([str(key[0]), str(key[1])] + [f"{value / units:.3f}" for value in edges] + [
                "yes" if key in has_rows else "no", owner.get(key, "none"), f"{row_area[key] / units ** 2:.3f}",
                f"{free:.3f}", str(decap_count[key]), f"{area:.3f}", f"{share:.2f}"]) + "\n")
    say(f"wrote {arguments.tiles} with {len(every_tile)} tiles of {columns} columns and {tile_rows} rows")

    # Report the tiles without decap
    bare = [key for key in every_tile if key in has_rows and not decap_count[key]]
    say(f"tiles: {len(has_rows)} have rows, {len(bare)} of them hold no decap")
    for key in bare[:8]:
        edges = tile_box(*key)
        say("  no decap in tile {},{} at {:.3f} {:.3f} um".format(key[0], key[1], edges[0] / units, edges[1] / units))

    # Judge
    reasons = []
    count, area, free, share, listing = figures(every_tile)
    if share < arguments.min_share:
        reasons.append(f"decap share {share:.2f}% is under {arguments.min_share:g}%")
    if bare:
        reasons.append(f"{len(bare)} of {len(has_rows)} tiles with rows hold no decap")
    if unassigned_share > UNASSIGNED_SHARE_MAX:
        reasons.append(f"{100 * unassigned_share:.2f}% of the logic cells have no unit, over "
                       f"{100 * UNASSIGNED_SHARE_MAX:g}%, so the regions would mislead")
    if reasons:
        say("FAIL " + "; ".join(reasons))
        sys.exit(1)
    say("PASS")


main()
