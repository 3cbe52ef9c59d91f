# Timing ECO

source flow/settings.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir

# Load the routed design
read_corner_libraries {slow fast}
read_db $build_dir/route/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layer_resistance
set_thread_count 8
set block [ord::get_db_block]

# Leave scan_en free, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_ports scan_en]

# Time the routed wires
# The parasitics go through a SPEF file, which every timer reads back the same way.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_route.spef
read_spef $stage_dir/6_route.spef
puts "eco: before the repair"
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_tns -max
report_tns -min

# Record each net's pins and each cell's place
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Speed up late clock subtrees
# Sign-off holds the registers at ports to 5% of the period, 35.6 ps, from the mean clock arrival at SS.
# The tree was balanced on placement's estimate, and on the routed wires a buffer above the leaves can run
# late enough that its registers arrive up to 40 ps after the mean. Each buffer that feeds a leaf whose
# registers arrive more than 30 ps after the mean at SS takes the next size up. BUFx24 was slower than
# BUFx16f there, because its input loads the level above.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?):(-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $text -> early late]} {
    error "eco: no clock arrival found at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set late_limit 30.0
set next_size {BUFx8 BUFx12 BUFx12 BUFx16f}
set leaf_latest [dict create]
set arrival_sum 0.0
set arrival_count 0
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set arrival [clock_arrival $pin slow]
  set arrival_sum [expr {$arrival_sum + $arrival}]
  incr arrival_count
  if {![dict exists $leaf_latest $net] || $arrival > [dict get $leaf_latest $net]} {
    dict set leaf_latest $net $arrival
  }
}
set clock_mean [expr {$arrival_sum / $arrival_count}]
set feeders [dict create]
dict for {net arrival} $leaf_latest {
  if {$arrival - $clock_mean <= $late_limit} {
    continue
  }
  set leaf_buffer [net_driver $net]
  if {$leaf_buffer eq "NULL" || [$leaf_buffer findITerm A] eq "NULL"} {
    error "eco: leaf net [$net getName] has no buffer driving it"
  }
  set feeder [net_driver [[$leaf_buffer findITerm A] getNet]]
  if {$feeder ne "NULL"} {
    dict set feeders [$feeder getName] $feeder
  }
}
dict for {name feeder} $feeders {
  set master [[$feeder getMaster] getName]
  if {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor] && [dict exists $next_size $size]} {
    $feeder swapMaster [[ord::get_db] findMaster [dict get $next_size $size]_$flavor]
    puts "eco: clock buffer $name from $master to [[$feeder getMaster] getName]"
  } else {
    puts "eco: clock buffer $name ($master) feeds late leaves and has no larger size here"
  }
}
puts [format "eco: %d leaves more than %.0f ps after the mean of %.1f ps at SS, %d buffers above them" \
  [llength [lmap {net arrival} $leaf_latest {expr {$arrival - $clock_mean > $late_limit ? 1 : [continue]}}]] \
  $late_limit $clock_mean [dict size $feeders]]

# Repair what misses on the extracted wires
# A repair pass also pads ends that meet narrowly, thousands of scan links here, so setup is
# repaired only where it falls short of its margin and hold only where it is negative. Cells
# that stand are locked, so legalization moves only new and resized cells.
set setup_margin 8.0
with_output_to_variable setup_text {report_worst_slack -max -digits 3}
with_output_to_variable hold_text {report_wns -min -digits 3}
if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} $setup_text -> setup_worst] || ![regexp {(-?[0-9]+\.[0-9]+)\s*$} $hold_text -> hold_wns]} {
  error "eco: no worst slack read from '$setup_text' and '$hold_text'"
}
puts "eco: worst setup slack $setup_worst, worst negative hold slack $hold_wns"
global_route -start_incremental
if {$setup_worst < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_wns < 0} {
  repair_timing -hold -hold_margin 5
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name]
    || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $places_before [$inst getName]]} {
      set changed 1
      continue
    }
    set before [dict get $places_before [$inst getName]]
    if {[lindex $before 0] ne [$inst getLocation] || [lindex $before 1] ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: wires taken off $touched nets"

# Take the wires off every net that the routing stage left in a violation
set report [open $build_dir/route/route_drc.rpt]
set violating {}
set m5_boxes {}
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend violating $name
    }
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s+on Layer M5} $line -> x0 y0 x1 y1]} {
    lappend m5_boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
  }
}
close $report
set rerouted 0
foreach name [lsort -unique $violating] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the routing report is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires taken off [llength [lsort -unique $violating]] more nets named in the routing report, $rerouted of them still wired"

# Keep M6 off each M5 violation while its nets are rerouted
# At a register file's pin column an M6 supply stripe can leave a pin only the M6 track next to its
# neighbour's, so the two via pads stand end to end on the one M5 track that reaches both pins, and
# rerouting gives the same knot back. With M6 blocked 100 nm around it, the router leaves one pin on
# M4 to another track. The blocks go again before the design is written.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_blocks {}
foreach box $m5_boxes {
  lassign $box x0 y0 x1 y1
  lappend m6_blocks [odb::dbObstruction_create $block $m6 [expr {$x0 - 100}] [expr {$y0 - 100}] [expr {$x1 + 100}] [expr {$y1 + 100}]]
}
puts "eco: M6 kept off [llength $m6_blocks] M5 violations of the routing report"

# Route the changes
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
file delete -force $stage_dir/eco_drc.rpt
detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
foreach m6_block $m6_blocks {
  odb::dbObstruction_destroy $m6_block
}

# Write the repaired design
write_db $stage_dir/7_eco.odb
write_def $stage_dir/7_eco.def
write_verilog $stage_dir/7_eco.v

# Count what the router left
# The router writes the report even when it is clean, so a missing one means the count failed.
if {![file exists $stage_dir/eco_drc.rpt]} {
  error "eco: the router wrote no report $stage_dir/eco_drc.rpt"
}
set violations 0
set report [open $stage_dir/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: $violations router violations are left, see $stage_dir/eco_drc.rpt"
}

# Time the repaired wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/7_eco.spef
read_spef $stage_dir/7_eco.spef
puts "eco: after the repair"
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_tns -max
report_tns -min
