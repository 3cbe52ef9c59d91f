# Hand-off parasitics

source flow/settings.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set start [clock milliseconds]

# Load the finished layout
# Read one library first, because the wire values below need the command units that it sets.
read_liberty [lindex $lib_files(slow) 0]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/finish/$top.def

# Give the cuts their resistance
# The kit's technology LEF leaves every via at zero ohms, and the extraction takes via resistance
# from the technology, so the kit's table fills it in (17.2 ohms on V1 to V3).
source $platform_dir/setRC.tcl
foreach layer {V1 V4 V6 V8} {
  puts [format "handoff: %s %.1f ohms" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# Extract the wires
# The kit has one set of extraction rules, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$top.spef
puts [format "handoff: parasitics %s in %.1f s" $handoff_dir/$top.spef [expr {([clock milliseconds] - $start) / 1000.0}]]
