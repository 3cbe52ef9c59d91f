#!/usr/bin/env python3
# Shares of the workload power from a sign-off run's per-instance power report
#
# Reads power/instances.tsv of a sign-off folder (instance, cell, internal, switching, leakage and
# total power in W) and prints the Liberty power of the register files, of the clock tree buffers
# (instances named clkbuf_*), of the clock gates (ICG cells) and of everything else, in mW. The
# sign-off configuration adds a fixed power for each file, given here with --macro-mw, which the
# files' line and the total include. Any line that does not parse stops the script with an error.

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="power/instances.tsv of a sign-off folder")
parser.add_argument("--macro", default="fakeregfile_128x64", help="cell name of the register file")
parser.add_argument("--macro-mw", type=float, required=True, help="power added for each file, in mW")
args = parser.parse_args()

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
groups = {"files": 0.0, "file clock gates": 0.0, "other clock gates": 0.0, "clock buffers": 0.0, "rest": 0.0}
files = 0
with open(args.report, newline="") as handle:
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader, None)
    if header != COLUMNS:
        sys.exit(f"power_shares: {args.report} has columns {header}, not {COLUMNS}")
    for number, row in enumerate(reader, start=2):
        try:
            if len(row) != len(COLUMNS):
                raise ValueError
            instance, cell = row[0], row[1]
            total = float(row[5]) * 1e3
        except (IndexError, ValueError):
            sys.exit(f"power_shares: {args.report} line {number} does not parse: {row}")
        if cell == args.macro:
            groups["files"] += total
            files += 1
        elif cell.startswith("ICGx8DC_ASAP7_75t_R"):
            groups["file clock gates"] += total
        elif cell.startswith("ICG"):
            groups["other clock gates"] += total
        elif instance.startswith("clkbuf_"):
            groups["clock buffers"] += total
        else:
            groups["rest"] += total

if files == 0:
    sys.exit(f"power_shares: no instance of {args.macro} in {args.report}")
liberty = sum(groups.values())
added = files * args.macro_mw
total = liberty + added
print(f"{'part':<28} {'mW':>9} {'share':>7}")
for name, value in groups.items():
    if name == "files":
        print(f"{'files, Liberty':<28} {value:9.2f} {100 * value / total:6.1f}%")
        print(f"{f'files, added ({files} x {args.macro_mw:g})':<28} {added:9.2f} {100 * added / total:6.1f}%")
    else:
        print(f"{name:<28} {value:9.2f} {100 * value / total:6.1f}%")
clock = groups["file clock gates"] + groups["other clock gates"] + groups["clock buffers"]
print(f"{'Liberty power':<28} {liberty:9.2f}")
print(f"{'total with the files added':<28} {total:9.2f}")
print(f"{'files in all':<28} {groups['files'] + added:9.2f} {100 * (groups['files'] + added) / total:6.1f}%")
print(f"{'clock network':<28} {clock:9.2f} {100 * clock / total:6.1f}%")
