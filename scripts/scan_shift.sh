#!/bin/bash
# Scan shift simulation
set -euo pipefail

netlist=${1:-build/finish/gambrel_jf.v}
chains=${2:-build/place/scan_chains.txt}
work=${3:-build/scan_shift}
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
script_dir=$(cd "$(dirname "$0")" && pwd)

for file in "$netlist" "$chains"; do
    if [ ! -s "$file" ]; then
        echo "scan shift: $file is missing"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Write the expected chains
count=$(grep -vc '^#' "$chains")
if [ "$count" -ne 40 ]; then
    echo "scan shift: $chains lists $count chains, 40 expected"
    exit 1
fi
{
    echo "localparam int PROBE_CYCLES = 64;"
    awk '!/^#/ {if ($5 > max) max = $5} END {print "localparam int MAX_LENGTH = " max ";"}' "$chains"
    awk '!/^#/ {lengths[$1] = $5} END {printf "localparam int CHAIN_LENGTH [40] = \x27{"; for (i = 0; i < 40; i++) printf "%s%d", (i ? ", " : ""), lengths[i]; print "};"}' "$chains"
    awk '!/^#/ {parity[$1] = $6} END {printf "localparam int CHAIN_INVERSION [40] = \x27{"; for (i = 0; i < 40; i++) printf "%s%d", (i ? ", " : ""), parity[i]; print "};"}' "$chains"
} > "$work/scan_chains.svh"

# Check that every flop is on a chain
listed=$(awk '!/^#/ {sum += $5} END {print sum}' "$chains")
scan_flops=$(grep -cE '^\s*SDFH[A-Za-z0-9_]+ ' "$netlist" || true)
plain_flops=$(grep -cE '^\s*(DFF|DHL|DLL)[A-Za-z0-9_]+ ' "$netlist" || true)
echo "scan shift: $scan_flops scan flops and $plain_flops other registers in $netlist, $listed on chains"
if [ "$plain_flops" -ne 0 ] || [ "$scan_flops" -ne "$listed" ]; then
    echo "scan shift: FAIL, the chains do not hold every flop"
    exit 1
fi

# Build cell models from Liberty
echo "scan shift: building cell models"
libraries=""
for flavor in RVT LVT SLVT; do
    for kind in AO INVBUF OA SIMPLE; do
        libraries="$libraries $(ls "$library_dir"/asap7sc7p5t_${kind}_${flavor}_TT_nldm_2*.lib.gz | head -1)"
    done
    libraries="$libraries $library_dir/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib"
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/cells.v"
yosys -q -l "$work/boxes.log" -p "read_liberty -lib $libraries; write_verilog -blackboxes $work/boxes.v"

# Choose a model for each cell in the netlist
# Shift selects SI, so only flops, buffers, inverters, delay cells, ties and clock gates can
# carry a chain. Other logic is stubbed with outputs at zero, which keeps the compile small,
# and a chain that ran through such a cell would show up broken rather than pass.
# Clock gates are state tables, which Liberty import skips, and the register file is on no
# chain, so both get models of their own.
grep -oE '^\s*[A-Za-z0-9_]+ ' "$netlist" | awk '{print $1}' | sort -u | grep -E '_ASAP7_75t_|fakeregfile' > "$work/masters.txt"
: > "$work/models.v"
for master in $(cat "$work/masters.txt"); do
    case $master in
        SDFH*|BUF*|INV*|CKINV*|HB*|TIE*)
            if ! grep -q "^module $master(" "$work/cells.v"; then
                echo "scan shift: no model for $master"
                exit 1
            fi
            awk -v name="$master" '$0 ~ "^module " name "[(]" {keep = 1} keep {print} /^endmodule/ {keep = 0}' \
                "$work/cells.v" >> "$work/models.v"
            ;;
        ICG*)
            {
                echo "module $master (input CLK, input ENA, input SE, output GCLK);"
                echo "  reg enable_latched;"
                echo "  always @(CLK or ENA or SE)"
                echo "    if (!CLK)"
                echo "      enable_latched = ENA | SE;"
                echo "  assign GCLK = CLK & enable_latched;"
                echo "endmodule"
            } >> "$work/models.v"
            ;;
        TAPCELL*|FILLER*|DECAP*)
            echo "module $master; endmodule" >> "$work/models.v"
            ;;
        fakeregfile_128x64)
            {
                echo "module $master (input rclk, input wclk, input ren_in, input wen_in, input [6:0] raddr_in,"
                echo "  input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in, output [63:0] rdata_out);"
                echo "  assign rdata_out = 64'b0;"
                echo "endmodule"
            } >> "$work/models.v"
            ;;
        *)
            if ! grep -q "^module $master(" "$work/boxes.v"; then
                echo "scan shift: no model for $master"
                exit 1
            fi
            awk -v name="$master" '
                $0 ~ "^module " name "[(]" {keep = 1}
                keep && /^ *output / {port = $2; gsub(/;/, "", port); outputs[++count] = port}
                keep && /^endmodule/ {for (i = 1; i <= count; i++) print "  assign " outputs[i] " = 1\047b0;"; count = 0; keep = 0; print; next}
                keep {print}' "$work/boxes.v" >> "$work/models.v"
            ;;
    esac
done
echo "scan shift: $(wc -l < "$work/masters.txt") cell types modelled"

# Compile and run
# The simulation is a few thousand cycles, so the model is split for a parallel build
# and compiled without optimization.
echo "scan shift: compiling $netlist"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O0 \
    --top-module scan_shift_tb -I"$work" -Mdir "$work/obj" \
    "$work/models.v" "$netlist" "$script_dir/scan_shift.sv" > "$work/compile.log" 2>&1 || {
    tail -20 "$work/compile.log"
    echo "scan shift: FAIL, compile error"
    exit 1
}
echo "scan shift: running"
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 | tee "$work/run.log"
grep -q "scan shift: PASS" "$work/run.log"
