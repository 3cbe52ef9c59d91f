#!/usr/bin/env python3
# Decap capacitance at TT

import argparse
import fnmatch
import gzip
import math
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

NAME = "decap_capacitance"
SIZES = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTERS = [f"{size}_ASAP7_75t_{flavour}" for flavour in THRESHOLDS for size in SIZES]
COLUMNS = ["master", "flavour", "width_um", "capacitance_fF", "fF_per_um", "leakage_nA"]

# The capacitance is taken at the low frequency and must agree within AGREEMENT at the core clock.
FREQUENCIES = (10e6, 1.403e9)
AGREEMENT = 0.02
RAMP_STEP = 0.01
RAMP_TIME = 1e-9
RAIL_MARGIN = 0.05


def fail(message):
    print(f"{NAME}: FAIL, {message}", flush=True)
    sys.exit(1)


def environment_path(variable, *parts):
    root = os.environ.get(variable)
    if not root:
        fail(f"${variable} is not set")
    return Path(root).joinpath(*parts)


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def flavour_of(master):
    match = re.fullmatch(r"DECAP\w*_ASAP7_75t_(R|L|SL)", master)
    if not match:
        fail(f"{master} is not a decap master of the R, L or SL flavour")
    return match.group(1)


# Read every subcircuit of a SPICE or CDL file
def read_subcircuits(path):
    lines = []
    with open_text(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"ports": words[2:], "elements": []}
            subcircuits[words[1]] = current
        elif keyword == ".ends":
            current = None
        elif current is not None and not keyword.startswith("."):
            current["elements"].append(words)
    return subcircuits


# Turn one netlist element into an ngspice line
def element_line(words, subcircuits, needed):
    kind = words[0][0].upper()
    words = [word for word in words if not word.startswith("$")]
    if kind == "M":
        # Name transistors with N for the OSDI model, and drop w, which BSIM-CMG rejects (nfin sets the width).
        kept = [word for word in words[6:] if not word.lower().startswith("w=")]
        return " ".join(["N" + words[0]] + words[1:6] + kept)
    if kind in "RC":
        return " ".join(words)
    if kind == "X":
        child = next((word for word in reversed(words[1:]) if "=" not in word), None)
        if child not in subcircuits:
            fail(f"subcircuit {child} called by {words[0]} is not in the netlist")
        needed.append(child)
        return " ".join(words)
    fail(f"element {words[0]} is of a kind that the deck does not take")


def subcircuit_text(master, subcircuits):
    text = []
    needed = [master]
    written = set()
    while needed:
        name = needed.pop()
        if name in written:
            continue
        written.add(name)
        body = subcircuits[name]
        text.append(f".subckt {name} {' '.join(body['ports'])}")
        text += [element_line(words, subcircuits, needed) for words in body["elements"]]
        text.append(".ends")
    return "\n".join(text)


def count_transistors(master, subcircuits, seen=None):
    seen = seen or set()
    if master in seen:
        return 0
    seen.add(master)
    total = 0
    for words in subcircuits[master]["elements"]:
        if words[0][0].upper() == "M":
            total += 1
        elif words[0][0].upper() == "X":
            child = next((word for word in reversed(words[1:]) if "=" not in word), None)
            if child in subcircuits:
                total += count_transistors(child, subcircuits, seen)
    return total


# Read the cell width from the platform's LEF
def read_widths(path):
    widths = {}
    macro = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                widths[macro] = float(words[1])
    return widths


# Read the TT supply and temperature from the Liberty of the same threshold
def read_corner(liberty_folder, threshold):
    candidates = sorted(liberty_folder.glob(f"asap7sc7p5t_INVBUF_{threshold}_TT_nldm_*.lib*"))
    if not candidates:
        fail(f"no TT Liberty of {threshold} in {liberty_folder}")
    corner = {}
    with open_text(candidates[0]) as handle:
        for line in handle:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.eE+]+)", line)
            if match:
                corner[match.group(1)] = float(match.group(2))
            if len(corner) == 2:
                return corner
    fail(f"{candidates[0]} gives no nom_voltage or nom_temperature")


def write_deck(path, master, body, vdd, vss, voltage, temperature, models, internal):
    nodes = "\n".join(f"let node_{index} = v(xcell.{node})\necho \"result node {node} $&node_{index}\""
                      for index, node in enumerate(internal))
    analyses = "\n".join(
        f"ac lin 1 {frequency:g} {frequency:g}\n"
        f"let capacitance = real(-imag(i(vsupply)) / (2 * pi * frequency))\n"
        f"echo \"result capacitance {frequency:g} $&capacitance\"\n"
        f"destroy"
        for frequency in FREQUENCIES)
    start, end = RAMP_TIME, 2 * RAMP_TIME
    ramp = f"pwl(0 {voltage:g} {start:g} {voltage:g} {end:g} {voltage + RAMP_STEP:g} {3 * RAMP_TIME:g} {voltage + RAMP_STEP:g})"
    ports = ["supply" if port == vdd else "0" if port == vss else f"open_{port}" for port in body["ports"]]
    path.write_text(f"""* {master} between VDD and VSS at TT, {voltage:g} V, {temperature:g} C
.include {models}

* Set the temperature, because ngspice otherwise simulates at 27 C
.temp {temperature:g}
.options tnom={temperature:g}

* Integrate with backward Euler, because higher orders ring on the milliohm resistors of an
* extracted netlist and stall the ramp. Its slope is constant, so the first order loses nothing.
.options method=gear maxord=1

{body['text']}

vsupply supply 0 dc {voltage:g} ac 1 {ramp}
xcell {' '.join(ports)} {master}

.control
op
let leakage = -i(vsupply)
echo "result leakage $&leakage"
{nodes}
destroy
{analyses}
tran {RAMP_TIME / 1000:g} {3 * RAMP_TIME:g}
meas tran ramp_current avg i(vsupply) from={start + 0.2 * RAMP_TIME:g} to={end - 0.2 * RAMP_TIME:g}
let ramp_current = -ramp_current
echo "result ramp $&ramp_current"
quit
.endc
.end
""")


def simulate(master, subcircuits, width, corner, output, models):
    body = subcircuits[master]
    ports = {port.upper(): port for port in body["ports"]}
    if "VDD" not in ports or "VSS" not in ports:
        fail(f"{master} has ports {' '.join(body['ports'])}, not VDD and VSS")
    if count_transistors(master, subcircuits) == 0:
        fail(f"{master} has no transistors in its subcircuit")

    internal = sorted({word for words in body["elements"] if words[0][0].upper() == "M"
                       for word in words[1:5] if word not in body["ports"]})
    body = dict(body, text=subcircuit_text(master, subcircuits))
    deck = output / f"{master}.cir"
    log = output / f"{master}.log"
    write_deck(deck, master, body, ports["VDD"], ports["VSS"], corner["voltage"], corner["temperature"],
               models, internal)

    # Run ngspice in the output folder, where its .spiceinit loads the OSDI model
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=output, env=environment,
                             capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        fail("ngspice is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"ngspice on {deck} did not finish in 300 s")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"ngspice on {deck} exited {run.returncode}, see {log}")
    errors = [line for line in (run.stdout + run.stderr).splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
    if errors:
        fail(f"ngspice on {deck}: {errors[0].strip()}, see {log}")

    # Parse the results
    results = {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] != ["result"]:
            continue
        try:
            results[" ".join(words[1:-1])] = float(words[-1])
        except ValueError:
            fail(f"unparsed result line '{line}' in {log}")
    wanted = ["leakage"] + [f"node {node}" for node in internal] + [f"capacitance {frequency:g}" for frequency in FREQUENCIES] + ["ramp"]
    missing = [key for key in wanted if key not in results]
    if missing:
        fail(f"{log} has no result for {', '.join(missing)}")

    # Check that the cell's own nodes settled at a rail, not at the metastable point of the pair
    for node in internal:
        level = results[f"node {node}"] / corner["voltage"]
        if RAIL_MARGIN < level < 1 - RAIL_MARGIN:
            fail(f"{master} node {node} sits at {results[f'node {node}']:.3f} V, not at a rail")

    low, high = (results[f"capacitance {frequency:g}"] for frequency in FREQUENCIES)
    if low <= 0:
        fail(f"{master} gives {low * 1e15:.4g} fF at {FREQUENCIES[0]:g} Hz, not a positive capacitance")
    if abs(high - low) > AGREEMENT * low:
        fail(f"{master} gives {low * 1e15:.4g} fF at {FREQUENCIES[0]:g} Hz and {high * 1e15:.4g} fF "
             f"at {FREQUENCIES[1]:g} Hz, more than {AGREEMENT:.0%} apart")
    # Take the leakage off the ramp's current
    ramp = (results["ramp"] - results["leakage"]) / (RAMP_STEP / RAMP_TIME)
    if abs(ramp - low) > AGREEMENT * low:
        fail(f"{master} gives {low * 1e15:.4g} fF at {FREQUENCIES[0]:g} Hz and {ramp * 1e15:.4g} fF "
             f"on a {RAMP_STEP * 1e3:g} mV ramp, more than {AGREEMENT:.0%} apart")
    return {"master": master, "flavour": flavour_of(master), "width_um": width,
            "capacitance_fF": low * 1e15, "fF_per_um": low * 1e15 / width,
            "leakage_nA": results["leakage"] * 1e9, "high_fF": high * 1e15, "ramp_fF": ramp * 1e15}


# Count the decap instances of a DEF
def count_decaps(path):
    if not Path(path).is_file():
        fail(f"DEF {path} is missing")
    counts = {}
    components = 0
    inside = False
    found = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = found = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                components += 1
                if words[2].startswith("DECAP"):
                    counts[words[2]] = counts.get(words[2], 0) + 1
    if not found or components == 0:
        fail(f"{path} has no COMPONENTS section with instances")
    return counts, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", nargs="?", default="build/decap", help="folder for decks, logs and the TSV")
    parser.add_argument("--cells", help="comma-separated masters or patterns, such as 'DECAPx1_*'")
    parser.add_argument("--netlist", action="append",
                        help="transistor netlist to take every master from, in place of the kit's CDL")
    parser.add_argument("--def", dest="def_file", help="DEF whose decap instances are counted")
    args = parser.parse_args()
    started = time.strftime("%Y-%m-%d %H:%M")
    command = " ".join(shlex.quote(word) for word in ["scripts/decap_capacitance.py"] + sys.argv[1:])

    # Pick the masters
    masters = MASTERS
    if args.cells:
        masters = []
        for pattern in args.cells.split(","):
            matched = [master for master in MASTERS if fnmatch.fnmatchcase(master, pattern)]
            if not matched and not any(character in pattern for character in "*?["):
                matched = [pattern]
            if not matched:
                fail(f"--cells pattern {pattern} matches no decap master")
            masters += [master for master in matched if master not in masters]
    for master in masters:
        flavour_of(master)

    # Find the kit's files
    pdk = environment_path("PDK_ROOT", "asap7")
    platform = environment_path("FLOW_HOME", "platforms", "asap7")
    models = pdk / "models" / "ngspice" / "7nm_TT.pm"
    osdi = pdk / "models" / "osdi" / "bsimcmg.osdi"
    for path in (models, osdi):
        if not path.is_file():
            fail(f"{path} is missing")
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / ".spiceinit").write_text(f"osdi {osdi}\n")
    print(f"{NAME}: run of {started}, models {models}, output {output}", flush=True)

    netlists = {}
    rows = []
    for master in masters:
        flavour = flavour_of(master)
        sources = [Path(path) for path in args.netlist] if args.netlist else \
            [pdk / "netlist" / f"asap7sc7p5t_28_{flavour}.cdl"]
        subcircuits = None
        for source in sources:
            if source not in netlists:
                if not source.is_file():
                    fail(f"netlist {source} is missing")
                netlists[source] = read_subcircuits(source)
            if master in netlists[source]:
                subcircuits, netlist = netlists[source], source
                break
        if subcircuits is None:
            fail(f"no subcircuit {master} in {', '.join(map(str, sources))}")

        lefs = sorted((platform / "lef").glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        widths = read_widths(lefs[0]) if lefs else {}
        if master not in widths:
            fail(f"no LEF size of {master} in {platform / 'lef'}")
        corner = read_corner(platform / "lib" / "NLDM", THRESHOLDS[flavour])

        row = simulate(master, subcircuits, widths[master], corner, output, models)
        rows.append(row)
        print(f"{NAME}: {master} from {netlist.name}, {row['capacitance_fF']:.4f} fF at {FREQUENCIES[0]:g} Hz, "
              f"{row['high_fF']:.4f} fF at {FREQUENCIES[1]:g} Hz, {row['ramp_fF']:.4f} fF on the ramp, "
              f"{row['fF_per_um']:.3f} fF/um, "
              f"leakage {row['leakage_nA']:.4f} nA at {corner['voltage']:g} V, {corner['temperature']:g} C",
              flush=True)

    # Write the table
    table = output / "decap_capacitance.tsv"
    with open(table, "w") as handle:
        handle.write(f"# Written by {command} on {started}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write(f"{row['master']}\t{row['flavour']}\t{row['width_um']:.3f}\t{row['capacitance_fF']:.4f}\t"
                         f"{row['fF_per_um']:.4f}\t{row['leakage_nA']:.4f}\n")
    print(f"{NAME}: {len(rows)} masters in {table}", flush=True)

    if not args.def_file:
        return

    # Add up the block's decap
    counts, components = count_decaps(args.def_file)
    if not counts:
        print(f"{NAME}: {args.def_file} has no decap cells (0 of {components} components), "
              f"so it has no decap capacitance", flush=True)
        return
    figures = {row["master"]: row["capacitance_fF"] for row in rows}
    unknown = sorted(set(counts) - set(figures))
    if unknown:
        fail(f"{args.def_file} has decap masters without a figure: {', '.join(unknown)}")
    total = 0.0
    for master in sorted(counts):
        total += counts[master] * figures[master]
        print(f"{NAME}: {master} {counts[master]} instances, {counts[master] * figures[master] / 1e3:.2f} pF",
              flush=True)
    print(f"{NAME}: {args.def_file} has {sum(counts.values())} decap cells of {components} components, "
          f"{total / 1e6:.5f} nF ({total / 1e3:.2f} pF) between VDD and VSS (estimate)", flush=True)


if __name__ == "__main__":
    main()
