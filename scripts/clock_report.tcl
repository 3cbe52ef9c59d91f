# Clock insertion delay and skew

source flow/settings.tcl
lassign $::env(PNR_ARGS) tag layout spef sdc output
set corner_of_tag {SS slow TT typical FF fast}
if {$output eq "" || ![dict exists $corner_of_tag $tag]} {
  error "clock_report: arguments are SS|TT|FF LAYOUT.odb SPEF SDC OUTPUT"
}
puts "clock_report: $tag ([dict get $corner_of_tag $tag]) on $layout"

# Load the finished layout at this corner
read_corner_libraries [list [dict get $corner_of_tag $tag]]
read_db $layout
read_spef $spef
read_sdc $sdc

# Sort the clock pins by kind
# A sink's delay is the middle of its early and late arrival, so the 5% derates cancel. Clock gates
# pass the clock on and are no sinks, and the SRAMs' pins are kept apart because the tree is not balanced to them.
set file [open $output w]
puts $file "corner\tclock\tsinks\tkind\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tearly_ps\tlate_ps\tmean_early_ps\tmean_late_ps"
set block [ord::get_db_block]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set delays [dict create register {} sram {}]
  set early [dict create register {} sram {}]
  set late [dict create register {} sram {}]
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set kind [expr {[[[$block findInst [get_full_name $cell]] getMaster] isBlock] ? "sram" : "register"}]
    set pin_early [get_property $pin arrival_min_rise]
    set pin_late [get_property $pin arrival_max_rise]
    dict lappend delays $kind [expr {($pin_early + $pin_late) / 2.0}]
    dict lappend early $kind $pin_early
    dict lappend late $kind $pin_late
  }

  # Write one line for each kind of sink
  foreach kind {register sram} {
    set values [dict get $delays $kind]
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set pin_early [dict get $early $kind]
    set pin_late [dict get $late $kind]
    set line [format "%s\t%s\t%d\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $tag $clock [llength $values] $kind \
      $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$pin_early] [tcl::mathfunc::max {*}$pin_late] \
      [expr {[tcl::mathop::+ {*}$pin_early] / [llength $pin_early]}] [expr {[tcl::mathop::+ {*}$pin_late] / [llength $pin_late]}]]
    puts $file $line
    puts "clock_report: [string map {\t " "} $line]"
  }
}
close $file
puts "clock_report: wrote $output"

# Register file clock pins one by one
# Each pin's arrival, midway between early and late, is given against the register mean of core_clk,
# with its slew: the larger of the late rise and fall slews, at this corner alone.
set register_mean ""
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    continue
  }
  lappend register_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
if {![info exists register_arrivals]} {
  error "clock_report: no register clock pin of core_clk"
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set file_output [file join [file dirname $output] clock_files_$tag.tsv]
set file [open $file_output w]
puts $file "corner\tpin\tdriver\tarrival_ps\toffset_ps\tslew_ps"
set offsets {}
set slews {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set driver ""
    if {[$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[[$other getInst] getMaster] getName]
        }
      }
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend offsets [expr {$arrival - $register_mean}]
    lappend slews $slew
    puts $file [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $tag [get_full_name $pin] $driver $arrival [expr {$arrival - $register_mean}] $slew]
  }
}
close $file
if {![llength $offsets]} {
  error "clock_report: no register file clock pin found"
}
puts [format "clock_report: %s register file clock pins %d, offset from the register mean %.1f to %.1f ps, slew %.1f to %.1f ps" \
  $tag [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
puts "clock_report: wrote $file_output"

# Worst slack at the register files' inputs
# Setup and hold at every data, address and enable pin of each file, in the mode and at the corner
# of this session, leaving out the pins that tie cells hold; a pin without a timed path stops the report; hold at FF is the case that a late file clock pin makes harder.
set inputs_output [file join [file dirname $output] clock_file_inputs_$tag.tsv]
set file [open $inputs_output w]
puts $file "corner\tfile\tpins\tworst_setup_ps\tsetup_pin\tworst_hold_ps\thold_pin"
set worst_setup ""
set worst_hold ""
set pins_read 0
set tied_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set file_setup ""
  set file_hold ""
  set file_pins 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match *clk $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # A pin held by a tie cell carries no path
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      incr tied_pins
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
      error "clock_report: [get_full_name $pin] has no timed slack (setup '$setup', hold '$hold')"
    }
    incr file_pins
    if {$file_setup eq "" || $setup < [lindex $file_setup 0]} {
      set file_setup [list $setup [get_full_name $pin]]
    }
    if {$file_hold eq "" || $hold < [lindex $file_hold 0]} {
      set file_hold [list $hold [get_full_name $pin]]
    }
  }
  if {!$file_pins} {
    error "clock_report: no connected input pin on [$inst getName]"
  }
  incr pins_read $file_pins
  puts $file [format "%s\t%s\t%d\t%.1f\t%s\t%.1f\t%s" $tag [string map {\\ ""} [$inst getName]] $file_pins [lindex $file_setup 0] \
    [lindex $file_setup 1] [lindex $file_hold 0] [lindex $file_hold 1]]
  if {$worst_setup eq "" || [lindex $file_setup 0] < [lindex $worst_setup 0]} {
    set worst_setup $file_setup
  }
  if {$worst_hold eq "" || [lindex $file_hold 0] < [lindex $worst_hold 0]} {
    set worst_hold $file_hold
  }
}
close $file
puts [format "clock_report: %s register file inputs %d pins timed, %d tied off, worst setup slack %.1f ps at %s, worst hold slack %.1f ps at %s" \
  $tag $pins_read $tied_pins [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
puts "clock_report: wrote $inputs_output"
