# Finish

source flow/settings.tcl
set stage_dir $build_dir/finish
file mkdir $stage_dir

# Load the repaired design
read_corner_libraries {slow fast}
read_db $build_dir/eco/7_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layer_resistance

# Fill the rows
# Each threshold voltage has its own implant layer, so every flavor's fillers are offered.
# Decap cells are left out, because after routing they can break spacing to the wires.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check antennas
check_antennas -report_file $stage_dir/antenna.rpt

# Write the final design
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells $fillers $stage_dir/$top.v

# Count cells by threshold voltage
set block [ord::get_db_block]
foreach flavor {R L SL} {
  set flavor_count($flavor) 0
}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    incr flavor_count($flavor)
    incr logic_cells
  }
}
puts [format "finish: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $logic_cells \
  [expr {100.0 * $flavor_count(R) / $logic_cells}] [expr {100.0 * $flavor_count(L) / $logic_cells}] \
  [expr {100.0 * $flavor_count(SL) / $logic_cells}]]

# Make a run-time copy of the layout technology
# KLayout reads LEF paths in the technology file relative to the DEF, so the copy names them in full.
set technology [open $platform_dir/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $text $lef_entries text
regsub {<base-path>.*</base-path>} $text "<base-path>[file normalize $platform_dir/KLayout]</base-path>" text
set technology [open $stage_dir/klayout.lyt w]
puts -nonewline $technology $text
close $technology

# Merge the cell layouts into the routed DEF
# The register file has no layout in the kit, so it stays an empty cell of its LEF outline.
set cell_gds {}
foreach flavor {R L SL} {
  lappend cell_gds [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $stage_dir/$top.def] \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $stage_dir/$top.gds] -rd tech_file=[file normalize $stage_dir/klayout.lyt] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $stage_dir/$top.gds"
