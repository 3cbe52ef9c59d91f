# Register file clock pin arrival

source flow/settings.tcl
set arguments $::env(PNR_ARGS)
lassign $arguments tag layout parasitics sdc output
set corner_of_tag {SS slow TT typical FF fast}
if {[llength $arguments] != 5 || ![dict exists $corner_of_tag $tag]} {
  error "file_clock_arrival: arguments are SS|TT|FF LAYOUT.odb SPEF|placement SDC OUTPUT, not '$arguments'"
}
foreach input [concat [list $layout $sdc] [expr {$parasitics eq "placement" ? {} : [list $parasitics]}]] {
  if {![file readable $input]} {
    error "file_clock_arrival: cannot read $input"
  }
}
puts "file_clock_arrival: $tag ([dict get $corner_of_tag $tag]) on $layout with $parasitics"

# Load the layout at this corner
read_corner_libraries [list [dict get $corner_of_tag $tag]]
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc

# Give the wires their parasitics
# Without a SPEF the clock nets take M5's values on placement's Steiner trees, as the clock tree step times them.
if {$parasitics eq "placement"} {
  set_layer_resistance
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Read a pin's clock arrival or slew
# The arrival is midway between early and late, so the derates cancel, as in the clock report.
proc pin_value {pin kind} {
  if {$kind eq "arrival"} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  } else {
    set early [get_property $pin slew_max_rise]
    set late [get_property $pin slew_max_fall]
  }
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "file_clock_arrival: no $kind at [get_full_name $pin] ('$early', '$late')"
    }
  }
  return [expr {$kind eq "arrival" ? ($early + $late) / 2.0 : max($early, $late)}]
}

# Average the register clock pins
set block [ord::get_db_block]
set register_arrivals {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  lappend register_arrivals [pin_value $pin arrival]
}
if {![llength $register_arrivals]} {
  error "file_clock_arrival: no register clock pin of core_clk"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "file_clock_arrival: %s register mean %.1f ps over %d clock pins" $tag $register_mean [llength $register_arrivals]]

# Give a net's driving instance
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Give a net's length in microns
# A routed net gives its wire length, an unrouted one the half perimeter of its pins.
proc net_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [expr {[$wire getLength] / double($dbu)}] routed]
  }
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xCenter}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xCenter}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yCenter}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yCenter}]]
  return [list [expr {($right - $left + $top - $bottom) / double($dbu)}] hpwl]
}

# Time each file clock pin from its gate
set file [open $output w]
puts $file "# file clock pin arrival, written by scripts/file_clock_arrival.tcl $arguments"
puts $file "corner\tpin\tarrival_ps\tregister_mean_ps\toffset_ps\tslew_ps\tgate_clk_ps\tgate_arc_ps\tgate_wire_ps\tgate\tbuffers\tgate_net_um\tleaf_buffer\tleaf_cell\tleaf_net_um\tleaf_fanout\tlength_kind"
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {rclk wclk}} {
      continue
    }
    set full_name [$inst getName]/$pin_name
    set gate_net [$iterm getNet]
    if {$gate_net eq "NULL"} {
      error "file_clock_arrival: $full_name has no net"
    }

    # Walk up through buffers to the clock gate
    set buffers {}
    set driver [net_driver $gate_net]
    while {$driver ne "" && [regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      lappend buffers "[$driver getName] [[$driver getMaster] getName]"
      set gate_net [[$driver findITerm A] getNet]
      set driver [net_driver $gate_net]
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      error "file_clock_arrival: $full_name is not driven by a clock gate"
    }
    set gate $driver
    set leaf_net [[$gate findITerm CLK] getNet]
    set leaf [net_driver $leaf_net]
    if {$leaf eq ""} {
      error "file_clock_arrival: clock gate [$gate getName] has no driven clock"
    }

    # Split the arrival into the gate's clock, its arc and its wire
    set pin [get_pins $full_name]
    set arrival [pin_value $pin arrival]
    set gate_clock [pin_value [get_pins [$gate getName]/CLK] arrival]
    set gate_output [pin_value [get_pins [$gate getName]/GCLK] arrival]
    lassign [net_length [[$gate findITerm GCLK] getNet]] gate_length length_kind
    lassign [net_length $leaf_net] leaf_length
    set fanout [expr {[llength [$leaf_net getITerms]] - 1}]
    set row [list $tag [string map {\\ ""} $full_name] $arrival $register_mean [expr {$arrival - $register_mean}] \
      [pin_value $pin slew] $gate_clock [expr {$gate_output - $gate_clock}] [expr {$arrival - $gate_output}] \
      [string map {\\ ""} [$gate getName]] [expr {[llength $buffers] ? [join $buffers ,] : "none"}] $gate_length \
      [$leaf getName] [[$leaf getMaster] getName] $leaf_length $fanout $length_kind]
    lappend rows $row
    puts $file [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%.1f\t%s\t%s\t%.1f\t%d\t%s" {*}$row]
  }
}
close $file
if {[llength $rows] != 36} {
  file delete $output
  error "file_clock_arrival: [llength $rows] register file clock pins found, 36 expected"
}

# Print the pins, latest first
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row - name arrival - offset slew gate_clock arc wire - buffers gate_length leaf leaf_cell leaf_length fanout kind
  puts [format "file_clock_arrival: %s %s arrival %.1f offset %+.1f slew %.1f gate clk %.1f arc %.1f wire %.1f net %.1f um (%s) leaf %s %s %.1f um fanout %d buffers %s" \
    $tag $name $arrival $offset $slew $gate_clock $arc $wire $gate_length $kind $leaf $leaf_cell $leaf_length $fanout $buffers]
}
set offsets [lmap row $rows {lindex $row 4}]
puts [format "file_clock_arrival: %s 36 file clock pins, offset from the register mean %.1f to %.1f ps" $tag \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts "file_clock_arrival: wrote $output"
