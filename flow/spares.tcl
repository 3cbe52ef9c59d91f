# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
set spare_pitch 30.0
set spare_reach 15.0

# Name the cells of a group
# The gates are left in this order along one row, with the tie cell among them, and the scan
# flop at the end. The flop joins a chain when the chains are stitched.
set spare_kinds {
    nand2_0 NAND2xp5_ASAP7_75t_R
    nand2_1 NAND2xp5_ASAP7_75t_R
    nor2_0  NOR2xp33_ASAP7_75t_R
    nor2_1  NOR2xp33_ASAP7_75t_R
    tie     TIELOx1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx1_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R
    buf_1   BUFx4_ASAP7_75t_R
    aoi22   AOI22xp5_ASAP7_75t_R
    oai22   OAI22xp5_ASAP7_75t_R
    xor2    XOR2xp5_ASAP7_75t_R
    flop    SDFHx1_ASAP7_75t_R
}
set group_width 0
foreach {kind master_name} $spare_kinds {
    set spare_master($kind) [$db findMaster $master_name]
    if {$spare_master($kind) eq "NULL"} {
        error "spares: no master $master_name"
    }
    incr group_width [$spare_master($kind) getWidth]
}

# Find the nets a spare flop needs
set core_clock_net [[$block findBTerm core_clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$core_clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
    error "spares: core_clk or scan_en has no net"
}

# Collect the rows and what stands on them
# Taps, the floorplan's decap and the macros' soft channel blockages are kept clear.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set channel_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether a span of a row is free
proc spare_span_free {y left right} {
    foreach piece [dict get $::spare_rows $y] {
        lassign $piece piece_left piece_right
        if {$left >= $piece_left && $right <= $piece_right} {
            if {[dict exists $::taken $y]} {
                foreach span [dict get $::taken $y] {
                    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                        return 0
                    }
                }
            }
            foreach box $::channel_boxes {
                if {$left < [lindex $box 2] && $right > [lindex $box 0] && $y < [lindex $box 3] && $y + $::row_height > [lindex $box 1]} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

# Find the free span nearest a grid point
# Rows are tried outward from the point, and in each row the sites outward from it, until no
# nearer place can be left.
proc spare_place {centre_x centre_y} {
    set reach [expr {round($::spare_reach * $::dbu)}]
    set best ""
    set best_distance 0
    foreach y [lsort -integer [dict keys $::spare_rows]] {
        set dy [expr {abs($y + $::row_height / 2 - $centre_y)}]
        if {$dy > $reach || ($best ne "" && $dy >= $best_distance)} {
            continue
        }
        foreach piece [dict get $::spare_rows $y] {
            lassign $piece piece_left piece_right orient
            set start [expr {$centre_x - $::group_width / 2}]
            set start [expr {$piece_left + round(double($start - $piece_left) / $::site_width) * $::site_width}]
            for {set step 0} {$step * $::site_width <= $reach} {incr step} {
                foreach left [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
                    set distance [expr {$dy + abs($left + $::group_width / 2 - $centre_x)}]
                    if {$best ne "" && $distance >= $best_distance} {
                        continue
                    }
                    if {$left < $piece_left || $left + $::group_width > $piece_right} {
                        continue
                    }
                    if {[spare_span_free $y $left [expr {$left + $::group_width}]]} {
                        set best [list $left $y $orient]
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return $best
}

# Lay out the grid over the core
# The notch is where the bottom row does not reach, and its points are dropped. A point over a macro or a channel takes the nearest free span
# within 15 um, and a point with none is reported and dropped.
set core_box [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set notch_right [$core_box xMax]
set notch_top [$core_box yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$core_box yMin]} {
        set notch_right [expr {min($notch_right, [$box xMin])}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $notch_right} {
        set notch_top [expr {min($notch_top, [$box yMin])}]
    }
}
set group 0
set dropped {}
for {set grid_y [expr {[$core_box yMin] + $pitch / 2}]} {$grid_y < [$core_box yMax]} {incr grid_y $pitch} {
    for {set grid_x [expr {[$core_box xMin] + $pitch / 2}]} {$grid_x < [$core_box xMax]} {incr grid_x $pitch} {
        if {$grid_x < $notch_right && $grid_y < $notch_top} {
            continue
        }
        set place [spare_place $grid_x $grid_y]
        if {$place eq ""} {
            lappend dropped [format "%.1f,%.1f" [expr {double($grid_x) / $dbu}] [expr {double($grid_y) / $dbu}]]
            continue
        }
        lassign $place left y orient
        set prefix [format "spare_g%02d" $group]

        # Create the group's cells side by side
        set x $left
        foreach {kind master_name} $spare_kinds {
            set inst [odb::dbInst_create $block $spare_master($kind) ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set spare_cell($kind) $inst
            incr x [$spare_master($kind) getWidth]
        }
        dict lappend taken $y [list $left $x]

        # Tie the gate inputs and the flop's data low
        # The gates are dont_touch, so no repair resizes, buffers or removes them. The flop is
        # left free, because the clock tree must drive it and the chains stitch through it.
        set low_net [odb::dbNet_create $block ${prefix}_low]
        [$spare_cell(tie) findITerm L] connect $low_net
        foreach {kind master_name} $spare_kinds {
            if {$kind in {tie flop}} {
                continue
            }
            foreach iterm [$spare_cell($kind) getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            $spare_cell($kind) setDoNotTouch 1
        }
        $spare_cell(tie) setDoNotTouch 1
        [$spare_cell(flop) findITerm D] connect $low_net
        [$spare_cell(flop) findITerm CLK] connect $core_clock_net
        [$spare_cell(flop) findITerm SE] connect $scan_enable_net
        $low_net setDoNotTouch 1
        incr group
    }
}
global_connect
set spare_cells [expr {$group * ([llength $spare_kinds] / 2 - 1)}]
puts "spares: $group groups on a $spare_pitch um grid, $spare_cells spare cells and $group tie cells, [llength $dropped] grid points without room: $dropped"
