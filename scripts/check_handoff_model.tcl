# Hand-off timing model in a one-instance top

source flow/settings.tcl
lassign $::env(PNR_ARGS) tag model top_netlist top_sdc clock_report flat_figures tolerance liberty_dir
set corner_of_tag {SS slow TT typical FF fast}
if {$liberty_dir eq "" || ![dict exists $corner_of_tag $tag]} {
  error "handoff_check: arguments are SS|TT|FF MODEL.lib TOP.v TOP.sdc CLOCK_REPORT FLAT_FIGURES TOLERANCE_PS LIBERTY_DIR"
}
set misses {}

proc say {text} {
  puts "handoff_check: $text"
  flush stdout
}

proc miss {text} {
  lappend ::misses $text
  say "MISS $text"
}

# Run a command and return what it printed
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    append text "\nError: $message"
  }
  return $text
}

# Read a table of tab-separated columns with a header line
proc read_table {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $file] \n] ""]
  close $file
  set header [split [lindex $lines 0] \t]
  return [lmap line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    set row
  }]
}

say "model $model at $tag, tolerance $tolerance ps"

# Take the flat figures and each interface's reference arrival
set flat {}
foreach row [read_table $flat_figures] {
  dict set flat [dict get $row figure] [dict get $row value_ps]
}
set reference_groups {tower_inputs core_in register_inputs cfg_in jet_outputs core_out register_outputs cfg_out}
foreach {group prefix} $reference_groups {
  foreach side {early late} {
    if {![dict exists $flat ${group}_reference_$side]} {
      miss "$flat_figures has no ${group}_reference_$side"
      continue
    }
    set ${prefix}_$side [dict get $flat ${group}_reference_$side]
  }
}
if {[llength $misses]} {
  say "model $tag FAIL, [llength $misses] misses"
  exit 1
}
say [format "reference arrival, early and late: core_clk in %.2f and %.2f ps, out %.2f and %.2f ps" \
  $core_in_early $core_in_late $core_out_early $core_out_late]
say [format "reference arrival, early and late: cfg_clk in %.2f and %.2f ps, out %.2f and %.2f ps" \
  $cfg_in_early $cfg_in_late $cfg_out_early $cfg_out_late]

# Take the mean insertion delay of each clock
foreach row [read_table $clock_report] {
  if {[dict get $row corner] eq $tag && [dict get $row kind] eq "register"} {
    set mean_early([dict get $row clock]) [dict get $row mean_early_ps]
    set mean_late([dict get $row clock]) [dict get $row mean_late_ps]
  }
}
foreach clock {core_clk cfg_clk} {
  if {![info exists mean_early($clock)]} {
    error "handoff_check: $clock_report has no register line of $clock at $tag"
  }
}
say "mean insertion delay, early and late: core_clk $mean_early(core_clk) and $mean_late(core_clk) ps,\
  cfg_clk $mean_early(cfg_clk) and $mean_late(cfg_clk) ps"

# Load the top with the block's model
foreach lib $lib_files([dict get $corner_of_tag $tag]) {
  set copy [file join $liberty_dir [file tail $lib]]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
set text [captured read_liberty $model]
foreach line [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}] {
  miss "read_liberty $model: $line"
}
read_verilog $top_netlist
link_design handoff_top
set instances [get_cells *]
say "linked handoff_top: [llength $instances] instance of [get_property [lindex $instances 0] ref_name]"

# Read the chip-side constraints
set text [captured read_sdc $top_sdc]
set problems [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
foreach line $problems {
  miss "read_sdc $top_sdc: $line"
}
if {![llength $problems]} {
  say "read_sdc $top_sdc: no warnings"
}

# Read the worst port slack of each interface
set groups [dict create \
  tower_inputs [get_ports {tower_*}] \
  jet_outputs [get_ports {jet_*}] \
  register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}] \
  register_outputs [get_ports {cfg_ack cfg_rdata[*]}]]
proc port_slacks {} {
  set worst {}
  dict for {group ports} $::groups {
    foreach side {max min} word {setup hold} {
      set slacks {}
      foreach port $ports {
        # Skip an input that drives nothing, because OpenSTA gives it a slack with no path behind it.
        if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
          continue
        }
        set slack [get_property $port slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend slacks $slack
        }
      }
      if {[llength $slacks]} {
        dict set worst ${group}_$word [tcl::mathfunc::min {*}$slacks]
      }
    }
  }
  return $worst
}

# Compare the port slacks with the flat analysis
set top_slacks [port_slacks]
dict for {group ports} $groups {
  foreach word {setup hold} {
    if {![dict exists $top_slacks ${group}_$word]} {
      miss "no $word slack on any of the $group at the top"
      continue
    }
    set value [dict get $top_slacks ${group}_$word]
    if {![dict exists $flat ${group}_$word]} {
      miss "$flat_figures has no ${group}_$word"
      continue
    }
    set flat_value [dict get $flat ${group}_$word]
    set apart [expr {$value - $flat_value}]
    say [format "%-17s %-5s flat %+9.2f ps, top %+9.2f ps, %+6.2f ps apart" $group $word $flat_value $value $apart]
    if {abs($apart) > $tolerance} {
      miss [format "%s %s at the top is %+.2f ps from the flat analysis, over %.1f ps" $group $word $apart $tolerance]
    }
  }
}

# Read the top again against the mean insertion delay
# This is the clock that the integration notes ask for, with the early mean as the min latency and the late
# mean as the max on both sides. Its difference from the first reading moves the clock only, and shows how
# far the flat port slacks are optimistic against such a clock. It is reported and not judged.
foreach clock {core cfg} {
  foreach direction {in out} {
    set_clock_latency -min $mean_early(${clock}_clk) [get_clocks ${clock}_chip_$direction]
    set_clock_latency -max $mean_late(${clock}_clk) [get_clocks ${clock}_chip_$direction]
  }
}
set mean_slacks [port_slacks]
dict for {group ports} $groups {
  foreach word {setup hold} {
    if {[dict exists $mean_slacks ${group}_$word] && [dict exists $flat ${group}_$word]} {
      set value [dict get $mean_slacks ${group}_$word]
      set flat_value [dict get $flat ${group}_$word]
      say [format "%-17s %-5s flat %+9.2f ps, top at the mean %+9.2f ps, %+6.2f ps apart, not judged" \
        $group $word $flat_value $value [expr {$value - $flat_value}]]
    }
  }
}

# Verdict
if {[llength $misses]} {
  say "model $tag FAIL, [llength $misses] misses"
  exit 1
}
say "model $tag PASS"
