#!/bin/bash
# Rule-by-rule DRC
set -euo pipefail

name=drc_rules
say() { echo "$name: $*"; }
fail() { echo "$name: FAIL, $*"; exit 1; }

if [ $# -ne 2 ]; then
    echo "usage: scripts/drc_rules.sh LAYOUT.gds OUT_DIR"
    exit 2
fi
gds=$1
out=$2
threads=${DRC_THREADS:-4}
kit_deck=$FLOW_HOME/platforms/asap7/drc/asap7.lydrc

# Check the inputs
[ -s "$gds" ] || fail "no GDS at $gds"
[ -s "$kit_deck" ] || fail "no deck at $kit_deck"
command -v klayout > /dev/null || fail "klayout is not on PATH"
[ -x /usr/bin/time ] || fail "/usr/bin/time is missing"
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "DRC_THREADS must be 1 to 4, not $threads"
mkdir -p "$out"
deck=$out/asap7.lydrc
report=$out/drc.lyrdb
rules=$out/rules.tsv
log=$out/klayout.log
rm -f "$deck" "$report" "$rules" "$log" "$out/klayout.time"

# Cut the fixed windows out of the layout
# The deck is too slow for the whole die: on 4 threads it took 4 minutes for its first 11 of its
# 258 rules there, and on 80 windows of 10 um on 2 threads it spent over 5 minutes in ACTIVE.LUP.1,
# whose 30 um sizing joins the windows. It therefore runs on 21 fixed windows that are the same for
# every layout of this die. Window (i, j) is the 10 um square at (10i, 10j) um, taken when i is 2
# more than a multiple of 5 and j 1 more than a multiple of 4, and when it lies inside the die and
# outside the notch. Each is cut with a 1 um margin so that shapes cut at its edge stay out of it,
# and a marker counts only when its centre lies inside a window. DRC_AREA=die runs the whole die, and
# DRC_AREA=listed the windows that the table DRC_WINDOWS lists (left, bottom, right and top in um).
area=${DRC_AREA:-windows}
windows=$out/windows.tsv
rm -f "$windows" "$out/windows.gds"
case $area in
windows|listed)
    listed=
    if [ "$area" = listed ]; then
        listed=${DRC_WINDOWS:?DRC_AREA=listed needs DRC_WINDOWS}
        [ -s "$listed" ] || fail "no window table $listed"
        say "cutting the windows of $listed out of $gds"
    else
        say "cutting 21 windows of 10 um out of $gds"
    fi
    python3 - "$gds" "$out/windows.gds" "$windows" "$listed" <<'EOF' || fail "the windows could not be cut"
import sys
import klayout.db as db

gds, clipped, table, listed = sys.argv[1:]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
die = db.Region(top.begin_shapes_rec(layout.find_layer(235, 0)))
if die.is_empty():
    sys.exit(f"drc_rules: {gds} has no die outline on 235/0")
windows = []
if listed:
    for line in open(listed):
        if line.startswith("#") or line.startswith("left"):
            continue
        left, bottom, right, top_edge = (float(field) for field in line.split())
        window = db.DBox(left, bottom, right, top_edge)
        if not db.Region(window.to_itype(layout.dbu)).not_inside(die).is_empty():
            sys.exit(f"drc_rules: window {window} of {listed} leaves the die")
        windows.append(window)
    if not windows:
        sys.exit(f"drc_rules: {listed} lists no window")
else:
    for i in range(26):
        for j in range(21):
            window = db.DBox(10 * i, 10 * j, 10 * i + 10, 10 * j + 10)
            inside = db.Region(window.to_itype(layout.dbu)).not_inside(die).is_empty()
            if i % 5 == 2 and j % 4 == 1 and inside:
                windows.append(window)
    if len(windows) != 21:
        sys.exit(f"drc_rules: {len(windows)} windows fit the die, not 21")
cells = layout.multi_clip(top.cell_index(), [w.enlarged(1, 1).to_itype(layout.dbu) for w in windows])
output = layout.create_cell(top.name + "_windows")
for cell in cells:
    output.insert(db.CellInstArray(cell, db.Trans()))
output.write(clipped)
with open(table, "w") as file:
    file.write(f"# written by scripts/drc_rules.sh from {gds}\n")
    file.write("left\tbottom\tright\ttop\n")
    for window in windows:
        file.write(f"{window.left:g}\t{window.bottom:g}\t{window.right:g}\t{window.top:g}\n")
EOF
    checked=$out/windows.gds
    ;;
die)
    checked=$gds
    ;;
*)
    fail "DRC_AREA must be windows, listed or die, not $area"
    ;;
esac

# Make the run-time deck
# The kit's deck runs deep on 8 threads. The copy takes $threads threads and stays deep, where the
# deck's tiles() line is not used. Flat in tiles of 40 um, a 20 um square of the die took 7 minutes,
# most of it in the 1 mm sizings of GATE.AUX.2 and ACTIVE.AUX.3. Deep output files a marker inside
# a cell once for all its placements, so the copy flattens each rule's markers before it writes
# them, and every marker is counted where it lies on the die. The kit's deck has CRLF line ends,
# which the copy drops so that its lines can be matched. In batch, -rd in_gds and -rd report_file
# name the input and the report.
edit() {
    local pattern=$1 replacement=$2
    [ "$(grep -c -x -- "$pattern" "$deck")" = 1 ] || fail "the deck has no single line '$pattern' to edit"
    sed -i "s|^$pattern\$|$replacement|" "$deck"
}
tr -d '\r' < "$kit_deck" > "$deck"
grep -q -x 'deep' "$deck" || fail "the deck no longer runs deep"
grep -q 'source($in_gds)' "$deck" || fail "the deck does not read \$in_gds"
grep -q 'report("ASAP7 DRC runset", $report_file)' "$deck" || fail "the deck does not write \$report_file"
edit 'threads(8)' "threads($threads)"
edit 'verbose(true)' 'verbose(true)\
class DRC::DRCLayer\
  alias_method :kit_output, :output\
  def output(*args)\
    flatten.kit_output(*args)\
  end\
end'
say "deck $kit_deck copied to $deck: deep, $threads threads, markers flattened"

# Run the deck
say "running on $checked, log in $log"
status=0
/usr/bin/time -v -o "$out/klayout.time" klayout -b -r "$deck" -rd in_gds="$(realpath "$checked")" \
    -rd report_file="$(realpath -m "$report")" > "$log" 2>&1 || status=$?
say "$(grep -E 'Elapsed \(wall clock\)|Maximum resident' "$out/klayout.time" | sed 's/^\s*//' | paste -sd ',')"
[ "$status" = 0 ] || fail "klayout ended with status $status, see $log"
if grep -q -i -E '^ERROR|Error:|exception' "$log"; then
    fail "klayout reported an error, see $log"
fi
[ -s "$report" ] || fail "klayout wrote no report $report"

# Count the markers of each rule
python3 "$(dirname "$0")/drc_report.py" "$report" "$rules" "scripts/drc_rules.sh $gds $out" \
    $([ "$area" != die ] && echo "$windows")
