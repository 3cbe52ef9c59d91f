# Chip-level pin access

source flow/settings.tcl
set handoff_dir $build_dir/handoff
set run_dir $build_dir/chip_route
file mkdir $run_dir

# Read the arguments
# PNR_ARGS may name another abstract, so that the run can be seen to fail on a bad one.
set abstract $handoff_dir/$top.lef
if {[info exists ::env(PNR_ARGS)] && [string trim $::env(PNR_ARGS)] ne ""} {
    set abstract [string trim $::env(PNR_ARGS)]
}
if {![file exists $abstract]} {
    puts "chip_route: FAIL no abstract $abstract"
    exit 1
}
puts "chip_route: routing every port of $abstract to a point outside the block"

# Read the kit and the abstract
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract
set db [ord::get_db]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    puts "chip_route: FAIL the abstract has no macro $top"
    exit 1
}

# Sort the block's signal pins by the edge they stand on
# A pin's edge is the nearest side of the L: the notch's top or right edge, or the box's top or right edge.
set dbu [[$db getTech] getDbUnitsPerMicron]
set block_width [$master getWidth]
set block_height [$master getHeight]
set notch_x 0
set notch_y 0
foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M3" && [$obstruction xMin] > 0 && [$obstruction yMin] == 0} {
        set notch_x [$obstruction xMin]
    }
    if {[[$obstruction getTechLayer] getName] eq "M3" && [$obstruction xMin] == 0 && [$obstruction yMin] > 0} {
        set notch_y [$obstruction yMin]
    }
}
if {$notch_x == 0 || $notch_y == 0} {
    puts "chip_route: FAIL no notch found in the M3 obstructions of the abstract"
    exit 1
}
puts [format "chip_route: block %.3f x %.3f um, notch %.3f x %.3f um" \
          [expr {double($block_width) / $dbu}] [expr {double($block_height) / $dbu}] \
          [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}]]

set edge_pins [dict create notch_top {} notch_right {} top {} right {}]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    dict set directions $name [string tolower [$mterm getIoType]]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set distances [list \
        notch_top [expr {abs([$box yMin] - $notch_y) + ([$box xMax] > $notch_x ? $block_width : 0)}] \
        notch_right [expr {abs([$box xMin] - $notch_x) + ([$box yMax] > $notch_y ? $block_height : 0)}] \
        top [expr {$block_height - [$box yMax]}] \
        right [expr {$block_width - [$box xMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict lappend edge_pins $nearest $name
}
dict for {edge names} $edge_pins {
    puts "chip_route: [llength $names] pins on the block's $edge edge"
}

# Write a one-instance top
# Every signal pin of the block becomes a port of the top of the same name.
set buses [dict create]
foreach name [dict keys $directions] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        dict set buses $base [expr {max($index, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
    } else {
        dict set buses $name -1
    }
}
set netlist $run_dir/chip_top.v
set file [open $netlist w]
puts $file "module chip_top ([join [dict keys $buses] {, }]);"
dict for {base high} $buses {
    set direction [dict get $directions [expr {$high < 0 ? $base : "$base\[0\]"}]]
    set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
    puts $file "  $direction $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
}
puts $file "  $top block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design chip_top

# Make the top's floorplan
# The block stands in R0 with 20.16 um of the top around it, so the tower bus enters the notch from below and from the left.
# The margin is a whole number of every layer's track pitch, so the block's pins stay on the top's tracks.
set margin 20.16
set top_width [expr {double($block_width) / $dbu + 2 * $margin}]
set top_height [expr {double($block_height) / $dbu + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] -core_area [list 0 0 $top_width $top_height] -site $site
make_routing_tracks
set chip_block [ord::get_db_block]
set instance [$chip_block findInst block]
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM

# Place the top's ports
# The tower bus comes through the notch, the jets from the right and the rest from the top.
set notch_right_um [expr {$margin + double($notch_x) / $dbu}]
set notch_top_um [expr {$margin + double($notch_y) / $dbu}]
set_io_pin_constraint -pin_names [dict get $edge_pins notch_top] -region bottom:$margin-$notch_right_um
set_io_pin_constraint -pin_names [dict get $edge_pins notch_right] -region left:$margin-$notch_top_um
set_io_pin_constraint -pin_names [dict get $edge_pins right] -region right:*
set_io_pin_constraint -pin_names [dict get $edge_pins top] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Route every port
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_thread_count 4
global_route -guide_file $run_dir/chip_route.guide -congestion_report_file $run_dir/congestion.rpt
file delete -force $run_dir/chip_route_drc.rpt
detailed_route -output_drc $run_dir/chip_route_drc.rpt -verbose 0
write_def $run_dir/chip_top.def

# Count the markers
if {![file exists $run_dir/chip_route_drc.rpt]} {
    puts "chip_route: FAIL the router wrote no report"
    exit 1
}
set report [open $run_dir/chip_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report

# Count the unrouted nets and the opens
set unrouted {}
foreach net [$chip_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set opens [check_wiring]

# Give the verdict
set nets [llength [$chip_block getNets]]
puts "chip_route: $markers router markers, [llength $unrouted] of $nets nets unrouted [lrange $unrouted 0 4], $opens wiring faults"
if {$markers == 0 && [llength $unrouted] == 0 && $opens == 0} {
    puts "chip_route: PASS every port reached from outside the block"
} else {
    puts "chip_route: FAIL"
    exit 1
}
