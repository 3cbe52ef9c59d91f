# Routing

source flow/settings.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

# Load the clocked design
read_corner_libraries {slow fast}
read_db $build_dir/cts/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layer_resistance
set_thread_count 8

# Leave scan_en free, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_ports scan_en]

# Set the routing layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Leave room on each layer for the detailed router
# M6 keeps more of its tracks, because over the register files it is the only horizontal layer,
# and the nets leaving the raw store's pins eastward overflowed it there by one track an edge.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M6 0.10

# Route globally
# Without -allow_congestion the router stops on overflow, so no congested route goes further.
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

# Report the global routes
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair antennas
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
repair_antennas
check_antennas -report_file $stage_dir/antenna_global.rpt

# Route in detail
file delete -force $stage_dir/route_drc.rpt
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Write the routed design
write_db $stage_dir/6_route.odb
write_def $stage_dir/6_route.def
write_verilog $stage_dir/6_route.v

# Count what the router left
# The router writes the report even when it is clean, so a missing one means the count failed.
if {![file exists $stage_dir/route_drc.rpt]} {
  error "route: the router wrote no report $stage_dir/route_drc.rpt"
}
set violations 0
set report [open $stage_dir/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "route: $violations router violations"
check_antennas -report_file $stage_dir/antenna.rpt

# Leave a few violations to the ECO stage
# The ECO stage reroutes every net that the report names, so only a handful may pass on.
set violation_limit 50
if {$violations > $violation_limit} {
  error "route: $violations router violations are left, more than the $violation_limit that the ECO stage reroutes, see $stage_dir/route_drc.rpt"
}
if {$violations > 0} {
  puts "route: $violations router violations left to the ECO stage"
}

# Time on extracted wires
# The parasitics go through a SPEF file, which every timer reads back the same way.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_route.spef
read_spef $stage_dir/6_route.spef
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
}
