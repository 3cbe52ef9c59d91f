# Synthesis of gambrel_jf

lassign $argv build out_dir threads sdc_file
set sources [lrange $argv 4 end]
if {$build ni {netlist units}} { error "synthesis: the build is netlist or units, not $build" }
set started [clock seconds]
puts "synthesis: $build build of [llength $sources] sources, constraints $sdc_file, $threads threads, results in $out_dir"

# Find the slow corner libraries
# LVT comes first and sets the units. RVT is read only for the port driver and the instantiated clock gate.
set kit [file join $::env(FLOW_HOME) platforms asap7]
set libraries {}
foreach pattern {
    SEQ_LVT SIMPLE_LVT AO_LVT OA_LVT INVBUF_LVT
    SIMPLE_SLVT AO_SLVT OA_SLVT INVBUF_SLVT
    SEQ_RVT INVBUF_RVT
} {
    set found [glob -nocomplain [file join $kit lib NLDM asap7sc7p5t_${pattern}_SS_nldm_*.lib*]]
    if {[llength $found] != 1} {
        error "synthesis: expected one $pattern SS library, found [llength $found]"
    }
    lappend libraries {*}$found
}
lappend libraries [file join $kit lib NLDM fakeregfile_128x64.lib]

# Read libraries and layout views
read_liberty {*}$libraries
read_lef [file join $kit lef asap7_tech_1x_201209.lef]
read_lef {*}[glob [file join $kit lef asap7sc7p5t_28_{L,SL,R}_1x_*.lef]]
read_lef [file join $kit lef fakeregfile_128x64.lef]
flow_source [file join $kit setRC.tcl]

# Bar cells that scan or layout can't take
# Flops must have a scan twin, so only DFFHQN stays. Scan flops come from scan insertion, and the
# clock gate wrappers' ICGx1 and ICGx8DC (the register file clock pins' gate) stay the only clock gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
    *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R
unset_dont_use ICGx8DC_ASAP7_75t_R

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit borders in the units build
# Only that build names every cell by its unit. It lost 66 ps on paths between units, so the
# delivered netlist is flat and this build serves the cell and area count by unit alone.
if {$build eq "units"} {
    set_keep_hierarchy -all -across
}
set_thread_count $threads

# Read the design and its constraints
# SYNTH_LANES sets the lane count of a trial build. The delivered netlist keeps the default of 36.
set rtl_options {}
if {[info exists ::env(SYNTH_LANES)]} {
    lappend rtl_options -parameter LANES=$::env(SYNTH_LANES)
    puts "synthesis: trial build with LANES = $::env(SYNTH_LANES)"
}
read_rtl -top gambrel_jf {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Take the clocks as ideal
# Port delays count from the mean register clock arrival, so the estimated tree latency must not
# be added to port paths. Without this the jet outputs seem to miss by about 20 ps.
set_clock_latency 0 [all_clocks]

# Weigh SLVT cells by their leakage
# At the default price about 26% of the cells came out SLVT, above the 25% target, and 0.15 gave
# 7 to 12% with the clock still met by the estimate. Layout repair then has room to add more.
set_layout_estimate -figures {leak_price 0.15}

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# Build the netlist at high effort
# It takes about two minutes in place of half a minute, for 5% fewer cells, which keeps the
# netlist under the 110,000 synthesized cells that the sign-off machine holds.
file mkdir $out_dir
if {$build eq "netlist"} {
    synthesize -effort high -stages [file join $out_dir stages]
} else {
    synthesize -effort high
}
puts "synthesis: built in [expr {[clock seconds] - $started}] s"

# Write the netlist and the libraries it was built from
if {$build eq "netlist"} {
    write_netlist [file join $out_dir gambrel_jf.v]
    set channel [open [file join $out_dir libraries.txt] w]
    puts $channel [join $libraries \n]
    close $channel
}

# Count cells, flops, macros and area by unit
# In the flat netlist only registers and macros carry a unit name, and logic counts under (top).
array set count {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit (top)
    foreach level [lrange [split $name ./] 0 end-1] {
        if {[string match u_* $level]} { set unit $level; break }
    }
    set area [get_property $cell area]
    if {$area eq ""} { error "synthesis: $name ([get_property $cell ref_name]) has no area" }
    foreach key {cells flops macros area} {
        if {![info exists count($unit,$key)]} { set count($unit,$key) 0 }
    }
    incr count($unit,cells)
    if {[string match DFF* [get_property $cell ref_name]]} { incr count($unit,flops) }
    if {[get_property $cell is_macro]} { incr count($unit,macros) }
    set count($unit,area) [expr {$count($unit,area) + $area}]
}

# Write the unit table
set units [lsort -unique [lmap key [array names count *,cells] { lindex [split $key ,] 0 }]]
set channel [open [file join $out_dir units.txt] w]
puts $channel [format "%-22s %8s %8s %7s %11s" unit cells flops macros area_um2]
foreach key {cells flops macros area} { set count(total,$key) 0 }
foreach unit $units {
    puts $channel [format "%-22s %8d %8d %7d %11.1f" $unit $count($unit,cells) $count($unit,flops) $count($unit,macros) $count($unit,area)]
    foreach key {cells flops macros area} { set count(total,$key) [expr {$count(total,$key) + $count($unit,$key)}] }
}
puts $channel [format "%-22s %8d %8d %7d %11.1f" total $count(total,cells) $count(total,flops) $count(total,macros) $count(total,area)]
close $channel
puts "synthesis: $count(total,cells) cells, $count(total,flops) flops, $count(total,macros) macros"

# Report results, area, paths and checks
report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cell_usage.txt]
report_design_area > [file join $out_dir area.txt]
report_estimate -path_count 20 > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
report_checks -path_count 200 -format end > [file join $out_dir endpoints.txt]
report_check_types > [file join $out_dir design_rules.txt]
report_self_check > [file join $out_dir self_check.txt]
puts "synthesis: done in [expr {[clock seconds] - $started}] s"
