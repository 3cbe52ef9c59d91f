# Floorplan

source flow/settings.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_corner_libraries slow
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros
# Each flop counts at the size of its scan twin, which replaces it before placement, so the
# 55% includes the scan flops' extra width, about five points of utilization here.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells of %.1f um2 with scan flops, %d macros of %.1f um2" $cell_count $cell_area [llength $macros] $macro_area]
if {[llength $macros] != 18} {
    error "floorplan: expected 18 register file macros, found [llength $macros]"
}

# Fix the outline
# The die, notch and core keep the figures that 55% utilization of the L core gave at RTL freeze,
# so a new netlist or an ECO changes the utilization printed here and never the outline or the pins.
set width 244.080
set height 196.560
set notch_width 73.440
set notch_height 69.120
set margin_x 0.216
set margin_y 0.27
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
set l_area [expr {($core_right - $margin_x) * ($core_top - $margin_y) - $notch_width * $notch_height}]
puts [format "floorplan: die %.3f x %.3f um (W/H %.3f) with a notch of %.3f x %.3f um, core L %.1f um2, utilization %.1f%%" \
          $width $height [expr {$width / $height}] $notch_width $notch_height $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Make the die and rows
set die [list $notch_width 0 $width 0 $width $height 0 $height 0 $notch_height $notch_width $notch_height]
set core_notch_x [expr {$notch_width + $margin_x}]
set core_notch_y [expr {$notch_height + $margin_y}]
set core [list $core_notch_x $margin_y $core_right $margin_y $core_right $core_top $margin_x $core_top \
              $margin_x $core_notch_y $core_notch_x $core_notch_y]
initialize_floorplan -die_area $die -core_area $core -site $site

# Make routing tracks
make_routing_tracks

# Sort the macros by lane group
set role_of_wrapper {even_rows raw_a odd_rows raw_b delayed_rows line_buffer}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {lane_group\W+(\d+)\W+(even_rows|odd_rows|delayed_rows)\W} $name -> group wrapper]} {
        error "floorplan: macro $name belongs to no lane group"
    }
    set macro($group,[dict get $role_of_wrapper $wrapper]) $inst
}
for {set group 0} {$group < 6} {incr group} {
    foreach role {raw_a raw_b line_buffer} {
        if {![info exists macro($group,$role)]} {
            error "floorplan: lane group $group has no $role macro"
        }
    }
}

# Lay out the lane network
# The lane groups sit in two rows, g0 g1 g2 over g5 g4 g3, in three columns to the right of the g5 triplet.
set channel 8.0
set back_gap 0.54
set corridor 10.8
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set triplet_width [expr {3 * $macro_width + $channel + $back_gap}]
set network_left [expr {$margin_x + $triplet_width + $channel}]
set column_width [expr {($core_right - $network_left) / 3.0}]
set network_center [expr {($network_left + $core_right) / 2.0}]
set triplet_place {
    0 top column
    1 top column
    2 top right
    3 bottom right
    4 bottom column
    5 left left
}
set triplet_column {0 0 1 1 4 1}

# Find the M5 tracks and the register file's pin column
# The signal pins are M4 stubs in one column along a side edge of the macro.
set tech [ord::get_db_tech]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set track_origin [lindex $m5_tracks 0]
set track_step [expr {[lindex $m5_tracks 1] - $track_origin}]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_width_dbu [$macro_master getWidth]
set column_low $macro_width_dbu
set column_high 0
foreach mterm [$macro_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set column_low [expr {min($column_low, [$box xMin])}]
            set column_high [expr {max($column_high, [$box xMax])}]
        }
    }
}
if {$column_low + $column_high < $macro_width_dbu} {
    set inner_edge $column_high
    set inward 1
} else {
    set inner_edge $column_low
    set inward -1
}
puts [format "floorplan: macro pin column %.3f-%.3f um, M5 tracks every %.3f um from %.3f um" \
          [expr {double($column_low) / $dbu}] [expr {double($column_high) / $dbu}] \
          [expr {double($track_step) / $dbu}] [expr {double($track_origin) / $dbu}]]

# Give the distance from a placed macro's pin column to the next M5 track inside it
proc pin_track_clearance {x orientation} {
    global inner_edge inward macro_width_dbu track_origin track_step
    if {$orientation eq "R0"} {
        set edge [expr {$x + $inner_edge}]
        set direction $inward
    } else {
        set edge [expr {$x + $macro_width_dbu - $inner_edge}]
        set direction [expr {-$inward}]
    }
    return [expr {($direction * ($track_origin - $edge)) % $track_step}]
}

# Move a macro site by site until its pins route cleanly
# The router left pin access violations where an M5 track crossed the pin column or ran
# along either of its edges, and routed clean where the nearest track inside the macro
# stood 6 to 20 nm past the column. A site is 9/8 of a track, so one of every 8 sites
# in a row gives each phase.
set clearance_low [expr {round(0.006 * $dbu)}]
set clearance_high [expr {round(0.020 * $dbu)}]
proc pin_phase_site {x orientation direction} {
    global site_step clearance_low clearance_high
    for {set step 0} {$step < 16} {incr step} {
        set clearance [pin_track_clearance $x $orientation]
        if {$clearance >= $clearance_low && $clearance <= $clearance_high} {
            return $x
        }
        set x [expr {$x + $direction * $site_step}]
    }
    error "floorplan: no site gives the macro pins a clean M5 phase"
}

# Place the triplets
# Raw A and raw B face one pin channel, and the line buffer stands back to back with raw B, its pins toward the middle of the lane network.
# The g5 triplet stands a corridor above the notch, which leaves the tower bus room to reach the inner corner.
# Macros sit on the 0.048 um M4 grid in y so that their pins lie on tracks, which leaves a gap of less than a row at the core edge.
# A triplet is packed from its anchored side, and each macro moves away from that side to its nearest clean pin phase, so channels only widen.
foreach {group edge anchor} $triplet_place {
    switch $anchor {
        column {set x [expr {$network_left + $column_width * ([dict get $triplet_column $group] + 0.5) - $triplet_width / 2.0}]}
        right {set x $core_right}
        left {set x $margin_x}
    }
    switch $edge {
        top {set y [expr {0.048 * floor(($core_top - $macro_height) / 0.048 + 1e-6)}]}
        bottom {set y [expr {0.048 * ceil($margin_y / 0.048 - 1e-6)}]}
        left {set y [expr {0.048 * ceil(($core_notch_y + $corridor) / 0.048 - 1e-6)}]}
    }
    if {$x + $triplet_width / 2.0 < $network_center} {
        set order [list raw_a MY $channel raw_b R0 $back_gap line_buffer MY]
    } else {
        set order [list line_buffer R0 $back_gap raw_b MY $channel raw_a R0]
    }

    set roles [list [lindex $order 0] [lindex $order 3] [lindex $order 6]]
    set orientations [list [lindex $order 1] [lindex $order 4] [lindex $order 7]]
    set gaps [list [lindex $order 2] [lindex $order 5]]
    set places {}
    if {$anchor eq "right"} {
        set limit [expr {round($core_right * $dbu)}]
        foreach index {2 1 0} {
            set x [expr {$site_step * (($limit - $macro_width_dbu) / $site_step)}]
            set x [pin_phase_site $x [lindex $orientations $index] -1]
            lappend places [lindex $roles $index] [lindex $orientations $index] $x
            if {$index > 0} {
                set limit [expr {$x - round([lindex $gaps [expr {$index - 1}]] * $dbu)}]
            }
        }
    } else {
        set limit [expr {round($x * $dbu)}]
        foreach index {0 1 2} {
            set x [expr {$site_step * (($limit + $site_step - 1) / $site_step)}]
            set x [pin_phase_site $x [lindex $orientations $index] 1]
            lappend places [lindex $roles $index] [lindex $orientations $index] $x
            if {$index < 2} {
                set limit [expr {$x + $macro_width_dbu + round([lindex $gaps $index] * $dbu)}]
            }
        }
    }
    foreach {role orientation x} $places {
        set inst $macro($group,$role)
        place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] $y] -orientation $orientation -exact
    }
}

# Report the macros
foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    set clearance [expr {double([pin_track_clearance [$box xMin] [$inst getOrient]]) / $dbu}]
    puts [format "floorplan: macro %-45s %8.3f %8.3f %s, next M5 track %.3f um past its pins" [$inst getName] $x $y [$inst getOrient] $clearance]
    if {$x < $notch_width && $y < $notch_height} {
        error "floorplan: macro [$inst getName] lies in the notch"
    }
    if {[$box xMin] < round($margin_x * $dbu) || [$box xMax] > round($core_right * $dbu)} {
        error "floorplan: macro [$inst getName] stands outside the core"
    }
}

# Block the channels between macros for global placement
# A soft blockage keeps unrelated logic out of a pin channel, and still lets legalization put capture flops and hold buffers there.
set boxes {}
foreach inst $macros {
    lappend boxes [$inst getBBox]
}
foreach left_box $boxes {
    foreach right_box $boxes {
        set gap [expr {[$right_box xMin] - [$left_box xMax]}]
        if {[$left_box yMin] == [$right_box yMin] && $gap > $channel / 2 * $dbu && $gap < 2 * $channel * $dbu} {
            set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
            $blockage setSoft
        }
    }
}

# Place the tower bus on the notch's inner edges
# Lanes 0 to 17 run along the notch's top edge from the die's left edge to the inner corner, and lanes 18 to 35 down its right edge from the corner.
# Each lane's ten bits stay together in bit order, and tower_start and tower_valid take the two places at the corner.
# The pins stand on the outline, so that the chip's router reaches them from the notch.
set pin_margin 1.0
set slots 181
set y_step_pin [expr {($notch_height - 2 * $pin_margin) / $slots}]
set top_pins {}
set side_pins [list tower_valid]
for {set lane 0} {$lane < 36} {incr lane} {
    for {set bit 0} {$bit < 10} {incr bit} {
        if {$lane < 18} {
            lappend top_pins "tower_et\[[expr {10 * $lane + $bit}]\]"
        } else {
            lappend side_pins "tower_et\[[expr {10 * $lane + $bit}]\]"
        }
    }
}
lappend top_pins tower_start
set pin_length 0.144

# Keep the top pins out of the core M5 straps' shadow
# The straps end just above the notch and over the pins' ends, and a pin within 0.2 um of one
# left M3 spacing violations. The pins take M3 tracks that keep 0.34 um from every strap's edge,
# spread evenly over the free tracks, so the lanes keep their order and their bits together.
set strap_clearance [expr {0.34 + $m5_strap_width / 2}]
set strap_centers {}
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
for {set strap_x [expr {$core_left + $m5_strap_offset}]} {$strap_x < $notch_width + $strap_clearance} {set strap_x [expr {$strap_x + $m5_strap_pitch / 2}]} {
    lappend strap_centers $strap_x
}
set free_tracks {}
foreach track [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $pin_margin || $x > $notch_width - $pin_margin} {
        continue
    }
    set clear 1
    foreach strap_x $strap_centers {
        if {abs($x - $strap_x) < $strap_clearance} {
            set clear 0
        }
    }
    if {$clear} {
        lappend free_tracks $x
    }
}
puts "floorplan: [llength $top_pins] pins on [llength $free_tracks] free tracks of the notch's top edge, clear of [llength $strap_centers] straps"

set slot 0
foreach pin $top_pins {
    set x [lindex $free_tracks [expr {int(($slot + 0.5) * [llength $free_tracks] / [llength $top_pins])}]]
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x [expr {$notch_height + $pin_length / 2}]] \
        -pin_size [list 0.018 $pin_length]
    incr slot
}
set slot 0
foreach pin $side_pins {
    set y [expr {$notch_height - $pin_margin - ($slot + 0.5) * $y_step_pin}]
    set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list [expr {$notch_width + $pin_length / 2}] $y] \
        -pin_size [list $pin_length 0.024]
    incr slot
}

# Open the notch's blockages in front of the tower pins
# The L-shaped die makes the database block the notch on every layer, and the router marks a pin
# that touches such a blockage as a short. On the two pin layers the floorplan replaces them with
# its own blockages, which leave a window 0.1 um deep and 0.1 um wider than the pin on each side
# in front of every tower pin, so the pins stand on the outline and no wire can enter the notch.
# The same strip inside the die is blocked between the pins too, because sign-off keeps the whole
# notch blocked and marked other nets' wires that the router had run within spacing of a window.
set window [expr {round(0.1 * $dbu)}]
set notch_x [expr {round($notch_width * $dbu)}]
set notch_y [expr {round($notch_height * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved] && [[$box getTechLayer] getName] in [list $pin_layer_vertical $pin_layer_horizontal]} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach {layer pins} [list $pin_layer_vertical $top_pins $pin_layer_horizontal $side_pins] {
    set tech_layer [$tech findLayer $layer]
    set openings {}
    foreach pin $pins {
        set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
        if {$layer eq $pin_layer_vertical} {
            lappend openings [list [expr {[$box xMin] - $window}] [expr {[$box xMax] + $window}]]
        } else {
            lappend openings [list [expr {[$box yMin] - $window}] [expr {[$box yMax] + $window}]]
        }
    }
    set pieces {}
    set start 0
    foreach opening [lsort -integer -index 0 $openings] {
        lappend pieces [list $start [lindex $opening 0]]
        set start [lindex $opening 1]
    }
    if {$layer eq $pin_layer_vertical} {
        lappend pieces [list $start $notch_x]
        odb::dbObstruction_create $block $tech_layer 0 0 $notch_x [expr {$notch_y - $window}]
        foreach piece $pieces {
            odb::dbObstruction_create $block $tech_layer [lindex $piece 0] [expr {$notch_y - $window}] [lindex $piece 1] [expr {$notch_y + $window}]
        }
    } else {
        lappend pieces [list $start $notch_y]
        odb::dbObstruction_create $block $tech_layer 0 0 [expr {$notch_x - $window}] $notch_y
        foreach piece $pieces {
            odb::dbObstruction_create $block $tech_layer [expr {$notch_x - $window}] [lindex $piece 0] [expr {$notch_x + $window}] [lindex $piece 1]
        }
    }
    puts "floorplan: notch blocked on $layer with [llength $openings] windows in front of its tower pins"
}

# Find the free stretches of the top and right edges
# Macros block M1 to M4, so an edge is closed to pins from one channel before a macro standing on it to one channel after it.
proc free_stretches {boxes side length} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set closed {}
    foreach box $boxes {
        if {$side eq "top" && [$box yMax] > ($::core_top - 0.27) * $dbu} {
            lappend closed [list [expr {double([$box xMin]) / $dbu - $::channel}] [expr {double([$box xMax]) / $dbu + $::channel}]]
        }
        if {$side eq "right" && [$box xMax] > ($::core_right - 0.27) * $dbu} {
            lappend closed [list [expr {double([$box yMin]) / $dbu - $::channel}] [expr {double([$box yMax]) / $dbu + $::channel}]]
        }
    }
    set stretches {}
    set start $::pin_margin
    foreach span [lsort -real -index 0 $closed] {
        if {[lindex $span 0] > $start + $::pin_margin} {
            lappend stretches [list $start [lindex $span 0]]
        }
        set start [expr {max($start, [lindex $span 1])}]
    }
    if {$length - $::pin_margin > $start + $::pin_margin} {
        lappend stretches [list $start [expr {$length - $::pin_margin}]]
    }
    return $stretches
}
set top_stretches [free_stretches $boxes top $width]
set right_stretches [free_stretches $boxes right $height]
foreach {side stretches} [list top $top_stretches right $right_stretches] {
    set text {}
    foreach stretch $stretches {
        lappend text [format "%.3f-%.3f" {*}$stretch]
    }
    puts "floorplan: pins may use the $side edge at [join $text {, }] um"
}

# Place the other pins where release 1.0 has them
# Release 1.0 placed these pins with place_pins in the stretches above: the register port at the top
# edge's left end, the core clock and reset in the stretch nearest the middle, scan along the top edge
# and the jets on the right edge. place_pins orders pins by the netlist's connections, so release
# 1.1's netlist moved 197 of them. The pins are part of the released interface, so the
# floorplan now places every one from flow/pins.tsv, which scripts/pin_table.py wrote from release
# 1.0's floorplan, and checks that each pin's centre lies in a stretch that place_pins could use. The tower pins,
# placed by rule above, must equal their rows.
set pin_table flow/pins.tsv
set handle [open $pin_table]
set pin_rows {}
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "name\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 3]] || ![string is integer -strict [lindex $fields 6]]} {
        error "floorplan: a row of $pin_table does not parse: $line"
    }
    lappend pin_rows $fields
}
close $handle
proc in_stretches {low high stretches} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set center [expr {($low + $high) / 2.0}]
    foreach stretch $stretches {
        if {$center >= [lindex $stretch 0] * $dbu && $center <= [lindex $stretch 1] * $dbu} {
            return 1
        }
    }
    return 0
}
set table_names [dict create]
set placed_from_table 0
set equal_by_rule 0
foreach row $pin_rows {
    lassign $row name layer status x0 y0 x1 y1
    dict set table_names $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: $pin_table names $name, which is no port of the design"
    }
    set bpins [$bterm getBPins]
    if {[string match tower_* $name]} {
        set boxes [expr {[llength $bpins] == 1 ? [[lindex $bpins 0] getBoxes] : {}}]
        set box [lindex $boxes 0]
        if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer || [$box xMin] != $x0 || [$box yMin] != $y0 \
                || [$box xMax] != $x1 || [$box yMax] != $y1} {
            error "floorplan: tower pin $name does not stand where $pin_table has it"
        }
        incr equal_by_rule
        continue
    }
    if {[llength $bpins]} {
        error "floorplan: $name has a pin already"
    }
    set free [expr {$y1 == round($height * $dbu) ? [in_stretches $x0 $x1 $top_stretches] \
                        : ($x1 == round($width * $dbu) ? [in_stretches $y0 $y1 $right_stretches] : 0)}]
    if {!$free} {
        error "floorplan: $name of $pin_table is not in a free stretch of the top or right edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
    incr placed_from_table
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $table_names [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no row in $pin_table"
    }
}
puts "floorplan: $placed_from_table pins placed from $pin_table, $equal_by_rule tower pins equal to their rows"

# Insert well taps
# Every row piece begins and ends with a tap, so that the short rows in the macro channels are tapped too.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 -halo_width_x 1.08 -halo_width_y 0.54

# Collect the row pieces and what stands on them
# A piece is keyed by its bottom edge. Rows are cut around the macros, so one key can hold several pieces.
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Find the row piece that holds a span free of other cells
proc free_piece {y left right} {
    if {![dict exists $::row_pieces $y]} {
        return ""
    }
    foreach piece [dict get $::row_pieces $y] {
        lassign $piece piece_left piece_right orient
        if {$left < $piece_left || $right > $piece_right} {
            continue
        }
        if {[dict exists $::occupied $y]} {
            foreach span [dict get $::occupied $y] {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    return ""
                }
            }
        }
        return $piece
    }
    return ""
}

# Place one fixed decap cell
proc place_decap {name x y orient} {
    set inst [odb::dbInst_create $::block $::decap_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + $::decap_width}]]
}

# Place a decap cell beside every tap
# Decap placed before the router sees its M1 shapes, so no wire is routed within spacing of it.
# Together with the cells of the next step it puts decap in every 20 um tile before placement,
# because the finish stage's decap goes only into gaps of four sites or more.
set decap_master [$db findMaster DECAPx1_ASAP7_75t_R]
set decap_width [$decap_master getWidth]
set decap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    foreach x [list [$box xMax] [expr {[$box xMin] - $decap_width}]] {
        set piece [free_piece $y $x [expr {$x + $decap_width}]]
        if {$piece ne ""} {
            place_decap decap_tap_$decap_count $x $y [lindex $piece 2]
            incr decap_count
            break
        }
    }
}
puts "floorplan: $decap_count decap cells beside [dict size $occupied] rows of taps"

# Place a decap cell in each 20 um tile that has rows and no decap yet
# The tiles count from the core's lower-left corner. A cell belongs to the tile that holds its centre,
# and the cell nearest the tile's centre is taken.
set tile [expr {round(20.0 * $dbu)}]
set core_box [$block getCoreArea]
set core_left [$core_box xMin]
set core_bottom [$core_box yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set decap_in_tile [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $decap_master} {
        set box [$inst getBBox]
        dict set decap_in_tile [expr {(([$box xMin] + [$box xMax]) / 2 - $core_left) / $tile}],[expr {(([$box yMin] + [$box yMax]) / 2 - $core_bottom) / $tile}] 1
    }
}
set tile_decaps 0
set tiles_without_room {}
for {set tile_x 0} {$core_left + $tile_x * $tile < [$core_box xMax]} {incr tile_x} {
    for {set tile_y 0} {$core_bottom + $tile_y * $tile < [$core_box yMax]} {incr tile_y} {
        if {[dict exists $decap_in_tile $tile_x,$tile_y]} {
            continue
        }
        set left [expr {$core_left + $tile_x * $tile}]
        set bottom [expr {$core_bottom + $tile_y * $tile}]
        set centre_x [expr {$left + $tile / 2}]
        set centre_y [expr {$bottom + $tile / 2}]
        set best ""
        set best_distance ""
        dict for {y pieces} $row_pieces {
            if {$y + $row_height / 2 < $bottom || $y + $row_height / 2 >= $bottom + $tile} {
                continue
            }
            foreach piece $pieces {
                lassign $piece piece_left piece_right orient
                set first [expr {max($piece_left, $left - $decap_width / 2)}]
                set first [expr {$piece_left + (($first - $piece_left + $site_width - 1) / $site_width) * $site_width}]
                for {set x $first} {$x + $decap_width <= $piece_right && $x + $decap_width / 2 < $left + $tile} {incr x $site_width} {
                    if {$x + $decap_width / 2 < $left} {
                        continue
                    }
                    if {[free_piece $y $x [expr {$x + $decap_width}]] eq ""} {
                        continue
                    }
                    set distance [expr {abs($x + $decap_width / 2 - $centre_x) + abs($y + $row_height / 2 - $centre_y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [list $x $y $orient]
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne ""} {
            place_decap decap_tile_$tile_decaps {*}$best
            incr tile_decaps
        } else {
            set has_rows 0
            dict for {y pieces} $row_pieces {
                if {$y >= $bottom && $y + $row_height <= $bottom + $tile} {
                    foreach piece $pieces {
                        if {min([lindex $piece 1], $left + $tile) - max([lindex $piece 0], $left) >= $decap_width} {
                            set has_rows 1
                        }
                    }
                }
            }
            if {$has_rows} {
                lappend tiles_without_room "$tile_x,$tile_y"
            }
        }
    }
}
puts "floorplan: $tile_decaps decap cells in tiles without a tap, [llength $tiles_without_room] tiles with rows left without room: $tiles_without_room"

# Save the floorplan
file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/2_floorplan.odb
write_def $build_dir/floorplan/2_floorplan.def
