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
