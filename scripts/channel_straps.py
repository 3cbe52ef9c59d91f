#!/usr/bin/env python3
# Channel straps

import re
import sys

MACRO = "fakeregfile_128x64"

# Read the raw store macros and the M5 supply straps
def read_layout(path):
    macros = {}
    straps = {"VDD": set(), "VSS": set()}
    size = None
    units = 1000
    net = None
    special = False
    with open(path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (u_raw_store\S+) " + MACRO + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                macros[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
            if line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                special = False
            if not special:
                continue
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                net = match.group(1)
            match = re.search(r"M5 (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            vertical = match and match.group(4) in ("*", match.group(2)) and match.group(5) != "*"
            if vertical and net in straps:
                half = int(match.group(1)) // 2
                x = int(match.group(2))
                low, high = sorted((int(match.group(3)), int(match.group(5))))
                straps[net].add((x - half, x + half, low, high))
    return macros, straps, units

# Size of the macro from its LEF
def macro_size(lef_path, units):
    text = open(lef_path).read()
    match = re.search(r"MACRO " + MACRO + r"\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    return round(float(match.group(1)) * units), round(float(match.group(2)) * units)

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: channel_straps.py LAYOUT.def MACRO.lef")
    macros, straps, units = read_layout(sys.argv[1])
    width, height = macro_size(sys.argv[2], units)
    print(f"channel straps: {len(macros)} raw store macros in {sys.argv[1]}")
    missing = 0
    groups = sorted({name.split(".")[1] for name in macros})
    if len(groups) != 6:
        print(f"channel straps: {len(groups)} raw store groups found, 6 expected")
        sys.exit(1)

    # Count each rail's straps between raw store A and B of every group
    for group in groups:
        pair = sorted(macros[f"u_raw_store.{group}.{half}.macro"] for half in ("even_rows", "odd_rows"))
        left = pair[0][0] + width
        right = pair[1][0]
        bottom = pair[0][1]
        top = bottom + height
        found = {}
        for net, boxes in straps.items():
            found[net] = sorted((a + b) / 2 / units for a, b, low, high in boxes
                                if a >= left and b <= right and low < top and high > bottom)
        text = ", ".join(f"{net} at {' '.join(f'{x:.3f}' for x in xs) or 'none'}" for net, xs in found.items())
        print(f"channel straps: {group} channel {left / units:.3f} to {right / units:.3f} um, {text}")
        missing += sum(1 for xs in found.values() if not xs)

    if missing:
        print(f"channel straps: FAIL, {missing} of {2 * len(groups)} rails have no M5 strap in their raw store channel")
        sys.exit(1)
    print("channel straps: every raw store channel holds an M5 strap of each rail")

main()
