# Flow gate

source flow/settings.tcl
fconfigure stdout -buffering line
set gate_dir $build_dir/check_flow
file mkdir $gate_dir

# Read the arguments
# The arguments arrive in PNR_ARGS: the routed layout (.odb or .def), then the router's DRC reports
# of every routing stage, and optionally -pending FILE in place of signoff/pending.
set words {}
if {[info exists ::env(PNR_ARGS)]} {
  set words $::env(PNR_ARGS)
}
set pending_file signoff/pending
set pending_given 0
set option [lsearch -exact $words -pending]
if {$option >= 0} {
  set pending_file [lindex $words $option+1]
  set pending_given 1
  set words [lreplace $words $option $option+1]
}
set layout [lindex $words 0]
set router_reports [lrange $words 1 end]
if {$layout eq "" || ![file exists $layout] || [llength $router_reports] == 0 || $pending_file eq ""} {
  puts "check_flow: FAIL arguments: a readable layout, the router's reports and a pending file are needed, got '$words'"
  exit 1
}

# Count and print the results
set items {constraints unmatched placement macros power_grid supply_pins unrouted router_drc setup hold}
set passed 0
set failed 0
set pending 0
set pending_rows {}

proc judge {item pass figure} {
  set key $::top:flow:$item
  if {$pass} {
    if {[dict exists $::pending_rows $key]} {
      puts "check_flow: FAIL $item: $figure, but $::pending_file still lists $key"
      incr ::failed
    } else {
      puts "check_flow: PASS $item: $figure"
      incr ::passed
    }
    return
  }
  dict for {pattern reason} $::pending_rows {
    if {[string match $pattern $key]} {
      puts "check_flow: PENDING $item: $figure ($pattern: $reason)"
      incr ::pending
      return
    }
  }
  puts "check_flow: FAIL $item: $figure"
  incr ::failed
}

proc first_of {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return ", first [join [lrange $names 0 4] {, }]"
}

proc broken {item message} {
  puts "check_flow: FAIL $item: the check could not run: $message"
  incr ::failed
}

# Read the pending list
# A missing list leaves nothing pending. A line that is not a key followed by its reason fails the gate.
if {[file exists $pending_file]} {
  set source [open $pending_file]
  set number 0
  foreach line [split [read $source] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      puts "check_flow: FAIL pending: line $number of $pending_file is not a key and a reason: '$line'"
      incr failed
      continue
    }
    if {[string match "$top:flow:*" $key] && [string first * $key] < 0
        && [string range $key [string length "$top:flow:"] end] ni $items} {
      puts "check_flow: FAIL pending: line $number of $pending_file names no item of this gate: $key"
      incr failed
      continue
    }
    dict set pending_rows $key [string trim $reason]
  }
  close $source
  puts "check_flow: [dict size $pending_rows] rows read from $pending_file"
} elseif {$pending_given} {
  puts "check_flow: FAIL pending: no file $pending_file"
  incr failed
} else {
  puts "check_flow: no $pending_file, so nothing is pending"
}

# Load the routed design at both corners
puts "check_flow: reading $layout"
read_corner_libraries {slow fast}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set_layer_resistance
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints of both modes
# A lookup that matches nothing only warns while the constraints are read, so their output is kept and searched.
# The shift mode gets its scenes before its constraints, so that they are read with the corners in place.
puts "check_flow: reading constraints/func.sdc and constraints/shift.sdc"
set ::clock_tree_built 1
set read_errors {}
set unmatched {}
foreach mode {func shift} {
  if {$mode eq "shift"} {
    set_mode shift
    define_scene shift_slow -mode shift -liberty $lib_files(slow)
    define_scene shift_fast -mode shift -liberty $lib_files(fast)
  }
  set sdc_output ""
  if {[catch {with_output_to_variable sdc_output [list read_sdc -mode $mode constraints/$mode.sdc]} message]} {
    lappend read_errors "$mode: $message"
  }
  puts -nonewline $sdc_output
  foreach line [split $sdc_output \n] {
    if {[string match "* not found*" $line]} {
      regsub {^\s*\[[A-Z]+ [A-Z]+-[0-9]+\]\s*} $line {} line
      regexp {^(.*? not found\.)} $line -> line
      lappend unmatched "$mode: $line"
    }
  }
}
set_mode func

# Check that every endpoint is constrained
# Each finding of the constraint check counts, in either mode. Input ports that drive nothing are
# left out: they start no path, but the timer still lists them as unconstrained endpoints.
proc drives_nothing {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getIoType] ne "INPUT"} {
    return 0
  }
  set net [$port getNet]
  expr {$net eq "NULL" || [$net getITermCount] == 0}
}

if {[catch {
  if {[llength $read_errors]} {
    error [join $read_errors "; "]
  }
  set findings 0
  set details {}
  set listed {}
  set unloaded {}
  foreach mode {func shift} {
    set_mode $mode
    set report_file $gate_dir/check_setup_$mode.rpt
    check_setup -verbose > $report_file
    set source [open $report_file]
    set warnings {}
    foreach line [split [read $source] \n] {
      if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+?)\.?$} $line -> count what]} {
        lappend warnings [list $count $what {}]
      } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [llength $warnings]} {
        lset warnings end 2 [concat [lindex $warnings end 2] [list $name]]
      } elseif {[string trim $line] ne ""} {
        close $source
        error "unread line in $report_file: '$line'"
      }
    }
    close $source
    foreach warning $warnings {
      lassign $warning count what names
      if {[llength $names] != $count} {
        error "$report_file lists [llength $names] of $count $what"
      }
      if {[string match "unconstrained endpoint*" $what]} {
        set kept {}
        foreach name $names {
          if {[drives_nothing $name]} {
            lappend unloaded $name
          } else {
            lappend kept $name
          }
        }
        set names $kept
      }
      if {[llength $names]} {
        incr findings [llength $names]
        lappend details "[llength $names] $what in $mode"
        lappend listed {*}[lmap name $names {list $mode $name}]
      }
    }
  }
  set_mode func
  set unloaded [lsort -unique $unloaded]
  judge constraints [expr {$findings == 0}] \
    "$findings findings[join [linsert $details 0 {}] {, }][first_of [lmap entry $listed {join $entry { }}]], [llength $unloaded] input ports that drive nothing left out"
} message]} {
  broken constraints $message
}

# Check that every constraint matches something
if {[llength $read_errors]} {
  broken unmatched [join $read_errors "; "]
} else {
  judge unmatched [expr {[llength $unmatched] == 0}] "[llength $unmatched] lookups matched nothing[first_of $unmatched]"
}

# Check the placement
# The placer's report holds one shape for each fault, under the names of their kinds.
file delete -force $gate_dir/placement.rpt
if {[catch {check_placement -verbose -report_file_name $gate_dir/placement.rpt} message]} {
  set figure "illegal ($message)"
  if {[file exists $gate_dir/placement.rpt]} {
    set source [open $gate_dir/placement.rpt]
    set text [read $source]
    close $source
    set kinds [lmap {match kind} [regexp -all -inline {"([A-Za-z_]+)": \{"description"} $text] {set kind}]
    set figure "illegal, [regexp -all {"shape"} $text] in all ([join $kinds {, }])"
  }
  judge placement 0 "$figure, see $gate_dir/placement.rpt"
} else {
  judge placement 1 "every instance legal"
}

# Find the L of the die
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
                         [list [$die xMin] [$die yMax]] [list [$die xMax] [$die yMax]]] {
      if {$corner ni $points} {
        lassign $corner corner_x corner_y
        set notch [list [expr {min($x, $corner_x)}] [expr {min($y, $corner_y)}] \
                        [expr {max($x, $corner_x)}] [expr {max($y, $corner_y)}]]
      }
    }
  }
}

# Check the macros
# A macro must lie inside the L and clear of the others, with its origin on the row sites and
# each signal pin on a track of its layer.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc on_track {grid direction center} {
  if {$direction eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
  } else {
    set patterns [$grid getNumGridPatternsX]
  }
  for {set index 0} {$index < $patterns} {incr index} {
    if {$direction eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY $index] origin count step
    } else {
      lassign [$grid getGridPatternX $index] origin count step
    }
    set offset [expr {$center - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

if {[catch {
  set row [lindex [$block getRows] 0]
  set row_x [lindex [$row getOrigin] 0]
  set site_width [[$row getSite] getWidth]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
      lappend faults "$name unplaced"
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]
        || ([llength $notch] && [overlaps $box $notch])} {
      lappend faults "$name outside the L"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] > 0 && [$other isPlaced]} {
        set other_box [$other getBBox]
        if {[overlaps $box [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
          lappend faults "$name overlaps [$other getName]"
        }
      }
    }
    lassign [$inst getLocation] x y
    if {($x - $row_x) % $site_width != 0} {
      lappend faults "$name off the site grid at x [expr {double($x) / $dbu}]"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
          set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {$grid eq "NULL" || ![on_track $grid [$layer getDirection] $center]} {
          incr off_track
        }
      }
    }
    if {$off_track} {
      lappend faults "$name with $off_track pins off the tracks"
    }
  }
  judge macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    "[llength $macros] macros, [llength $faults] faults[first_of $faults]"
} message]} {
  broken macros $message
}

# Check the supply grid
if {[catch {
  set supply_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply_nets $net
    }
  }
  set types [lsort -unique [lmap net $supply_nets {$net getSigType}]]
  if {$types ne {GROUND POWER}} {
    error "no power and ground nets, found '[lmap net $supply_nets {$net getName}]'"
  }
  set faults {}
  foreach net $supply_nets {
    set name [$net getName]
    if {[catch {check_power_grid -net $name -error_file $gate_dir/power_grid_$name.rpt} message]} {
      lappend faults "$name: $message"
    }
  }
  judge power_grid [expr {[llength $faults] == 0}] \
    "[llength $supply_nets] supply nets [join [lmap net $supply_nets {$net getName}] { }], [llength $faults] not joined[first_of $faults]"
} message]} {
  broken power_grid $message
}

# Check that every supply pin is connected
# Each instance's power pin must be on a power net and each ground pin on a ground net.
if {[catch {
  set supply_pins_of [dict create]
  set connected 0
  set faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins_of $master_name]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend pins [$mterm getName] [$mterm getSigType]
        }
      }
      dict set supply_pins_of $master_name $pins
    }
    foreach {pin type} [dict get $supply_pins_of $master_name] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/$pin"
      } else {
        incr connected
      }
    }
  }
  judge supply_pins [expr {$connected > 0 && [llength $faults] == 0}] \
    "$connected connected, [llength $faults] not[first_of $faults]"
} message]} {
  broken supply_pins $message
}

# Check that every net is routed
# A net with two pins or more must have a wire.
if {[catch {
  set routed 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  judge unrouted [expr {$routed > 0 && [llength $unrouted] == 0}] \
    "$routed nets routed, [llength $unrouted] without a wire[first_of $unrouted]"
} message]} {
  broken unrouted $message
}

# Count the router's violations
# Each violation opens with its type, followed by the nets and the box it lies on. A report newer
# than the layout comes from a later routing run, and the router rewrites it while it works.
if {[catch {
  set violations 0
  set counts {}
  set missing {}
  foreach report $router_reports {
    if {![file exists $report]} {
      lappend missing $report
      continue
    }
    if {[file mtime $report] > [file mtime $layout]} {
      error "$report was written after $layout, so it belongs to another run"
    }
    set source [open $report]
    set count 0
    foreach line [split [read $source] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      } elseif {![regexp {^\s+(srcs:|bbox =|$)} $line] && $line ne ""} {
        close $source
        error "unread line in $report: '$line'"
      }
    }
    close $source
    incr violations $count
    lappend counts "$count in $report"
  }
  if {[llength $missing]} {
    lappend counts "no report [join $missing {, }]"
    error [join $counts {, }]
  }
  judge router_drc [expr {$violations == 0}] "$violations violations ([join $counts {, }])"
} message]} {
  broken router_drc $message
}

# Time the extracted wires
# Options that only the router's own extractor takes come from the tool hook named in PNR_HOOK.
set extraction_options {}
if {[info exists ::env(PNR_HOOK)]} {
  source $::env(PNR_HOOK)
}
set timing_error ""
if {[catch {
  if {[llength $read_errors]} {
    error "the constraints were not read"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_options
  write_spef $gate_dir/routed.spef
  read_spef $gate_dir/routed.spef
} message]} {
  set timing_error $message
}

# Check setup and hold slack
# Both modes are timed at the slow and the fast corner, and the worst of all four counts.
foreach {item side} {setup max hold min} {
  if {$timing_error ne ""} {
    broken $item $timing_error
    continue
  }
  if {[catch {
    set worst {}
    set total {}
    foreach mode {func shift} {
      set_mode $mode
      with_output_to_variable worst_text [list report_worst_slack -$side -digits 2]
      with_output_to_variable total_text [list report_tns -$side -digits 2]
      if {![regexp [format {worst slack %s (-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $side] $worst_text -> slack]
          || ![regexp [format {tns %s (-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)} $side] $total_text -> negative]} {
        error "no slack read from '[string trim $worst_text]' and '[string trim $total_text]'"
      }
      lappend worst $slack
      lappend total $negative
    }
    set_mode func
    set slack [tcl::mathfunc::min {*}$worst]
    set negative [tcl::mathfunc::min {*}$total]
    judge $item [expr {$slack >= 0}] "worst slack $slack ps, total negative slack $negative ps (func and shift, slow and fast)"
  } message]} {
    broken $item $message
  }
}

# Report the total
puts "check_flow: $passed passed, $failed failed, $pending pending"
if {$failed > 0} {
  exit 1
}
