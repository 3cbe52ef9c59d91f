#!/usr/bin/env python3
# Tables of a hand-off read-back, from the output of make handoff-check
#
# Prints the timing read-back table (sign-off against read-back, each mode and corner) and the
# model table (flat, one-instance top and top at the mean, each corner and interface) in
# reStructuredText. A check that did not pass, or a table with a missing entry, stops the script.
#
#   make handoff-check | tee handoff-check.log; scripts/handoff_tables.py handoff-check.log

import re
import sys

if len(sys.argv) != 2:
    sys.exit("handoff_tables: usage: scripts/handoff_tables.py LOG")
lines = open(sys.argv[1]).read().splitlines()
if "handoff_check: PASS, every view read back" not in lines:
    sys.exit("handoff_tables: the log does not end in a passed read-back")

rows = []
current = None
values = {}
for line in lines:
    match = re.match(r"handoff_check: timing (\w+) (\w+), log", line)
    if match:
        current, values = match.groups(), {}
    match = re.match(r"handoff_check: (setup|hold): sign-off ([+-][\d.]+) ps, read-back ([+-][\d.]+) ps, ([+-][\d.]+) ps apart", line)
    if match and current:
        values[match.group(1)] = match.groups()[1:]
    match = re.match(r"handoff_check: timing (\w+) (\w+) PASS", line)
    if match:
        if set(values) != {"setup", "hold"}:
            sys.exit(f"handoff_tables: timing {' '.join(match.groups())} lacks a setup or hold line")
        rows.append((*match.groups(), values["setup"], values["hold"]))
if not rows:
    sys.exit("handoff_tables: no timing read-back in the log")
rule = "=====  ======  ===============  ================  ==============  ==============="
print(rule)
print("Mode   Corner  Setup, sign-off  Setup, read-back  Hold, sign-off  Hold, read-back")
print(rule)
for mode, corner, setup, hold in rows:
    print(f"{mode:<5}  {corner:<6}  {setup[0]:<15}  {setup[1] + ' (' + setup[2] + ')':<16}  {hold[0]:<14}  "
          f"{hold[1] + ' (' + hold[2] + ')'}")
print(rule)
print()

corner = None
models = {}
for line in lines:
    match = re.match(r"handoff_check: model (\w+), log", line)
    if match:
        corner = match.group(1)
    match = re.match(r"handoff_check: (\w+)\s+(setup|hold)\s+flat\s+([+-][\d.]+) ps, top( at the mean)?\s+"
                     r"([+-][\d.]+) ps,\s+([+-][\d.]+) ps apart", line)
    if match and corner:
        models.setdefault((corner, match.group(1)), {})[(match.group(2), bool(match.group(4)))] = \
            (match.group(3), match.group(5), match.group(6))
if not models:
    sys.exit("handoff_tables: no model read-back in the log")
rule = "======  ================  ========  ==================  ========  ========  ==================  ========"
print(rule)
print("Corner  Interface         Setup     Setup top           Setup     Hold      Hold top            Hold")
print("                          flat      (apart)             at mean   flat      (apart)             at mean")
print(rule)
for (corner, interface), entry in models.items():
    try:
        setup, setup_mean = entry[("setup", False)], entry[("setup", True)]
        hold, hold_mean = entry[("hold", False)], entry[("hold", True)]
    except KeyError as missing:
        sys.exit(f"handoff_tables: {corner} {interface} lacks {missing}")
    print(f"{corner:<6}  {interface.replace('_', ' '):<16}  {setup[0]:<8}  {setup[1] + ' (' + setup[2] + ')':<18}  "
          f"{setup_mean[1]:<8}  {hold[0]:<8}  {hold[1] + ' (' + hold[2] + ')':<18}  {hold_mean[1]}")
print(rule)
