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

# Find the earliest register that launches into a file port
# A port's inputs are the file pins that start with its clock pin's letter (r or w).
proc port_inputs {inst clock_pin} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $name ne $clock_pin && [string index $name 0] eq [string index $clock_pin 0]
        && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins [$inst getName]/$name]
    }
  }
  return $inputs
}
proc earliest_launch {inputs} {
  set block [ord::get_db_block]
  set earliest ""
  set earliest_arrival 1e9
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [pin_value [get_pins [$inst getName]/CLK] arrival]
    if {$arrival < $earliest_arrival} {
      set earliest $inst
      set earliest_arrival $arrival
    }
  }
  if {$earliest eq ""} {
    error "file_clock_arrival: no register launches into [get_full_name [lindex $inputs 0]]"
  }
  return [list [$earliest getName] $earliest_arrival]
}

# Give the worst slack at a set of pins
proc worst_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack]} {
      error "file_clock_arrival: no $kind slack at [get_full_name $pin] ('$slack')"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Time each file clock pin from its gate
lassign [dict get $file_clock_band [dict get $corner_of_tag $tag]] band_low band_high
set file [open $output w]
puts $file "# file clock pin arrival, written by scripts/file_clock_arrival.tcl $arguments"
puts $file "corner\tpin\tarrival_ps\tlaunch_ps\toffset_ps\tregister_mean_ps\tmean_offset_ps\tslew_ps\tgate_clk_ps\tgate_arc_ps\tgate_wire_ps\tinput_setup_ps\tinput_hold_ps\tlaunch_register\tgate\tgate_buffer\tgate_net_um\thang_net\thang_driver\thang_cell\tlength_kind"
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

    # Walk up from the pin to its gate, the gate's own buffer and the tree net that it hangs on
    set gate [net_driver $gate_net]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "file_clock_arrival: $full_name is not driven by a clock gate"
    }
    # A gate that hangs straight on the tree, as up to release 1.2, has no buffer of its own.
    set hang_net [[$gate findITerm CLK] getNet]
    set buffer [net_driver $hang_net]
    if {$buffer ne "" && [string match clkbuf_file_* [$buffer getName]]} {
      set buffer_cell [[$buffer getMaster] getName]
      set hang_net [[$buffer findITerm A] getNet]
    } else {
      set buffer_cell none
    }
    set hang_driver [net_driver $hang_net]
    if {$hang_driver eq ""} {
      error "file_clock_arrival: the buffer of clock gate [$gate getName] hangs on an undriven net"
    }

    # Split the arrival into the gate's clock, its arc and its wire
    set pin [get_pins $full_name]
    set arrival [pin_value $pin arrival]
    set gate_clock [pin_value [get_pins [$gate getName]/CLK] arrival]
    set gate_output [pin_value [get_pins [$gate getName]/GCLK] arrival]
    lassign [net_length [[$gate findITerm GCLK] getNet]] gate_length length_kind
    set inputs [port_inputs $inst $pin_name]
    lassign [earliest_launch $inputs] launch_register launch
    set row [list $tag [string map {\\ ""} $full_name] $arrival $launch [expr {$arrival - $launch}] \
      $register_mean [expr {$arrival - $register_mean}] [pin_value $pin slew] $gate_clock \
      [expr {$gate_output - $gate_clock}] [expr {$arrival - $gate_output}] \
      [worst_slack $inputs max] [worst_slack $inputs min] [string map {\\ ""} $launch_register] \
      [string map {\\ ""} [$gate getName]] $buffer_cell $gate_length [$hang_net getName] \
      [$hang_driver getName] [[$hang_driver getMaster] getName] $length_kind]
    lappend rows $row
    puts $file [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s" {*}$row]
  }
}
close $file
if {[llength $rows] != 36} {
  file delete $output
  error "file_clock_arrival: [llength $rows] register file clock pins found, 36 expected"
}

# Print the pins, latest first
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row - name arrival launch offset - mean_offset slew gate_clock arc wire setup hold launch_register - buffer gate_length hang_net
  puts [format "file_clock_arrival: %s %s arrival %.1f offset %+.1f from %s (%+.1f from the mean) slew %.1f gate clk %.1f arc %.1f wire %.1f setup %.1f hold %.1f buffer %s on %s" \
    $tag $name $arrival $offset $launch_register $mean_offset $slew $gate_clock $arc $wire $setup $hold $buffer $hang_net]
}

# Check the band
set offsets [lmap row $rows {lindex $row 4}]
set earliest [lindex [lsort -real -index 4 $rows] 0]
puts [format "file_clock_arrival: %s earliest pin %s at %+.1f ps, its file's worst input setup slack %.1f ps" $tag \
  [lindex $earliest 1] [lindex $earliest 4] [lindex $earliest 11]]
puts [format "file_clock_arrival: %s 36 file clock pins, offset from their earliest launching register %+.1f to %+.1f ps, band %+.0f to %+.0f ps" \
  $tag [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $band_low $band_high]
puts "file_clock_arrival: wrote $output"
set outside [llength [lsearch -all -inline -not [lmap offset $offsets {expr {$offset >= $band_low && $offset <= $band_high}}] 1]]
if {$outside > 0} {
  error "file_clock_arrival: $tag $outside file clock pins outside the band of $band_low to $band_high ps"
}
