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
# ahead of the flops around them, so each gate's clock pin is taken off its net here and hung on the
# register tree below. A file pin that no gate drives stops the step.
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

# Give each register file clock gate a buffer of its own
# An ICGx8DC clock pin loads a net as much as about seven BUFx8 inputs, and the tree builder never saw
# the gates, so a gate hung straight on a net above the leaves would slow every register below that net.
# Each gate is driven by a small buffer of its own instead, and only the buffer's input hangs on the tree.
set gate_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_buffers [dict create]
set gate_of_pin [dict create]
set index 0
foreach entry $macro_gates {
  lassign $entry gate iterm
  set buffer [odb::dbInst_create $block $gate_buffer_master clkbuf_file_$index]
  set net [odb::dbNet_create $block clknet_file_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$gate getOrient]
  $buffer setPlacementStatus PLACED
  dict set gate_buffers [$gate getName] $buffer
  dict set gate_of_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $gate
  incr index
}
puts "cts: [dict size $gate_buffers] register file clock gates get a BUFx4 of their own"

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
proc read_flow_constraints {} {
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
  set_false_path -setup -from [get_ports scan_en]
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Read a pin's clock arrival, early and late
proc clock_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if {![regexp {\(core_clk \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
    error "cts: no clock arrival found at [get_full_name $pin] in '$text'"
  }
  return [list $early $late]
}
proc late_arrival {pin corner} {
  return [lindex [clock_arrivals $pin $corner] 1]
}

# Average the register clock pins of a clock
# Clock gates and register files are left out. With both corners loaded, a register behind a clock
# gate takes the slow corner's latency up to its gate at the fast corner too, so only the slow
# corner's mean is read here.
proc register_mean {clock_name} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock $clock_name] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {![regexp [format {\(%s \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $clock_name] $text -> early late]} {
      error "cts: no $clock_name arrival found at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "cts: no register clock pins of $clock_name"
  }
  return [expr {$sum / $count}]
}

# Read a gate's rising clock arc from the delay calculation
# The arc is never taken as a difference of arrivals, which at the fast corner carries the slow
# corner's latency in a session with both corners loaded.
proc gate_arc {gate corner} {
  with_output_to_variable text [list report_dcalc -corner $corner -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -max]
  set start [string first "CLK ^ -> GCLK ^" $text]
  if {$start < 0 || ![regexp {Delay = (-?[0-9]+(?:\.[0-9]+)?)\s} [string range $text $start end] -> delay]} {
    error "cts: no rising clock arc delay found for $gate at the $corner corner"
  }
  return $delay
}

# Read a wire's late rising delay from the delay calculation
# The edge report gives an early and a late delay for each corner in the order they were defined.
proc wire_delay {from to corner} {
  with_output_to_variable text [list report_edges -from $from -to $to]
  set position [lsearch -exact {slow fast} $corner]
  if {![regexp {\n\s*\^ -> \^ ([-0-9.:]+)\s} $text -> values] || [llength [split $values :]] != 4 || $position < 0} {
    error "cts: no rising wire delay found from [get_full_name $from] to [get_full_name $to] in '$text'"
  }
  set delay [lindex [split $values :] [expr {2 * $position + 1}]]
  if {![string is double -strict $delay]} {
    error "cts: wire delay '$delay' from [get_full_name $from] to [get_full_name $to] is no number"
  }
  return $delay
}

# Give a register file clock pin's late arrival from its gate
proc file_pin_arrival {gate pin_name corner} {
  return [expr {[late_arrival [get_pins $gate/CLK] $corner] + [gate_arc $gate $corner] \
    + [wire_delay [get_pins $gate/GCLK] [get_pins $pin_name] $corner]}]
}

# Give a net's driving instance
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# List the free-running clock nets above a register, nearest first
# The walk goes up through buffers and gates to the port. Only the nets above the last gate on the
# way are free-running, and the port's own net is left out.
proc free_running_branch {register} {
  set chain {}
  set gated 0
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set chain {}
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend chain $net
      set input [$driver findITerm A]
    } else {
      error "cts: clock net [$net getName] above [$register getName] is driven by $master"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      error "cts: [$driver getName] on the clock of [$register getName] has no input net"
    }
  }
  return $chain
}

# Find the registers that launch into each register file port
# A port's inputs are the file pins that start with the clock pin's letter (r or w). The aim of a file
# clock pin is set against the earliest of these registers, since that one sets the port's hold.
set dbu [$block getDbUnitsPerMicron]
set launchers [dict create]
dict for {pin_name gate} $gate_of_pin {
  lassign [split $pin_name /] macro_name clock_pin
  set inputs {}
  foreach iterm [[$block findInst $macro_name] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne $clock_pin && [string index $name 0] eq [string index $clock_pin 0]
        && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $macro_name/$name]
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "cts: no register launches into $pin_name"
  }
  dict set launchers $pin_name $registers
}

# Set the derates aside while the gates are hung
# With them the early and late arrivals carry different factors from the delay calculation, and the
# guard below compares the two. The constraints are read again afterwards.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# Give a file clock pin's offset from its earliest launching register at a corner
proc earliest_launch {registers corner} {
  return [tcl::mathfunc::min {*}[lmap register $registers {late_arrival [get_pins [$register getName]/CLK] $corner}]]
}

# Hang each file clock gate's buffer where its pin lands nearest the aim
# The hang points are the free-running nets above the port's launching registers, from their leaves up
# to the root. A whole level is 40 to 60 ps at SS, so the gate may go down as well as up, and the
# buffer's size sets the pin between the levels. Each gate starts two levels above its earliest
# launching register, which predicts the other nets from the arrival difference at their drivers.
# The nets predicted near the aim are then tried with each buffer, and the gate keeps the pair
# measured nearest the aim whose gate clock slew stays under the bar with room.
set gate_buffer_masters {BUFx12 BUFx8 BUFx6f BUFx4f BUFx3 BUFx4 BUFx2}
set trial_slew_limit 50.0
# A buffer stands beside the load of its hang point that is nearest its gate, so that the tree's net
# gets no long stub that would slow every register below it, and the buffer drives the rest of the
# way to the gate.
proc hang_buffer {buffer gate net size} {
  if {[[$buffer findITerm A] getNet] ne $net} {
    [$buffer findITerm A] disconnect
    set gate_box [$gate getBBox]
    set nearest ""
    set nearest_distance 1e18
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clkbuf_file_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])}]
      if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    [$buffer findITerm A] connect $net
    lassign [$nearest getLocation] x y
    $buffer setLocation $x $y
  }
  $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}
set branches [dict create]
set levels [dict create]
dict for {pin_name gate} $gate_of_pin {
  set registers [dict get $launchers $pin_name]
  set earliest [lindex [lsort -real -index 1 [lmap register $registers \
    {list $register [late_arrival [get_pins [$register getName]/CLK] slow]}]] 0 0]
  set start [free_running_branch $earliest]
  if {[llength $start] == 0} {
    error "cts: no free-running clock net above [$earliest getName], which launches into $pin_name"
  }
  set nets {}
  foreach register $registers {
    set level 0
    foreach net [free_running_branch $register] {
      if {![dict exists $levels $pin_name [$net getName]] || $level < [dict get $levels $pin_name [$net getName]]} {
        dict set levels $pin_name [$net getName] $level
      }
      lappend nets $net
      incr level
    }
  }
  dict set branches $pin_name [lsort -unique $nets]
  hang_buffer [dict get $gate_buffers [$gate getName]] $gate [lindex $start [expr {min(2, [llength $start] - 1)}]] BUFx4
}
proc driver_arrival {net corner} {
  set driver [net_driver $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [late_arrival [get_pins [$driver getName]/[[$iterm getMTerm] getName]] $corner]
    }
  }
  error "cts: [$driver getName] has no output"
}
proc aim_cost {offsets aims} {
  set cost 0.0
  foreach corner {slow fast} {
    set cost [expr {$cost + abs([dict get $offsets $corner] - [dict get $aims $corner])}]
  }
  return $cost
}
proc pin_offsets {gate pin_name launch} {
  set offsets [dict create]
  foreach corner {slow fast} {
    dict set offsets $corner [expr {[file_pin_arrival [$gate getName] $pin_name $corner] - [dict get $launch $corner]}]
  }
  return $offsets
}
estimate_parasitics -placement
set trial_lists [dict create]
set launches [dict create]
dict for {pin_name gate} $gate_of_pin {
  set gate_name [$gate getName]
  set buffer [dict get $gate_buffers $gate_name]
  set launch [dict create]
  foreach corner {slow fast} {
    dict set launch $corner [earliest_launch [dict get $launchers $pin_name] $corner]
  }
  dict set launches $pin_name $launch

  # Check the arc against the arrivals at SS
  set arc [gate_arc $gate_name slow]
  set difference [expr {[late_arrival [get_pins $gate_name/GCLK] slow] - [late_arrival [get_pins $gate_name/CLK] slow]}]
  if {abs($arc - $difference) > 1.0} {
    error [format "cts: %s arc read as %.2f ps at SS, against %.2f ps between its arrivals" $gate_name $arc $difference]
  }

  # Predict each net from the start
  # The buffers span about -13 to +66 ps around a BUFx4 at SS, so only nets that a buffer can bring
  # to the aim are tried.
  set here [[$buffer findITerm A] getNet]
  set offsets [pin_offsets $gate $pin_name $launch]
  set trial_list {}
  foreach net [dict get $branches $pin_name] {
    set predicted [expr {[dict get $offsets slow] + [driver_arrival $net slow] - [driver_arrival $here slow]}]
    if {$predicted > [dict get $file_clock_aim slow] - 70.0 && $predicted < [dict get $file_clock_aim slow] + 40.0} {
      foreach size $gate_buffer_masters {
        lappend trial_list [list $net $size]
      }
    }
  }
  if {[llength $trial_list] == 0} {
    error "cts: no hang point predicted near the aim for $pin_name"
  }
  dict set trial_lists $pin_name $trial_list
}

# Try the hang points, one for every gate in each round
set rounds [tcl::mathfunc::max {*}[lmap {pin_name trial_list} $trial_lists {llength $trial_list}]]
set best_of [dict create]
set trials 0
for {set round 0} {$round < $rounds} {incr round} {
  dict for {pin_name gate} $gate_of_pin {
    set trial [lindex [dict get $trial_lists $pin_name] $round]
    if {$trial ne ""} {
      hang_buffer [dict get $gate_buffers [$gate getName]] $gate {*}$trial
    }
  }
  estimate_parasitics -placement
  dict for {pin_name gate} $gate_of_pin {
    set trial [lindex [dict get $trial_lists $pin_name] $round]
    if {$trial eq ""} {
      continue
    }
    incr trials
    set launch [dict create]
    foreach corner {slow fast} {
      dict set launch $corner [earliest_launch [dict get $launchers $pin_name] $corner]
    }
    set offsets [pin_offsets $gate $pin_name $launch]
    set slew [get_property [get_pins [$gate getName]/CLK] slew_max_rise]
    set cost [aim_cost $offsets $file_clock_aim]
    if {$slew <= $trial_slew_limit && (![dict exists $best_of $pin_name] || $cost < [lindex [dict get $best_of $pin_name] 1])} {
      dict set best_of $pin_name [list $trial $cost $offsets]
    }
  }
}

# Hang each gate on its best measured point
dict for {pin_name gate} $gate_of_pin {
  if {![dict exists $best_of $pin_name]} {
    error "cts: no hang point of $pin_name keeps its gate's clock slew under $trial_slew_limit ps at SS"
  }
  lassign [dict get $best_of $pin_name] trial cost offsets
  hang_buffer [dict get $gate_buffers [$gate getName]] $gate {*}$trial
  puts [format "cts: %s best on %s through %s, measured %+.1f ps at SS and %+.1f ps at FF" $pin_name \
    [[lindex $trial 0] getName] [lindex $trial 1] [dict get $offsets slow] [dict get $offsets fast]]
}
puts "cts: $trials hang points tried for [dict size $gate_of_pin] register file clock gates"
estimate_parasitics -placement

# Check each file clock pin against its band
set outside 0
foreach corner {slow fast} {
  set offsets {}
  dict for {pin_name gate} $gate_of_pin {
    set offset [expr {[file_pin_arrival [$gate getName] $pin_name $corner] \
      - [earliest_launch [dict get $launchers $pin_name] $corner]}]
    lappend offsets $offset
    set buffer [dict get $gate_buffers [$gate getName]]
    set hang [[[$buffer findITerm A] getNet] getName]
    set level [dict get $levels $pin_name $hang]
    lassign [dict get $file_clock_band $corner] low high
    if {$offset < $low || $offset > $high} {
      incr outside
      puts [format "cts: %s at %+.1f ps from its earliest launching register at the %s corner, outside %+.0f to %+.0f ps" \
        $pin_name $offset $corner $low $high]
    }
    if {$corner eq "slow"} {
      puts [format "cts: %s hangs on %s through %s, %d levels above the nearest launching register, %+.1f ps at SS" \
        $pin_name $hang [[$buffer getMaster] getName] $level $offset]
    }
  }
  puts [format "cts: file clock pins %+.1f to %+.1f ps from their earliest launching registers at the %s corner" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
}
if {$outside > 0} {
  error "cts: $outside file clock pin arrivals outside their band"
}

# Restore the derates
read_flow_constraints
estimate_parasitics -placement

# Check the port registers and the gates' clock slew against sign-off's bars
# Sign-off holds the registers on port paths within 5% of the period of the mean at every corner, and
# clock pin slew at TT to 60 ps. Only SS is read here, whose slew is the larger. The scan enable is left
# out, since it is held in the functional mode.
set period [get_property [get_clocks core_clk] period]
set mean [register_mean core_clk]
set port_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk cfg_clk scan_en}} {
    lappend port_inputs $port
  }
}
set port_outputs [all_outputs]
set port_registers {}
foreach pin [get_fanout -from $port_inputs -flat -endpoints_only] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $port_outputs -flat -startpoints_only] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_skew 0.0
set port_worst ""
set port_count 0
foreach name [lsort -unique $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene slow [get_pins $name/CLK]]
  if {![regexp {\(core_clk \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
    continue
  }
  incr port_count
  set skew [expr {abs(($early + $late) / 2.0 - $mean)}]
  if {$skew > $port_skew} {
    set port_skew $skew
    set port_worst $name
  }
}
puts [format "cts: %d core_clk port registers within %.1f ps of the mean of %.1f ps at SS, %s the worst, bar %.1f ps" \
  $port_count $port_skew $mean $port_worst [expr {0.05 * $period}]]
set slew_bar 60.0
set gate_slews {}
dict for {pin_name gate} $gate_of_pin {
  set slew [get_property [get_pins [$gate getName]/CLK] slew_max_rise]
  if {![string is double -strict $slew]} {
    error "cts: no clock slew at [$gate getName]/CLK"
  }
  lappend gate_slews $slew
}
puts [format "cts: file clock gate clock pins slew %.1f to %.1f ps at SS, bar %.0f ps" \
  [tcl::mathfunc::min {*}$gate_slews] [tcl::mathfunc::max {*}$gate_slews] $slew_bar]
if {$port_count == 0 || $port_skew > 0.05 * $period} {
  error [format "cts: port register skew %.1f ps at SS is past sign-off's bar of %.1f ps" $port_skew [expr {0.05 * $period}]]
}
if {[tcl::mathfunc::max {*}$gate_slews] > $slew_bar} {
  error "cts: a file clock gate's clock pin slews past $slew_bar ps at SS"
}

# Record skew and insertion
foreach clock {core_clk cfg_clk} {
  puts [format "cts: %s mean insertion %.1f ps at the slow corner" $clock [register_mean $clock]]
}
foreach corner {slow fast} {
  puts "cts: clock tree at the $corner corner"
  report_clock_latency -corner $corner
  report_clock_skew -setup -corner $corner
  report_clock_skew -hold -corner $corner
}

# Repair setup, then hold at both corners
# Register file inputs need 50 ps of hold at every corner, which the hold check sees from their Liberty.
# Most hold buffers land on scan links between neighbouring flops, whose slack sits just under
# the margin, so a larger margin pads thousands more links.
repair_timing -setup -setup_margin 15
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
