#!/usr/bin/env python3
# Jet enable ECO, shapes changed per layer

import argparse
import re
import sys
from collections import Counter

sys.path.insert(0, "eco")
from splice import net_entries  # noqa: E402


def shapes(entry):
    """Count the wire segments and vias of a net entry by layer."""
    counts = Counter()
    text = " ".join(entry)
    for path in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
        layer = path.split()[0]
        points = re.findall(r"\( [^)]* \)", path)
        if len(points) > 1:
            counts[layer] += len(points) - 1
        for via in re.findall(r"\)\s+(\w+)(?=\s|;|$)", path):
            if via not in ("RECT", "MASK", "NEW", "ROUTED"):
                counts[via] += 1
        if "RECT" in path:
            counts[layer + " patch"] += path.count("RECT")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="release 1.3's finished DEF")
    parser.add_argument("after", help="the ECO's finished DEF")
    parser.add_argument("changed", help="file with one changed net a line")
    arguments = parser.parse_args()

    before = open(arguments.before).read().split("\n")
    after = open(arguments.after).read().split("\n")
    before_entries = net_entries(before)
    after_entries = net_entries(after)
    changed = open(arguments.changed).read().split()

    # Add up the changed nets' shapes before and after
    removed = Counter()
    added = Counter()
    for name in changed:
        if name not in after_entries:
            sys.exit(f"shape_changes: {name} is not in {arguments.after}")
        first, last = after_entries[name]
        added += shapes(after[first:last + 1])
        if name in before_entries:
            first, last = before_entries[name]
            removed += shapes(before[first:last + 1])

    # Check that no other net's wiring changed
    others = 0
    for name, (first, last) in before_entries.items():
        if name in changed:
            continue
        if name not in after_entries:
            sys.exit(f"shape_changes: {name} is missing from {arguments.after}")
        other_first, other_last = after_entries[name]
        if before[first:last + 1] != after[other_first:other_last + 1]:
            others += 1
            print(f"shape_changes: {name} changed although it is not a changed net")

    print(f"shape_changes: {'layer or via':<14} {'removed':>8} {'added':>8}")
    for key in sorted(set(removed) | set(added)):
        print(f"shape_changes: {key:<14} {removed[key]:>8} {added[key]:>8}")
    print(f"shape_changes: {len(changed)} changed nets, {others} other nets with changed wiring")
    if others:
        sys.exit(1)


if __name__ == "__main__":
    main()
