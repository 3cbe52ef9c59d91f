#!/usr/bin/env python3
# Jet enable ECO, wiring splice

import argparse
import re
import sys


def net_entries(lines):
    """Map each net of the NETS section to the span of its entry, first line to last."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^    - (\S+)", line)
        if match and start is None:
            start = number
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        sys.exit("splice: no NETS section")
    return entries


def pins_of(entry):
    """Give the pins that a net entry connects, in order of the text."""
    text = " ".join(entry)
    head = re.split(r"\+ (ROUTED|USE|FIXED|COVER|NONDEFAULTRULE)", text, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connected", help="DEF with the changed nets connected and unrouted")
    parser.add_argument("scratch", help="DEF of the scratch session that routed them")
    parser.add_argument("changed", help="file with one changed net a line")
    parser.add_argument("output", help="spliced DEF")
    arguments = parser.parse_args()

    connected = open(arguments.connected).read().split("\n")
    scratch = open(arguments.scratch).read().split("\n")
    changed = open(arguments.changed).read().split()
    connected_entries = net_entries(connected)
    scratch_entries = net_entries(scratch)

    # Check each changed net before any is copied
    replacements = {}
    for name in changed:
        if name not in connected_entries or name not in scratch_entries:
            sys.exit(f"splice: {name} is missing from the connected or the scratch DEF")
        first, last = connected_entries[name]
        old = connected[first:last + 1]
        first, last = scratch_entries[name]
        new = scratch[first:last + 1]
        if any("ROUTED" in line for line in old):
            sys.exit(f"splice: {name} still has wiring in the connected DEF")
        if pins_of(old) != pins_of(new):
            sys.exit(f"splice: {name} connects other pins in the scratch DEF")
        pins = len(pins_of(new))
        if pins > 1 and not any("ROUTED" in line for line in new):
            sys.exit(f"splice: {name} has {pins} pins and no wiring in the scratch DEF")
        replacements[connected_entries[name][0]] = (connected_entries[name][1], new)
        print(f"splice: {name}, {pins} pins, {sum(1 for line in new if 'ROUTED' in line or 'NEW' in line)} wiring lines")

    # Write the connected DEF with the new wiring
    output = []
    number = 0
    while number < len(connected):
        if number in replacements:
            last, new = replacements[number]
            output.extend(new)
            number = last + 1
        else:
            output.append(connected[number])
            number += 1
    open(arguments.output, "w").write("\n".join(output))
    print(f"splice: {len(replacements)} nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
