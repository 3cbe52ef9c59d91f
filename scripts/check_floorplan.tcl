# Floorplan check

source flow/settings.tcl

# Read the arguments
# The arguments arrive in PNR_ARGS, as the layout's DEF and, once the chains are stitched, -scan.
# After a metal-only change, -spares-used FILE names the spare cells that it took, whose pins then
# leave the tie check.
set words {}
if {[info exists ::env(PNR_ARGS)]} {
    set words $::env(PNR_ARGS)
}
set check_scan [expr {"-scan" in $words}]
set spares_used {}
set spares_used_at [lsearch -exact $words -spares-used]
if {$spares_used_at >= 0} {
    set listing [open [lindex $words [expr {$spares_used_at + 1}]]]
    set spares_used [split [string trim [read $listing]]]
    close $listing
    set words [lreplace $words $spares_used_at [expr {$spares_used_at + 1}]]
}
set layout [lsearch -all -inline -not -exact $words -scan]
if {[llength $layout] != 1 || ![file exists [lindex $layout 0]]} {
    puts "check_floorplan: FAIL no readable layout in '$words'"
    exit 1
}
set layout [lindex $layout 0]

# Set the targets
# Utilization may rise above the floorplan's 55% by the buffers that placement adds, up to 60%.
set die_width_target 244.080
set die_height_target 196.560
set notch_width_target 73.440
set notch_height_target 69.120
set utilization_low 0.52
set utilization_high 0.60
set channel_low 7.0
set channel_high 10.0
set chain_count 40
set chain_length_max 750
set macro_master fakeregfile_128x64
set allowed_top_layer M7

# Report a result
set failures 0
proc report {name pass detail} {
    if {$pass} {
        puts "check_floorplan: PASS $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr ::failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Read the layout
puts "check_floorplan: reading $layout"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Check the outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set inner {}
foreach point $points {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lappend inner $point
    }
}
set corner_missing 1
foreach point $points {
    if {$point eq [list [$die xMin] [$die yMin]]} {
        set corner_missing 0
    }
}
if {[llength $points] != 6 || [llength $inner] != 1 || !$corner_missing} {
    report outline 0 "die is not an L with its notch at the lower left: $points"
    puts "check_floorplan: FAIL, stopped because the outline is unusable"
    exit 1
}
lassign [lindex $inner 0] notch_x notch_y
set notch_width [microns [expr {$notch_x - [$die xMin]}]]
set notch_height [microns [expr {$notch_y - [$die yMin]}]]
set at_origin [expr {[$die xMin] == 0 && [$die yMin] == 0}]
set fixed 1
foreach {value target} [list $width $die_width_target $height $die_height_target $notch_width $notch_width_target $notch_height $notch_height_target] {
    if {round($value * $dbu) != round($target * $dbu)} {
        set fixed 0
    }
}
report outline [expr {$at_origin && $fixed}] \
    [format "box %.3f x %.3f um (W/H %.3f), notch %.3f x %.3f um (%.3f W, %.3f H), frozen outline %.3f x %.3f um with a %.3f x %.3f um notch" \
         $width $height [expr {$width / $height}] $notch_width $notch_height [expr {$notch_width / $width}] [expr {$notch_height / $height}] \
         $die_width_target $die_height_target $notch_width_target $notch_height_target]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Check the utilization of the L
# The core is taken as the span of the rows, inset at the notch by the same margin as at the die's outer edges.
set rows [$block getRows]
if {[llength $rows] == 0} {
    report utilization 0 "the layout has no rows"
} else {
    set row_box [[lindex $rows 0] getBBox]
    set core_x0 [$row_box xMin]
    set core_y0 [$row_box yMin]
    set core_x1 [$row_box xMax]
    set core_y1 [$row_box yMax]
    foreach row $rows {
        set box [$row getBBox]
        set core_x0 [expr {min($core_x0, [$box xMin])}]
        set core_y0 [expr {min($core_y0, [$box yMin])}]
        set core_x1 [expr {max($core_x1, [$box xMax])}]
        set core_y1 [expr {max($core_y1, [$box yMax])}]
    }
    set l_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]] - $notch_width * $notch_height}]
    set utilization [expr {($cell_area + $macro_area) / $l_area}]
    report utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
        [format "%.1f%% (%.1f um2 of %d cells and %.1f um2 of %d macros over a core L of %.1f um2; allowed %.0f%% to %.0f%%)" \
             [expr {100 * $utilization}] $cell_area [llength $cells] $macro_area [llength $macros] $l_area \
             [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

# Check that the notch is free
# Anything whose box reaches into the notch's interior counts, while pins on its two inner edges only touch it.
proc in_notch {x0 y0 x1 y1} {
    expr {$x0 < $::notch_x && $y0 < $::notch_y && $x1 > [$::die xMin] && $y1 > [$::die yMin]}
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [$inst getName]
    }
}
report "notch instances" [expr {[llength $intruders] == 0}] "[llength $intruders] in the notch [lrange $intruders 0 4]"

set intruders {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend intruders [$net getName]
                break
            }
        }
    }
}
report "notch supply wires" [expr {[llength $intruders] == 0}] "[llength [lsort -unique $intruders]] supply nets in the notch $intruders"

# Walk the signal wires
# Each routed shape is held to the notch and to the top signal layer in one pass.
set top_routing_level [[$tech findLayer $allowed_top_layer] getRoutingLevel]
set notch_nets {}
set high_nets {}
set routed_nets 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        continue
    }
    incr routed_nets
    set high 0
    set notch 0
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [[$via getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_routing_level} {
            set high 1
        }
        if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set notch 1
        }
    }
    if {$high} {
        lappend high_nets [$net getName]
    }
    if {$notch} {
        lappend notch_nets [$net getName]
    }
}
report "notch signal wires" [expr {[llength $notch_nets] == 0}] "[llength $notch_nets] of $routed_nets routed nets in the notch [lrange $notch_nets 0 4]"
report "signal layers" [expr {[llength $high_nets] == 0}] "[llength $high_nets] of $routed_nets routed nets above $allowed_top_layer [lrange $high_nets 0 4]"

set level_setting [[$tech findLayer $max_signal_layer] getRoutingLevel]
report "flow signal layer" [expr {$level_setting <= $top_routing_level}] "the flow routes signals up to $max_signal_layer"

# Check the pins
# Each pin's side comes from where its box meets the die, and its layer must run across that side.
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return ""
}
set bad_pins {}
set unplaced {}
set pin_side [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend unplaced $name
        continue
    }
    set layer [$box getTechLayer]
    set direction [$layer getDirection]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$y1 == [$die yMax]} {
        set side top
    } elseif {$x1 == [$die xMax]} {
        set side right
    } elseif {$x0 == [$die xMin]} {
        set side left
    } elseif {$y0 == [$die yMin]} {
        set side bottom
    } elseif {$y0 == $notch_y && $x1 <= $notch_x} {
        set side notch_top
    } elseif {$x0 == $notch_x && $y1 <= $notch_y} {
        set side notch_right
    } else {
        set side inside
    }
    dict set pin_side $name [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set wanted_direction [expr {$side in {top bottom notch_top} ? "VERTICAL" : "HORIZONTAL"}]
    if {$side eq "inside" || $direction ne $wanted_direction || [$layer getRoutingLevel] > $top_routing_level} {
        lappend bad_pins "$name ($side, [$layer getName])"
    }
}
report "pin placement" [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
report "pin layers" [expr {[llength $bad_pins] == 0}] "[llength $bad_pins] pins off an edge or on a layer along it [lrange $bad_pins 0 4]"

set misplaced {}
dict for {name place} $pin_side {
    set side [lindex $place 0]
    switch -glob $name {
        tower_* {set wanted {notch_top notch_right}}
        jet_* {set wanted {right}}
        default {set wanted {top}}
    }
    if {$side ni $wanted} {
        lappend misplaced "$name ($side)"
    }
}
report "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins on the wrong side [lrange $misplaced 0 4]"

# Check the pin positions against the released ones
# flow/pins.tsv holds every signal pin of release 1.0, layer and box; each pin must equal its row, and
# the table and the design must name the same ports. PIN_TABLE in the environment names another table.
set pin_table flow/pins.tsv
if {[info exists ::env(PIN_TABLE)]} {
    set pin_table $::env(PIN_TABLE)
}
set moved {}
set table_count 0
if {[catch {open $pin_table} handle]} {
    report "pin positions" 0 "no readable pin table $pin_table"
} else {
    set table_names [dict create]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string match "name\t*" $line]} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            lappend moved "unparsed row '$line'"
            continue
        }
        lassign $fields name layer status x0 y0 x1 y1
        incr table_count
        dict set table_names $name 1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend moved "$name (no such port)"
            continue
        }
        set box [pin_box $bterm]
        if {$box eq "" || [[$box getTechLayer] getName] ne $layer || [$box xMin] != $x0 || [$box yMin] != $y0 \
                || [$box xMax] != $x1 || [$box yMax] != $y1} {
            lappend moved $name
        }
    }
    close $handle
    foreach name [dict keys $pin_side] {
        if {![dict exists $table_names $name]} {
            lappend moved "$name (no row)"
        }
    }
    report "pin positions" [expr {$table_count > 0 && [llength $moved] == 0}] \
        "[llength $moved] of $table_count pins differ from $pin_table [lrange $moved 0 4]"
}

# Check the tower bus order
# Bit 10l+b of lane l comes before bit 10l+b+1, left to right on the notch's top edge for lanes 0 to 17 and then top to bottom on its right edge.
set order_faults {}
set previous {}
for {set bit 0} {$bit < 360} {incr bit} {
    set name "tower_et\[$bit\]"
    if {![dict exists $pin_side $name]} {
        lappend order_faults "$name missing"
        continue
    }
    lassign [dict get $pin_side $name] side x y
    set lane [expr {$bit / 10}]
    set wanted [expr {$lane < 18 ? "notch_top" : "notch_right"}]
    if {$side ne $wanted} {
        lappend order_faults "$name on $side"
    } elseif {$previous ne "" && [lindex $previous 0] eq $side} {
        if {($side eq "notch_top" && $x <= [lindex $previous 1]) || ($side eq "notch_right" && $y >= [lindex $previous 2])} {
            lappend order_faults "$name out of order"
        }
    }
    set previous [list $side $x $y]
}
foreach name {tower_start tower_valid} {
    if {![dict exists $pin_side $name]} {
        lappend order_faults "$name missing"
        continue
    }
    lassign [dict get $pin_side $name] side x y
    set distance [microns [expr {abs($x - $notch_x) + abs($y - $notch_y)}]]
    if {$distance > 2.0} {
        lappend order_faults [format "%s %.1f um from the inner corner" $name $distance]
    }
}
report "tower bus order" [expr {[llength $order_faults] == 0}] "[llength $order_faults] faults [lrange $order_faults 0 4]"

# Check the macros
# Every register file stands upright, its pin edge along the 33.6 um side.
set tilted {}
set memory_count 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    incr memory_count
    if {[$inst getOrient] ni {R0 MY}} {
        lappend tilted "[$inst getName] [$inst getOrient]"
    }
}
report "macro count" [expr {$memory_count == 18}] "$memory_count $macro_master instances"
report "macro orientation" [expr {[llength $tilted] == 0}] "[llength $tilted] not R0 or MY [lrange $tilted 0 2]"

# Check the channels and triplets
# Raw A and raw B of each lane group stand side by side with their pin edges facing one channel of about 8 um.
# The line buffer stands beside them, with at least a channel's width free of macros in front of its pins.
# The g0 to g2 triplets stand on the core's top edge, g3 and g4 on its bottom edge, and g5 on its left edge above the notch.
set channel_faults {}
foreach inst $macros {
    if {[regexp {lane_group\W+(\d+)\W+(even_rows|odd_rows|delayed_rows)\W} [$inst getName] -> group wrapper]} {
        set member($group,$wrapper) $inst
    }
}
set triplet_edge {0 top 1 top 2 top 3 bottom 4 bottom 5 left}
for {set group 0} {$group < 6} {incr group} {
    if {![info exists member($group,even_rows)] || ![info exists member($group,odd_rows)] || ![info exists member($group,delayed_rows)]} {
        lappend channel_faults "g$group incomplete"
        continue
    }
    set boxes {}
    foreach wrapper {even_rows odd_rows delayed_rows} {
        lappend boxes [$member($group,$wrapper) getBBox]
    }
    lassign $boxes box_a box_b box_buffer
    set a $member($group,even_rows)
    set b $member($group,odd_rows)
    if {[$box_a xMin] < [$box_b xMin]} {
        set gap [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
        set facing [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"}]
        set channel_x0 [$box_a xMax]
        set channel_x1 [$box_b xMin]
    } else {
        set gap [microns [expr {[$box_a xMin] - [$box_b xMax]}]]
        set facing [expr {[$b getOrient] eq "MY" && [$a getOrient] eq "R0"}]
        set channel_x0 [$box_b xMax]
        set channel_x1 [$box_a xMin]
    }
    if {[$box_a yMin] != [$box_b yMin] || !$facing || $gap < $channel_low || $gap > $channel_high} {
        lappend channel_faults [format "g%d raw store pair: gap %.2f um, facing %d" $group $gap $facing]
    }
    if {[$box_buffer yMin] != [$box_a yMin]} {
        lappend channel_faults "g$group line buffer not beside the pair"
    }
    if {[$member($group,delayed_rows) getOrient] eq "R0"} {
        set front_x0 [expr {[$box_buffer xMin] - round($channel_low * $dbu)}]
        set front_x1 [$box_buffer xMin]
    } else {
        set front_x0 [$box_buffer xMax]
        set front_x1 [expr {[$box_buffer xMax] + round($channel_low * $dbu)}]
    }
    if {$front_x0 < [$die xMin] || $front_x1 > [$die xMax]} {
        lappend channel_faults "g$group line buffer pins face the die edge"
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < $front_x1 && [$box xMax] > $front_x0 && [$box yMin] < [$box_buffer yMax] && [$box yMax] > [$box_buffer yMin]} {
            lappend channel_faults "g$group line buffer pins face [$inst getName]"
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < $channel_x1 && [$box xMax] > $channel_x0 && [$box yMin] < [$box_a yMax] && [$box yMax] > [$box_a yMin]} {
            lappend channel_faults "g$group channel holds [$inst getName]"
        }
    }
    foreach row $rows {
        set box [$row getBBox]
        foreach macro_box $boxes {
            if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin] && [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
                lappend channel_faults "g$group macro lies over row [$row getName]"
            }
        }
    }
    set edge [dict get $triplet_edge $group]
    set reach [expr {0.3 * $dbu}]
    switch $edge {
        top {set on_edge [expr {$core_y1 - [$box_a yMax] <= $reach}]}
        bottom {set on_edge [expr {[$box_a yMin] - $core_y0 <= $reach}]}
        left {set on_edge [expr {min([$box_a xMin], [$box_b xMin], [$box_buffer xMin]) - $core_x0 <= $reach && [$box_a yMin] >= $notch_y}]}
    }
    if {!$on_edge} {
        lappend channel_faults "g$group triplet not on the $edge edge"
    }
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft_blockages
    }
}
if {$soft_blockages < 6} {
    lappend channel_faults "$soft_blockages soft blockages over the channels"
}
report "macro channels" [expr {[llength $channel_faults] == 0}] "[llength $channel_faults] faults [lrange $channel_faults 0 4]"

# Check the scan chains
# A chain runs from scan_in[i] through the scan input of each flop to scan_out[i], through buffers, inverters and lockup latches.
# Chains 0 to 38 run on core_clk and chain 39 on cfg_clk, each of at most 750 flops, and every flop sits on a chain.
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    for {set step 0} {$step < 64} {incr step} {
        if {$pin eq "NULL"} {
            return ""
        }
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set pin $iterm
            }
        }
    }
    return ""
}

# Search breadth first through single-input cells for the next scan input or scan output.
# A flop's output can fan out through many buffers and inverters of the function before the
# one that leads on along the chain, so the search visits up to 1024 nets.
proc next_in_chain {net} {
    set queue [list $net]
    for {set step 0} {$step < 1024 && [llength $queue] > 0} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs 0
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [[$other getMTerm] getName] ne "CLK"} {
                    incr inputs
                }
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return {}
}

if {!$check_scan} {
    puts "check_floorplan: scan chains not checked, because -scan was not given"
} else {
    set chain_faults {}
    set on_chain [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend chain_faults "chain $chain has no scan_in"
            continue
        }
        set wanted_clock [expr {$chain < $chain_count - 1 ? "core_clk" : "cfg_clk"}]
        set net [$port getNet]
        set length 0
        set end ""
        while {1} {
            set next [next_in_chain $net]
            if {[llength $next] == 0} {
                set end "a dead end after $length flops"
                break
            }
            lassign $next kind item
            if {$kind eq "port"} {
                set end $item
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                set end "a loop at [$item getName]"
                break
            }
            dict set on_chain [$item getName] $chain
            incr length
            set clock [clock_root $item]
            if {$clock ne $wanted_clock} {
                lappend chain_faults "chain $chain flop [$item getName] clocked by '$clock'"
            }
            set net ""
            foreach iterm [$item getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq ""} {
                set end "an unconnected flop after $length flops"
                break
            }
        }
        if {$end ne "scan_out\[$chain\]" || $length == 0 || $length > $chain_length_max} {
            lappend chain_faults "chain $chain: $length flops ending at $end"
        }
        puts "check_floorplan: chain $chain has $length flops on $wanted_clock, ending at $end"
    }
    set off_chain 0
    foreach inst $cells {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
            incr off_chain
        }
    }
    if {$off_chain > 0} {
        lappend chain_faults "$off_chain flops on no chain"
    }
    report "scan chains" [expr {[llength $chain_faults] == 0}] \
        "[dict size $on_chain] flops on $chain_count chains, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
}

# Check the spare cells
# Every group holds at least the kinds below in RVT or LVT, its gate inputs and flop data on its own tie
# cell and its gate outputs open. Each group's nearest neighbour stands at most 35 um away along x and y,
# and the groups hold 0.4% to 0.6% of the placed cells. The DEF carries no dont_touch, so the cells
# are held to these masters and wires instead.
set spare_minimum {NAND2 2 NOR2 2 INV 2 BUF 1 AOI22 1 OAI22 1 XOR2 1 SDFH 1}
set spare_pitch_max 35.0
set spare_groups [dict create]
foreach inst $cells {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
set spare_faults {}
set spare_count 0
set group_centres {}
dict for {group members} $spare_groups {
    set kinds [dict create]
    set tie_net ""
    set x0 ""
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z]+[0-9]*)[a-z0-9]*_ASAP7_75t_([A-Z]+)$} $master -> kind flavor] || $flavor ni {R L}} {
            lappend spare_faults "$master in group $group"
            continue
        }
        if {$kind eq "TIELO"} {
            set tie_net [[$inst findITerm L] getNet]
        } else {
            dict incr kinds $kind
            incr spare_count
        }
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach {kind count} $spare_minimum {
        if {![dict exists $kinds $kind] || [dict get $kinds $kind] < $count} {
            lappend spare_faults "group $group has fewer than $count $kind"
        }
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} {
        lappend spare_faults "group $group has no tie cell"
        continue
    }
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $spares_used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[string match SDFH* $master]} {
                if {$pin eq "D" && $net ne $tie_net} {
                    lappend spare_faults "[$inst getName] D is not on its group's tie"
                }
            } elseif {![string match TIELO* $master]} {
                if {[$iterm isInputSignal] && $net ne $tie_net} {
                    lappend spare_faults "[$inst getName] $pin is not on its group's tie"
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    lappend spare_faults "[$inst getName] $pin drives a net"
                }
            }
        }
    }
    lappend group_centres [list $group [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
}
set pitch_worst 0.0
foreach first $group_centres {
    set nearest ""
    foreach second $group_centres {
        if {[lindex $first 0] ne [lindex $second 0]} {
            set distance [expr {max(abs([lindex $first 1] - [lindex $second 1]), abs([lindex $first 2] - [lindex $second 2]))}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
    }
    if {$nearest eq "" || $nearest > $spare_pitch_max} {
        lappend spare_faults "group [lindex $first 0] has no group within $spare_pitch_max um"
    }
    if {$nearest ne ""} {
        set pitch_worst [expr {max($pitch_worst, $nearest)}]
    }
}
set spare_share [expr {[llength $cells] > 0 ? 100.0 * $spare_count / [llength $cells] : 0.0}]
if {$spare_share < 0.4 || $spare_share > 0.6} {
    lappend spare_faults [format "%d spare cells are %.2f%% of the placed cells" $spare_count $spare_share]
}
foreach name $spares_used {
    if {[$block findInst $name] eq "NULL" || ![regexp {^spare_g\d+_} $name]} {
        lappend spare_faults "$name is listed as used but is no spare cell of the layout"
    }
}
report "spare cells" [expr {[dict size $spare_groups] > 0 && [llength $spare_faults] == 0}] \
    [format "%d groups, %d spare cells (%.2f%% of %d placed, %d used), nearest group at most %.1f um away, %d faults %s" \
         [dict size $spare_groups] $spare_count $spare_share [llength $cells] [llength $spares_used] $pitch_worst [llength $spare_faults] [lrange $spare_faults 0 4]]

# Give the verdict
if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
