# Clock tree

source flow/settings.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir

# Load the placement
read_corner_libraries {slow fast}
read_db $build_dir/place/4_place.odb
read_sdc constraints/func.sdc
set_layer_resistance
set_wire_rc -clock -layer M5
set_thread_count 8

# Leave scan_en free, as in placement
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_ports scan_en]

# Take the register files' clock gates off the clock nets
# Each register file clock pin is driven by a clock gate of its own, enabled by its port's registered
# enable. The tree builder would give the gates and files a macro tree of their own, clocked well
# ahead of the flops around them, so each gate's clock pin is taken off its net here and hung on a
# leaf of the register tree below. A file pin that no gate drives stops the step.
set block [ord::get_db_block]
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] ne [$iterm getNet]} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      error "cts: the gate of [$inst getName]/[[$iterm getMTerm] getName] drives more than the file pin"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "cts: clock gate [$gate getName] has no clock"
    }
    lappend macro_clock_pins $iterm
    lappend macro_gates [list $gate $iterm [$clock_net getName]]
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $macro_gates] register file clock gates taken off the tree"

# Build the tree
# Options that only the router's own tree builder takes, such as its skew bound, come from
# the tool hook named in PNR_HOOK.
set tree_options {}
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set_routing_layers -clock $min_clock_layer-$max_clock_layer
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -balance_levels {*}$tree_options

# Buffer a clock the tree builder left bare
# Small clocks can come out with the port driving the registers directly, which fails
# the clock slew and tree checks at sign-off.
foreach clock_port {core_clk cfg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "cts: $clock_port drives $sinks clock pins directly, adding a root buffer"
    insert_buffer -net [$net getName] -buffer_cell BUFx12_ASAP7_75t_L \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
  }
}

# Move each clock root buffer beside its port
# The tree builder can leave the root buffer far inside the block, so that the port drives a long
# wire. The hand-off timing model keeps that wire's capacitance at the clock pin but not its
# resistance: with the core root 58 um from its pin, the one-instance top read the jet outputs
# 2.4 ps off the flat analysis. A root more than 5 um from its pin is put at the pin, and the
# legalization below finds it the nearest free sites.
set root_reach 5.0
foreach clock_port {core_clk cfg_clk} {
  set bterm [$block findBTerm $clock_port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    puts "cts: $clock_port drives [llength $loads] pins, so no root buffer is moved"
    continue
  }
  set root [[lindex $loads 0] getInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root_box [$root getBBox]
  set distance [expr {(abs(([$root_box xMin] + [$root_box xMax]) / 2 - $pin_x) \
    + abs(([$root_box yMin] + [$root_box yMax]) / 2 - $pin_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance <= $root_reach} {
    puts [format "cts: root buffer %s of %s stands %.1f um from its pin" [$root getName] $clock_port $distance]
    continue
  }
  set core [$block getCoreArea]
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $root setLocation $x $y
  puts [format "cts: root buffer %s of %s moved %.1f um to its pin" [$root getName] $clock_port $distance]
}

# Find the leaves of the register tree below each clock net
# A leaf is a net of the tree that reaches flop clock pins. Clock gates end the search,
# so a macro never lands behind a gate.
proc tree_leaves {root_net} {
  set leaves {}
  set queue [list [list $root_net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match SDFH* $name]} {
        incr flops
      } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + [string match *INV* $name]}]]
          }
        }
      }
    }
    if {$flops > 0 && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each register file clock gate where the file's buffer stood
# A gate starts on the net that feeds the leaf buffer nearest to its file pin, one level above the
# leaves, since its own delay takes the place of a leaf buffer's. Its placement is kept: the placer
# put it between its enable register and the file pin.
set dbu [$block getDbUnitsPerMicron]
set leaves_of [dict create]
set gate_of_pin [dict create]
foreach entry $macro_gates {
  lassign $entry gate iterm net_name
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [tree_leaves [$block findNet $net_name]]
  }
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves_of $net_name] {
    foreach load [$leaf getITerms] {
      if {![$load isOutputSignal]} {
        continue
      }
      set driver_box [[$load getInst] getBBox]
      set distance [expr {abs([$driver_box xCenter] - [$pin_box xCenter]) + abs([$driver_box yCenter] - [$pin_box yCenter])}]
      if {$distance < $best_distance} {
        set best [$load getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register tree leaf found for [$gate getName]"
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  set gate_box [$gate getBBox]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  dict set gate_of_pin $pin_name $gate
  puts [format "cts: %s on %s, nearest leaf %s %.1f um away, gate %.1f um from the pin" $pin_name \
    [$gate getName] [$best getName] [expr {$best_distance / $dbu}] \
    [expr {(abs([$gate_box xCenter] - [$pin_box xCenter]) + abs([$gate_box yCenter] - [$pin_box yCenter])) / double($dbu)}]]
}

# Reorder each scan chain by clock leaf
# A scan link between flops on different leaves sees the skew between them, and half of
# those links needed a hold buffer, against one in twenty between flops of one leaf.
# Each chain keeps its flops and visits each leaf once, in the order it first reached it,
# except that the leaf of its last flop comes last. A synchronizer pair stays together.
# Only SI pins are reconnected and the last flop stays last. Repair shares the inverters
# and buffers behind that flop's QN between scan_out and functional loads, so moving the
# scan_out path to another flop would move those loads with it.
set scan_order_file $build_dir/place/scan_order.txt
set stream [open $scan_order_file]
set chain_units [dict create]
set pending ""
foreach line [split [read $stream] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line index name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: scan flop $name of chain $index is gone"
  }
  if {$pending ne ""} {
    dict lappend chain_units $index [list $pending $inst]
    set pending ""
  } elseif {[string match *first_stage* $name]} {
    set pending $inst
  } else {
    dict lappend chain_units $index [list $inst]
  }
}
close $stream

set order_stream [open $stage_dir/scan_order.txt w]
set links_before 0
set links_after 0
dict for {index units} $chain_units {
  set flops [concat {*}$units]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [lindex $flops end]
  set tail_net [[$tail findITerm QN] getNet]
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr links_before
    }
    set previous $flop
  }

  # Keep the last unit last, behind the other flops of its leaf
  set tail_unit [lindex $units end]
  set tail_leaf [[[lindex $tail_unit 0] findITerm CLK] getNet]
  set groups [dict create]
  foreach unit [lrange $units 0 end-1] {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] {*}$unit
  }
  set ordered {}
  dict for {leaf members} $groups {
    if {$leaf ne $tail_leaf} {
      lappend ordered {*}$members
    }
  }
  if {[dict exists $groups $tail_leaf]} {
    lappend ordered {*}[dict get $groups $tail_leaf]
  }
  lappend ordered {*}$tail_unit

  # Stitch SI pins only
  set net $head
  set previous ""
  foreach flop $ordered {
    if {$previous ne "" && [[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr links_after
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    puts $order_stream "$index [$flop getName]"
    set previous $flop
  }
  if {$net ne $tail_net} {
    error "cts: chain $index no longer ends on [$tail getName]"
  }
}
close $order_stream
puts "cts: scan links between leaves cut from $links_before to $links_after"

# Time with the built tree
# Port budgets count from the mean clock arrival, so the constraints are read again now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Give the clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival found at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Give a register file pin's clock arrival from its gate
# With both corners loaded, the timer gives a clock behind a gate the slow corner's latency up to the
# gate at the fast corner too, so a file pin's own arrival reads up to 70 ps late there. The pin's
# arrival is taken as the arrival at its gate's clock pin, which no gate precedes, plus the gate's
# rising clock arc at that corner. The wire from the gate to the pin, a few microns, is left out.
proc gate_arc_delay {gate corner} {
  with_output_to_variable text [list report_dcalc -corner $corner -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -max]
  if {![regexp {CLK \^ -> GCLK \^.*?Delay = ([-0-9.]+)} $text -> delay]} {
    error "cts: no rising clock arc delay found for $gate at the $corner corner"
  }
  return $delay
}
proc file_pin_arrival {gate corner} {
  return [expr {[clock_arrival [get_pins [$gate getName]/CLK] $corner] + [gate_arc_delay [$gate getName] $corner]}]
}

# Move late register file clocks up the tree
# A file clocked a little before the flops around it eases its 50 ps hold requirement at its
# inputs, so each gate climbs a level while its file pin arrives after the mean at the slow or the
# fast corner.
set target_offset -5.0
for {set round 0} {$round < 4} {incr round} {
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  set moved 0
  dict for {pin_name gate} $gate_of_pin {
    set offset -1e9
    foreach corner {slow fast} {
      set offset [expr {max($offset, [file_pin_arrival $gate $corner] - [dict get $means $corner])}]
    }
    if {$offset <= $target_offset} {
      continue
    }
    set feed_driver ""
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set feed_driver [$iterm getInst]
      }
    }
    if {$feed_driver eq ""} {
      continue
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$feed_driver findITerm A] getNet]
    incr moved
  }
  puts "cts: round $round moved $moved register file clock gates up a level"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}

# Record skew and insertion
foreach corner {slow fast} {
  puts "cts: clock tree at the $corner corner"
  foreach clock {core_clk cfg_clk} {
    puts [format "cts: %s mean insertion %.1f ps at the %s corner" $clock [mean_clock_arrival $clock $corner] $corner]
  }
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}

# Compare the macro clock arrival with the register mean
foreach corner {slow fast} {
  set mean [mean_clock_arrival core_clk $corner]
  set offsets {}
  dict for {pin_name gate} $gate_of_pin {
    lappend offsets [expr {[file_pin_arrival $gate $corner] - $mean}]
  }
  if {[llength $offsets] != [llength $macro_clock_pins] || [llength [get_pins -hierarchical *macro/*clk]] != [llength $macro_clock_pins]} {
    error "cts: [llength $offsets] macro clock pins timed, [llength $macro_clock_pins] expected"
  }
  puts [format "cts: macro clock pins arrive %.1f to %.1f ps from the register mean at the %s corner" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
}

# Repair setup, then hold at both corners
# Register file inputs need 50 ps of hold at every corner, which the hold check sees from their Liberty.
# Most hold buffers land on scan links between neighbouring flops, whose slack sits just under
# the margin, so a larger margin pads thousands more links.
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -format slack_only
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner slow -format slack_only
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
}

# Write the clocked design
write_db $stage_dir/5_cts.odb
write_def $stage_dir/5_cts.def
write_verilog $stage_dir/5_cts.v
