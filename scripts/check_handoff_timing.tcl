# Hand-off timing read-back

source flow/settings.tcl
lassign $::env(PNR_ARGS) mode tag netlist spef sdc reference figures tolerance liberty_dir
set corner_of_tag {SS slow TT typical FF fast}
if {$liberty_dir eq "" || ![dict exists $corner_of_tag $tag]} {
  error "handoff_check: arguments are MODE SS|TT|FF NETLIST SPEF SDC REFERENCE FIGURES TOLERANCE_PS LIBERTY_DIR"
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

# Fail on every warning or error among the lines of a read
proc judge_read {what text} {
  set problems [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
  foreach line $problems {
    miss "$what: $line"
  }
  if {![llength $problems]} {
    say "$what: no warnings"
  }
}

say "mode $mode at $tag ([dict get $corner_of_tag $tag]), tolerance $tolerance ps"

# Check that the constraints stand alone
set file [open $sdc]
set sdc_text [read $file]
close $file
set leaning [lsearch -all -inline -regexp [split $sdc_text \n] {^\s*(source|package|load|read_sdc|include)\s|/opt/|at_mean_arrival|::env}]
foreach line $leaning {
  miss "$sdc leans on another file: [string range $line 0 120]"
}
if {![llength $leaning]} {
  say "$sdc sources no file"
}

# Load the netlist at this corner
# A library of the kit is read from its copy in LIBERTY_DIR where the read-back keeps one.
foreach lib $lib_files([dict get $corner_of_tag $tag]) {
  set copy [file join $liberty_dir [file tail $lib]]
  read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_verilog $netlist
link_design $top
say "linked $netlist: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# Read the parasitics and the constraints
judge_read "read_spef $spef" [captured read_spef $spef]
judge_read "read_sdc $sdc" [captured read_sdc $sdc]
say "[llength [all_clocks]] clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Time as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Find unconstrained endpoints
# An input that drives nothing is listed too. It has no path, so it is counted apart and not as a miss.
set text [captured check_setup -unconstrained_endpoints -verbose]
set unread {}
set unconstrained {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
      lappend unread $name
    } else {
      lappend unconstrained $name
    }
  } elseif {[string trim $line] ne ""} {
    set listing 0
    if {[regexp {(?i)warning|error} $line]} {
      miss "check_setup: $line"
    }
  }
}
say "[llength $unread] unread inputs, which drive nothing: [lrange $unread 0 3][expr {[llength $unread] > 4 ? { ...} : {}}]"
foreach name $unconstrained {
  miss "unconstrained endpoint $name"
}
if {![llength $unconstrained]} {
  say "no unconstrained endpoint"
}

# Read the worst slacks
proc worst {side} {
  set text [captured report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $text -> slack]} {
    error "handoff_check: no worst slack in '$text'"
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
say [format "worst setup %+.2f ps, hold %+.2f ps" $setup $hold]

# Read the port slacks by interface
set groups [dict create \
  tower_inputs [get_ports {tower_*}] \
  jet_outputs [get_ports {jet_*}] \
  register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}] \
  register_outputs [get_ports {cfg_ack cfg_rdata[*]}]]
set output [open $figures w]
puts $output "figure\tvalue_ps"
puts $output "setup\t$setup"
puts $output "hold\t$hold"
dict for {group ports} $groups {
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
    if {![llength $slacks]} {
      miss "no $word slack on any of the $group"
      continue
    }
    set value [tcl::mathfunc::min {*}$slacks]
    puts $output "${group}_$word\t$value"
    say [format "%-17s %-5s %+9.2f ps over %d ports" $group $word $value [llength $slacks]]
  }
}

# Read each interface's reference pin
# The model check gives the top's chip-side clocks these arrivals, so that both readings time the ports
# against the same clock edge. OpenSTA takes the late arrival for setup and the early one for hold.
set reference_of {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_(?:input|output)_delay\s.*\[get_ports\s+\{([^\}]+)\}\]\s*$} $line -> port]} {
    continue
  }
  set pin ""
  regexp {\s-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> pin
  dict lappend reference_of [string trim $port] [string trim $pin]
}
dict for {group ports} $groups {
  set pins {}
  set bare 0
  foreach port $ports {
    set name [get_full_name $port]
    set found [expr {[dict exists $reference_of $name] ? [dict get $reference_of $name] : {""}}]
    if {"" in $found} {
      incr bare
    }
    lappend pins {*}[lsearch -all -inline -not -exact $found ""]
  }
  set pins [lsort -unique $pins]
  if {$bare || [llength $pins] != 1} {
    miss "$group: $bare ports without a reference pin and [llength $pins] reference pins, where the top takes one"
    continue
  }
  set pin [get_pins [lindex $pins 0]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    miss "$group: no clock arrival at the reference pin [lindex $pins 0]"
    continue
  }
  puts $output "${group}_reference_early\t$early"
  puts $output "${group}_reference_late\t$late"
  say [format "%-17s reference %s, early %.2f ps, late %.2f ps" $group [lindex $pins 0] $early $late]
}
close $output

# Compare with sign-off
set found 0
set file [open $reference]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*#} $line] || [llength $line] != 4} {
    continue
  }
  lassign $line row_mode row_tag signed_setup signed_hold
  if {$row_mode ne $mode || $row_tag ne $tag} {
    continue
  }
  set found 1
  foreach word {setup hold} signed [list $signed_setup $signed_hold] read_back [list $setup $hold] {
    set apart [expr {$read_back - $signed}]
    say [format "%s: sign-off %+.2f ps, read-back %+.2f ps, %+.2f ps apart" $word $signed $read_back $apart]
    if {abs($apart) > $tolerance} {
      miss [format "%s read back %+.2f ps from sign-off, over %.1f ps" $word $apart $tolerance]
    }
  }
}
close $file
if {!$found} {
  miss "$reference has no row for $mode $tag"
}

# Verdict
if {[llength $misses]} {
  say "timing $mode $tag FAIL, [llength $misses] misses"
  exit 1
}
say "timing $mode $tag PASS"
