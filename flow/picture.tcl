# Layout picture, first part
# This part reads the layout, gives each standard cell the design unit that it belongs to, and
# writes a drawing list of outline, rows, cells, SRAMs and ports. flow/picture.py draws that list.

source flow/settings.tcl

# Choose the layout and the drawing list
set layout $build_dir/finish/$top.def
if {[info exists ::env(PICTURE_DEF)]} {
    set layout $::env(PICTURE_DEF)
}
set drawing $build_dir/picture/drawing.txt
if {[info exists ::env(PICTURE_DRAWING)]} {
    set drawing $::env(PICTURE_DRAWING)
}
if {![file exists $layout]} {
    puts "picture: FAIL no layout at $layout"
    exit 1
}

# Set the limits
# A cell whose name carries no unit takes one from the cells that it drives, or failing that from
# any cell it is wired to. Nets of more pins than this are left out of that search, since a select
# or enable line would carry one unit across the block. At most this share of the logic cells may
# end with no unit, or the picture would mislead.
set net_pins_max 24
set unassigned_share_max 0.01

# Units
# Each unit has a key, a colour and a legend line. The lane groups come first, then the other
# units in the order of the data flow, then the neutral classes, which have no unit.
set units {
    g0       #4363d8 {lane group 0}
    g1       #f58231 {lane group 1}
    g2       #3cb44b {lane group 2}
    g3       #e6194b {lane group 3}
    g4       #911eb4 {lane group 4}
    g5       #9a6324 {lane group 5}
    input    #808000 {input stage and sequencer}
    fit      #42d4f4 {fit accumulators}
    solver   #f032e6 {flow solver and background}
    seed     #ffe119 {seed finder and exclusion mask}
    refit    #469990 {refit accumulators}
    window   #000075 {jet window}
    sorter   #800000 {sorter and jet output}
    port     #bfef45 {register port}
}
set neutral {
    clock    #505050 {clock tree buffers}
    repair   #9a9a9a {repair and port buffers}
    spare    #000000 {spare cells and their ties}
    decap    #aaffc3 {decap cells}
    fill     #e4e4e4 {fill, tap and end cells}
}
set unit_keys {}
foreach {key colour label} $units {
    lappend unit_keys $key
}
set neutral_keys {}
foreach {key colour label} $neutral {
    lappend neutral_keys $key
}

# Top-level names
# Hierarchical names start with the instance of a module. The lane network, the raw store, the line
# buffer and the background's copies are split by lane group: lane l belongs to group l / 6.
set prefix_units {
    u_input_stage       input
    u_sequencer         input
    u_core_reset_sync   input
    u_fit_accumulator   fit
    u_flow_solver       solver
    u_background_regs   solver
    u_seed_finder       seed
    u_exclusion_mask    seed
    u_refit_accumulator refit
    u_jet_window        window
    u_jet_sorter        sorter
    u_jet_output        sorter
    u_cfg_bridge        port
    u_cfg_regs          port
    u_cfg_reset_sync    port
}

# Give a cell's name its unit
# Returns a unit key, a neutral key, "wired" for a cell that synthesis or layout left without a
# hierarchical name, or "none".
proc name_unit {name} {
    if {[regexp {^lane\[(\d+)\]\.} $name -> lane]} {
        return g[expr {$lane / 6}]
    }
    if {[regexp {^u_(?:raw_store|line_buffer)\.lane_group\[(\d+)\]\.} $name -> group]} {
        return g$group
    }
    if {[regexp {^u_background_regs\.modulation_copy\[(\d+)\]} $name -> lane]} {
        return g[expr {$lane / 6}]
    }
    if {[regexp {^u_background_regs\.(?:density|triple)_copy\[(\d+)\]} $name -> group]} {
        return g$group
    }
    if {[regexp {^(?:clkbuf_|clkload)} $name] || [regexp {_macro_clock_buffer$} $name]} {
        return clock
    }
    if {[regexp {^(?:rebuffer|hold|load_slew|input|output|split|wire|max_length)\d+$} $name]} {
        return repair
    }
    if {[regexp {^(?:_\d+_|remap\d+)$} $name]} {
        return wired
    }
    if {[regexp {^([A-Za-z0-9_]+)[.\[]} $name -> prefix] && [dict exists $::prefix_units $prefix]} {
        return [dict get $::prefix_units $prefix]
    }
    return none
}

# The top-level prefix of a name, for the report
# A name without hierarchy reports with its numbers as N.
proc name_prefix {name} {
    if {[regexp {^([A-Za-z0-9_]+)[.\[]} $name -> prefix]} {
        return $prefix
    }
    return [regsub -all {\d+} $name N]
}

# Read the layout
puts "picture: reading $layout"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances
# Decap is told by its master's name, fill, tap and end cells by their class, SRAMs by being blocks, the rest by name.
# Antenna diodes, which the router may add, count with the repair buffers.
set macros {}
set cell_ids {}
set fill_count 0
set decap_boxes {}
array set prefix_count {}
array set prefix_unit {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match DECAP* [$master getName]]} {
        lappend decap_boxes [$inst getBBox]
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_TIEHIGH_FILL} || [$master isFiller]} {
        incr fill_count
        continue
    }
    set id [$inst getId]
    set name [string map {\\ {}} [$inst getName]]
    set key [name_unit $name]
    if {$type eq "CORE_ANTENNACELL"} {
        set key repair
    }
    if {[string match spare_* $name]} {
        set key spare
    }
    set class($id) $key
    set inst_of($id) $inst
    lappend cell_ids $id
    set prefix [name_prefix $name]
    incr prefix_count($prefix)
    lappend prefix_unit($prefix) [regsub {^g\d$} $key g0-g5]
    if {$key in $unit_keys} {
        set unit($id) $key
        set source($id) name
    }
}

# List the top-level prefixes
# "wired" marks the cells without a hierarchical name, which take a unit from their wiring below.
puts "picture: top-level prefixes of the [llength $cell_ids] logic and buffer cells, $fill_count fill, tap and end cells aside"
foreach prefix [lsort [array names prefix_count]] {
    set keys [join [lsort -unique $prefix_unit($prefix)] ", "]
    puts [format "picture:   %7d  %-14s %s" $prefix_count($prefix) $keys $prefix]
}

# Collect the wiring
# Scan, scan enable and clock pins are left out, so that a chain or a clock joins no units.
array set fanin {}
array set fanout {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $net_pins_max} {
        continue
    }
    set drivers {}
    set sinks {}
    foreach iterm $iterms {
        if {[[$iterm getMTerm] getName] in {SI SE CLK}} {
            continue
        }
        set id [[$iterm getInst] getId]
        if {![info exists class($id)]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend drivers $id
        } else {
            lappend sinks $id
        }
    }
    foreach driver $drivers {
        foreach sink $sinks {
            lappend fanout($driver) $sink
            lappend fanin($sink) $driver
        }
    }
}

# Spread the units
# A cell without a unit from its name takes the one that most of its neighbours with a unit have,
# ties going to the unit listed first. Each round gives a unit to every cell next to one found in
# the round before, and only then makes them known, so that the result does not hang on the order
# of the cells. The first pass looks only at the cells that a cell drives, since the logic in front
# of a register is mostly written beside it; the second looks both ways, for what the first left.
proc spread {look} {
    set frontier [array names ::unit]
    set total 0
    while {[llength $frontier] > 0} {
        set candidates {}
        foreach id $frontier {
            foreach side $look {
                upvar #0 [expr {$side eq "fanout" ? "::fanin" : "::fanout"}] back
                if {[info exists back($id)]} {
                    foreach other $back($id) {
                        if {![info exists ::unit($other)] && $::class($other) in {wired repair}} {
                            lappend candidates $other
                        }
                    }
                }
            }
        }
        set found {}
        foreach id [lsort -integer -unique $candidates] {
            set votes [dict create]
            foreach side $look {
                upvar #0 ::$side near
                if {[info exists near($id)]} {
                    foreach other $near($id) {
                        if {[info exists ::unit($other)]} {
                            dict incr votes $::unit($other)
                        }
                    }
                }
            }
            set best {}
            set best_votes 0
            foreach key $::unit_keys {
                if {[dict exists $votes $key] && [dict get $votes $key] > $best_votes} {
                    set best $key
                    set best_votes [dict get $votes $key]
                }
            }
            lappend found $id $best
        }
        set frontier {}
        foreach {id key} $found {
            set ::unit($id) $key
            set ::source($id) wiring
            lappend frontier $id
        }
        incr total [llength $frontier]
    }
    return $total
}
set driven_count [spread fanout]
set wired_count [spread {fanout fanin}]
puts "picture: $driven_count cells took a unit from the cells they drive, $wired_count more from any neighbour"

# Count the cells of each unit
# The buffers of the clock tree and of repair are drawn in neutral greys whatever unit they serve.
set logic_count 0
set unassigned {}
foreach key [concat $unit_keys $neutral_keys] {
    set count($key,name) 0
    set count($key,wiring) 0
}
set count(fill,name) $fill_count
set count(decap,name) [llength $decap_boxes]
foreach id $cell_ids {
    set key $class($id)
    if {$key in $neutral_keys} {
        incr count($key,name)
        set draw($id) $key
        continue
    }
    incr logic_count
    if {[info exists unit($id)]} {
        incr count($unit($id),$source($id))
        set draw($id) $unit($id)
    } else {
        lappend unassigned $id
    }
}
puts [format "picture: %-32s %8s %8s %8s" unit "by name" "by wire" cells]
foreach {key colour label} [concat $units $neutral] {
    set sum [expr {$count($key,name) + $count($key,wiring)}]
    puts [format "picture: %-32s %8d %8d %8d" $label $count($key,name) $count($key,wiring) $sum]
}
puts [format "picture: %-32s %8s %8s %8d" "no unit" "" "" [llength $unassigned]]
foreach id [lrange $unassigned 0 9] {
    puts "picture:   no unit: [$inst_of($id) getName]"
}
set share [expr {double([llength $unassigned]) / max($logic_count, 1)}]
if {$share > $unassigned_share_max} {
    puts [format "picture: FAIL %.2f%% of the %d logic cells have no unit, over the limit of %.2f%%" \
              [expr {100 * $share}] $logic_count [expr {100 * $unassigned_share_max}]]
    exit 1
}
puts [format "picture: %.2f%% of the %d logic cells have no unit, within the limit of %.2f%%" \
          [expr {100 * $share}] $logic_count [expr {100 * $unassigned_share_max}]]

# Give each SRAM its role
# The names say which store a macro belongs to: even rows are raw store A, odd rows raw store B,
# delayed rows the line buffer. Each SRAM is labelled with its role's letter and its lane group.
set roles {
    even_rows    sram_a A #2c3e66 {raw store A, even rows (A0-A5)}
    odd_rows     sram_b B #2f5d50 {raw store B, odd rows (B0-B5)}
    delayed_rows sram_l L #6b3d5a {line buffer (L0-L5)}
}

# Give each port its group
# Ports are matched by name. Supply ports have no group and are not drawn.
set port_groups {
    tower  #0b5394 {tower bus}        {^tower_}
    jets   #cc0000 {jets}             {^jet_}
    regs   #38761d {register port}    {^cfg_(?!clk|rst_n)}
    clocks #000000 {clocks and resets} {^(?:core|cfg)_(?:clk|rst_n)$}
    scan   #e69138 {scan}             {^scan_}
}

# Write the drawing list
# Lengths are in microns. "style" lines set a key's colour and legend line in legend order; the
# drawer puts each port's mark outside the edge that the port sits on.
proc um {value} {
    return [format %.3f [expr {$value / $::dbu}]]
}
proc box_text {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
file mkdir [file dirname $drawing]
set out [open $drawing w]
set die [$block getDieArea]
set stamp [clock format [file mtime $layout] -format {%d %b %Y %H:%M}]
puts $out "title Gambrel-JF, [file tail $layout] of $stamp, [um [$die dx]] x [um [$die dy]] um"
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [um [$point getX]] [um [$point getY]]
}
puts $out "outline $outline"
puts $out "section cells Standard cells"
foreach {key colour label} [concat $units $neutral] {
    puts $out "style $key $colour $label"
}
puts $out "section sram SRAMs"
foreach {pattern key letter colour label} $roles {
    puts $out "style $key $colour $label"
}
puts $out "section pins Ports"
foreach {key colour label pattern} $port_groups {
    puts $out "style $key $colour $label"
}
foreach row [$block getRows] {
    puts $out "box fill [box_text [$row getBBox]]"
}
foreach box $decap_boxes {
    puts $out "box decap [box_text $box]"
}
set spare_groups [dict create]
foreach id $cell_ids {
    set box [$inst_of($id) getBBox]
    if {[regexp {^(spare_g\d+)_} [$inst_of($id) getName] -> group]} {
        if {[dict exists $spare_groups $group]} {
            lassign [dict get $spare_groups $group] x0 y0 x1 y1
            dict set spare_groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                              [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {group corners} $spare_groups {
    lassign $corners x0 y0 x1 y1
    puts $out [format "mark spare %.3f %.3f %.3f %.3f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}
foreach id $cell_ids {
    if {[info exists draw($id)]} {
        puts $out "box $draw($id) [box_text [$inst_of($id) getBBox]]"
    }
}
set macro_count 0
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set role {}
    foreach {pattern key letter colour label} $roles {
        if {[string match *$pattern* $name]} {
            set role $key
            set role_letter $letter
        }
    }
    if {$role eq ""} {
        puts "picture: FAIL macro $name has no role"
        exit 1
    }
    set group {}
    regexp {lane_group\[(\d+)\]} $name -> group
    puts $out "macro $role $role_letter$group [box_text [$inst getBBox]]"
    incr macro_count
}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {key colour label pattern} $port_groups {
        if {[regexp $pattern $name]} {
            puts $out "pin $key [box_text [$bterm getBBox]]"
            incr pin_count
            break
        }
    }
}
close $out
puts "picture: wrote $drawing with [llength [array names draw]] cells, $macro_count SRAMs and $pin_count ports"
