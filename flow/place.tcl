# Placement

source flow/settings.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

# Load the floorplan
read_corner_libraries {slow fast}
read_db $build_dir/power_grid/3_power_grid.odb
set_layer_resistance

# Swap flops to scan flops
# The swap rebuilds every flop, so the constraints are read after it. Exceptions read
# before would be dropped with the instances they name.
source flow/scan_swap.tcl

# Place the spare cells
# The spare flops stand before the chains are stitched, so they join the chains and the block stays full scan.
source flow/spares.tcl
read_sdc constraints/func.sdc

# Leave scan_en free in the flow
# The functional constraints hold it low, which would hide the shift paths from hold repair.
# Its own setup paths only matter in shift at 5 ns, and its input delay counts from core_clk,
# so its paths into cfg_clk flops mean nothing here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_ports scan_en]

# Estimate clock wires on M5
# The platform's clock estimate is a mix of the lower layers at 51 ohm/um, while the tree is
# routed on M5 and above at 19 ohm/um.
set_wire_rc -clock -layer M5

# Place roughly for stitching
set_thread_count 8
set place_density 0.60
global_placement -density $place_density -overflow 0.3

# Stitch scan chains by location
set scan_chain_file $stage_dir/scan_chains.txt
set scan_order_file $stage_dir/scan_order.txt
source flow/scan_stitch.tcl

# Place for timing and routing
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density

# Buffer the ports
# Every port that switches gets its own buffer beside the pin, so the block's pins see one
# known cell and the timing at the chip's boundary does not depend on the logic behind them.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay max -corner slow -format slack_only
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "place: scan_en drives [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]] pins after repair"

# Write the placed design
write_db $stage_dir/4_place.odb
write_def $stage_dir/4_place.def
write_verilog $stage_dir/4_place.v
