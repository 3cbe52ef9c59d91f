# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 39
set cfg_chain 39
set chain_limit 750

# Trace a clock net back through gates and buffers to its port
proc clock_root {net} {
  global clock_root_of
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[info exists clock_root_of($net)]} {
      set clock_root_of($start) $clock_root_of($net)
      return $clock_root_of($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_root_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Give a point its distance along a Hilbert curve
proc hilbert_index {x y order} {
  set index 0
  for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

# Collect scan flops by clock domain
set flops_of(core_clk) {}
set flops_of(cfg_clk) {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root ""
  if {[$clock_pin getNet] ne "NULL"} {
    set root [clock_root [$clock_pin getNet]]
  }
  if {![info exists flops_of($root)]} {
    error "scan stitch: [$inst getName] is clocked from '$root', not core_clk or cfg_clk"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  lappend flops_of($root) $inst
}
if {$unplaced > 0} {
  error "scan stitch: $unplaced scan flops are not placed"
}
puts "scan stitch: [llength $flops_of(core_clk)] flops on core_clk, [llength $flops_of(cfg_clk)] on cfg_clk"

# Pair each synchronizer first stage with its second stage
# A first stage must never end a chain, because its output would then reach a port
# directly. Each first stage is stitched straight into its own second stage instead.
proc follower_flop {net} {
  for {set depth 0} {$depth < 3} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set next_net "NULL"
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set next_net [$iterm getNet]
      }
    }
    if {$next_net eq "NULL"} {
      return ""
    }
    set net $next_net
  }
  return ""
}

set second_of [dict create]
set is_second [dict create]
foreach domain {core_clk cfg_clk} {
  foreach inst $flops_of($domain) {
    if {![string match *first_stage* [$inst getName]]} {
      continue
    }
    set second [follower_flop [[$inst findITerm QN] getNet]]
    if {$second eq "" || ![string match *second_stage* [$second getName]]} {
      error "scan stitch: no second stage found behind [$inst getName]"
    }
    dict set second_of [$inst getName] $second
    dict set is_second [$second getName] 1
  }
}
puts "scan stitch: [dict size $second_of] synchronizers kept in order"

# Order each domain along a Hilbert curve over the core
set core_box [$block getCoreArea]
set x_origin [$core_box xMin]
set y_origin [$core_box yMin]
set span [expr {max([$core_box dx], [$core_box dy])}]
set order 10
set cells [expr {1 << $order}]

proc ordered_units {flops} {
  global second_of is_second x_origin y_origin span order cells
  set keyed {}
  foreach inst $flops {
    if {[dict exists $is_second [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {int(([$box xCenter] - $x_origin) * ($cells - 1) / $span)}]
    set y [expr {int(([$box yCenter] - $y_origin) * ($cells - 1) / $span)}]
    set unit [list $inst]
    if {[dict exists $second_of [$inst getName]]} {
      lappend unit [dict get $second_of [$inst getName]]
    }
    lappend keyed [list [hilbert_index $x $y $order] $unit]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Cut the core domain into balanced chains
set core_units [ordered_units $flops_of(core_clk)]
set core_total [llength $flops_of(core_clk)]
set chains {}
set chain {}
set done 0
foreach unit $core_units {
  set target [expr {($core_total * ([llength $chains] + 1) + $core_chains - 1) / $core_chains}]
  if {[llength $chain] > 0 && $done + [llength $unit] > $target && [llength $chains] < $core_chains - 1} {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}$unit
  incr done [llength $unit]
}
lappend chains $chain
if {[llength $chains] != $core_chains} {
  error "scan stitch: [llength $chains] core chains built, $core_chains wanted"
}

# Put the configuration domain on its own chain
set cfg_units [ordered_units $flops_of(cfg_clk)]
set chain {}
foreach unit $cfg_units {
  lappend chain {*}$unit
}
if {[llength $chain] == 0} {
  error "scan stitch: no flops on cfg_clk"
}
lappend chains $chain

# Find or make the net on a scan input port
proc port_net {port_name} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from a chain end
# The port is tied low by a tie cell, through a port buffer or directly. The buffer is
# kept and fed from the chain, a bare tie is replaced by a new buffer.
proc drive_scan_output {port_name chain_net flavor} {
  global block db
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan stitch: no driven port $port_name"
  }
  set port_net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "scan stitch: $port_name has no driver"
  }
  set driver_master [[$driver getInst] getMaster]
  if {[string match BUF* [$driver_master getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $chain_net
  } elseif {[string match TIE* [$driver_master getName]]} {
    set old_net "NULL"
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavor] scan_out_buffer_[regsub -all {[^0-9]} $port_name ""]]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $port_net
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
  } else {
    error "scan stitch: $port_name is driven by [$driver_master getName], not a tie or a buffer"
  }
  return $old_net
}

# Stitch each chain from scan_in through SI and QN to scan_out
set report [open $scan_chain_file w]
puts $report "# chain clock scan_in scan_out length inversions"
set order_file [open $scan_order_file w]
set tie_nets {}
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set last [lindex $chain end]
  if {[string match *first_stage* [$last getName]]} {
    error "scan stitch: chain $index ends on synchronizer stage [$last getName]"
  }

  set net [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_net_[$inst getId]]
      [$inst findITerm QN] connect $net
    }
    puts $order_file "$index [$inst getName]"
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [[$last getMaster] getName] -> flavor
  set old_net [drive_scan_output scan_out\[$index\] $net $flavor]
  if {$old_net ne "NULL"} {
    lappend tie_nets $old_net
  }

  set clock [expr {$index == $cfg_chain ? "cfg_clk" : "core_clk"}]
  set inversions [expr {[llength $chain] % 2}]
  puts $report "$index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain] $inversions"
  lappend lengths [llength $chain]
}
close $report
close $order_file

# Remove tie cells that now drive nothing
set removed 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne ""} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

puts "scan stitch: [llength $chains] chains, lengths [lsort -integer $lengths], $removed tie cells removed"

# Report chains over the length limit
# The port count fixes the number of chains, so a longer chain is reported rather than refused.
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $chain_limit} {
  puts "scan stitch: WARNING, the longest chain holds $longest flops, over the limit of $chain_limit"
}
