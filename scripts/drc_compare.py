#!/usr/bin/env python3
# DRC rule comparison

import argparse
import os
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_report import ReportError, read_report, read_windows  # noqa: E402

BIN_UM = 2.0
LISTED = 20
NO_CELL = "(no cell: top-level wiring or die edge)"


def say(message):
    print(f"drc_compare: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_table(path):
    counts = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(str(error))
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or body[0] != "rule\tmarkers":
        fail(f"{path} does not begin with the header 'rule<TAB>markers'")
    for line in body[1:]:
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].isdigit() or fields[0] in counts:
            fail(f"{path}: line '{line}' can't be read")
        counts[fields[0]] = int(fields[1])
    if not counts:
        fail(f"{path} lists no rule")
    return counts


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path)
        except OSError as error:
            fail(str(error))
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        fail("the LEFs give no cell size")
    return sizes


# Read each placed cell's outline in um
def read_outlines(path, sizes):
    outlines = []
    units = None
    inside = False
    statement = []
    try:
        lines = open(path)
    except OSError as error:
        fail(str(error))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside:
            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                fail(f"{path}: component statement '{' '.join(words[:6])}' can't be read")
            master = words[2]
            if "PLACED" not in words and "FIXED" not in words:
                continue
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            x, y, orient = float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5]
            if master not in sizes:
                fail(f"{path}: no LEF gives the size of {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((x, y, x + width, y + height, master))
    if units is None or not outlines:
        fail(f"{path} has no units or no placed component")
    return outlines


def index_outlines(outlines):
    bins = defaultdict(list)
    for number, (x0, y0, x1, y1, _) in enumerate(outlines):
        for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                bins[(bx, by)].append(number)
    return bins


# Tally each marker for the masters whose outlines hold its centre
# Outlines are closed, so a marker centred on a shared cell edge, such as a spacing marker between
# two abutting cells, counts for the cells on both sides.
def tally(boxes, outlines, bins):
    masters = Counter()
    for x0, y0, x1, y1 in boxes:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        found = set()
        for number in bins.get((int(x // BIN_UM), int(y // BIN_UM)), ()):
            cx0, cy0, cx1, cy1, master = outlines[number]
            if cx0 <= x <= cx1 and cy0 <= y <= cy1:
                found.add(master)
        for master in found or {NO_CELL}:
            masters[master] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description="Compare two rule-by-rule DRC runs")
    parser.add_argument("--before", required=True, help="output folder of scripts/drc_rules.sh, before")
    parser.add_argument("--after", required=True, help="output folder of scripts/drc_rules.sh, after")
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, given once a file")
    arguments = parser.parse_args()

    # Compare the rule tables
    before = read_table(os.path.join(arguments.before, "rules.tsv"))
    after = read_table(os.path.join(arguments.after, "rules.tsv"))
    if set(before) != set(after):
        fail(f"the runs checked different rules: {sorted(set(before) ^ set(after))}")
    areas = []
    for folder in (arguments.before, arguments.after):
        path = os.path.join(folder, "windows.tsv")
        try:
            areas.append(read_windows(path) if os.path.exists(path) else None)
        except ReportError as error:
            fail(str(error))
    if areas[0] != areas[1]:
        fail("the runs checked different areas of the die")
    say(f"both runs checked {f'the same {len(areas[0])} windows' if areas[0] else 'the whole die'}")
    say(f"{'rule':<28} {'before':>9} {'after':>9} {'change':>9}")
    new_rules = []
    rising = []
    for rule in sorted(before):
        change = after[rule] - before[rule]
        mark = ""
        if after[rule] and not before[rule]:
            new_rules.append(rule)
            mark = "  NEW"
        elif change > 0:
            rising.append(rule)
            mark = "  rise"
        say(f"{rule:<28} {before[rule]:>9} {after[rule]:>9} {change:>+9}{mark}")
    say(f"{'total':<28} {sum(before.values()):>9} {sum(after.values()):>9} "
        f"{sum(after.values()) - sum(before.values()):>+9}")

    # Trace every rise to the cells that hold its markers
    traced = new_rules + rising
    if traced:
        sizes = read_sizes(arguments.lef)
        runs = {}
        for label, folder, def_path, table in (("before", arguments.before, arguments.before_def, before),
                                              ("after", arguments.after, arguments.after_def, after)):
            say(f"reading {label}: {def_path} and {folder}/drc.lyrdb")
            outlines = read_outlines(def_path, sizes)
            try:
                counts, boxes, _ = read_report(os.path.join(folder, "drc.lyrdb"), set(traced), areas[0])
            except ReportError as error:
                fail(str(error))
            for rule in traced:
                if counts[rule] != table[rule]:
                    fail(f"{folder}: {rule} has {counts[rule]} markers in drc.lyrdb and {table[rule]} in rules.tsv")
            runs[label] = (index_outlines(outlines), outlines, boxes)
        for rule in traced:
            tallies = {label: tally(boxes[rule], outlines, bins) for label, (bins, outlines, boxes) in runs.items()}
            fresh = len(set(runs["after"][2][rule]) - set(runs["before"][2][rule]))
            say(f"{rule}: {after[rule] - before[rule]:+d} markers, {fresh} of {after[rule]} at no marker "
                f"of before; masters whose markers rose:")
            masters = set(tallies["before"]) | set(tallies["after"])
            rises = sorted(((tallies["after"][m] - tallies["before"][m], m) for m in masters), reverse=True)
            rises = [(rise, master) for rise, master in rises if rise > 0]
            for rise, master in rises[:LISTED]:
                say(f"  {master:<40} {tallies['before'][master]:>8} {tallies['after'][master]:>8} {rise:>+8}")
            if len(rises) > LISTED:
                say(f"  and {len(rises) - LISTED} more masters, {sum(r for r, _ in rises[LISTED:]):+d} markers in all")

    # Judge
    if new_rules:
        for rule in new_rules:
            say(f"{rule} has {after[rule]} markers after and none before")
        fail(f"{len(new_rules)} rules have markers that they had none of before: {', '.join(new_rules)}")
    say(f"PASS, no rule has markers that it had none of before; {len(rising)} rules rose"
        + (f" ({', '.join(rising)}), traced above" if rising else ""))


if __name__ == "__main__":
    main()
