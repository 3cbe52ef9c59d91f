# Finish

source flow/settings.tcl
set stage_dir $build_dir/finish
file mkdir $stage_dir

# Load the repaired design
read_corner_libraries {slow fast}
read_db $build_dir/eco/7_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_layer_resistance

# Fill the rows with decap and filler
# Decap goes in only now, after the last repair, because decap placed earlier would take the sites
# that the route stage's hold repair and the ECO stage legalize into. The widest cells are taken
# first, so plain filler is left only for gaps narrower than the four sites of DECAPx1. Each
# threshold voltage has its own implant layer, so every flavor is offered.
set decaps {}
foreach size {10 6 4 2 1} {
  foreach flavor {R L SL} {
    lappend decaps DECAPx${size}_ASAP7_75t_$flavor
  }
}
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement [concat $decaps $fillers]
global_connect

# Read the boxes and sources of a router DRC report
proc read_violations {report_file} {
  set violations {}
  set source [open $report_file]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
      lappend violations [dict create type [string trim $type] sources {} box {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set last [lindex $violations end]
      dict set last sources [string trim $sources]
      lset violations end $last
    } elseif {[regexp {bbox = \(\s*(-?[0-9]+(?:\.[0-9]+)?),\s*(-?[0-9]+(?:\.[0-9]+)?)\s*\) - \(\s*(-?[0-9]+(?:\.[0-9]+)?),\s*(-?[0-9]+(?:\.[0-9]+)?)\s*\)} $line -> x1 y1 x2 y2]} {
      set last [lindex $violations end]
      dict set last box [list $x1 $y1 $x2 $y2]
      lset violations end $last
    } elseif {[string trim $line] ne ""} {
      close $source
      error "finish: unread line in $report_file: '$line'"
    }
  }
  close $source
  return $violations
}

# Check the filled design
# The decap cells' M1 shapes were not there when the wires beside them were routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set decap_masters {}
foreach name $decaps {
  lappend decap_masters [[ord::get_db] findMaster $name]
}
file delete -force $stage_dir/fill_drc.rpt $stage_dir/finish_drc.rpt
drt::check_drc -output_file $stage_dir/fill_drc.rpt
set violations [read_violations $stage_dir/fill_drc.rpt]
puts "finish: [llength $violations] router DRC violations with decap in"

# Swap every decap that a violation touches for plain filler
# A decap touches a violation when its outline meets the violation's box or the report names it.
set swapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $decap_masters} {
    continue
  }
  set box [$inst getBBox]
  foreach violation $violations {
    set touched [expr {[string first "inst:[$inst getName]" [dict get $violation sources]] >= 0}]
    if {[llength [dict get $violation box]] == 4} {
      lassign [dict get $violation box] x1 y1 x2 y2
      if {[$box xMin] <= round($x2 * $dbu) && [$box xMax] >= round($x1 * $dbu)
          && [$box yMin] <= round($y2 * $dbu) && [$box yMax] >= round($y1 * $dbu)} {
        set touched 1
      }
    }
    if {$touched} {
      lappend swapped $inst
      break
    }
  }
}
foreach inst $swapped {
  odb::dbInst_destroy $inst
}
filler_placement $fillers
global_connect
puts "finish: [llength $swapped] decap cells swapped for filler"

# Check again
# This report is written before the database, so the flow's own check reads it as final.
drt::check_drc -output_file $stage_dir/finish_drc.rpt
puts "finish: [llength [read_violations $stage_dir/finish_drc.rpt]] router DRC violations after the swap"
check_placement -verbose

# Check antennas
check_antennas -report_file $stage_dir/antenna.rpt

# Write the final design
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog -remove_cells [concat $decaps $fillers] $stage_dir/$top.v

# Count cells by threshold voltage
set block [ord::get_db_block]
foreach flavor {R L SL} {
  set flavor_count($flavor) 0
}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
    incr flavor_count($flavor)
    incr logic_cells
  }
}
puts [format "finish: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $logic_cells \
  [expr {100.0 * $flavor_count(R) / $logic_cells}] [expr {100.0 * $flavor_count(L) / $logic_cells}] \
  [expr {100.0 * $flavor_count(SL) / $logic_cells}]]

# Make a run-time copy of the layout technology
# KLayout reads LEF paths in the technology file relative to the DEF, so the copy names them in full.
set technology [open $platform_dir/KLayout/asap7.lyt]
set text [read $technology]
close $technology
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $text $lef_entries text
regsub {<base-path>.*</base-path>} $text "<base-path>[file normalize $platform_dir/KLayout]</base-path>" text
set technology [open $stage_dir/klayout.lyt w]
puts -nonewline $technology $text
close $technology

# Merge the cell layouts into the routed DEF
# The register file has no layout in the kit, so it stays an empty cell of its LEF outline.
set cell_gds {}
foreach flavor {R L SL} {
  lappend cell_gds [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_128x64}
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $stage_dir/$top.def] \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=[file normalize $stage_dir/$top.gds] -rd tech_file=[file normalize $stage_dir/klayout.lyt] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $stage_dir/$top.gds"
