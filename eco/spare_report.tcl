# Jet enable ECO, spare cell report

source flow/settings.tcl
set report_file $build_dir/eco1/spare_report.tsv

# Read the finished ECO layout
read_db $build_dir/eco1/finish/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each changed net its pins, pin span and routed length
set report [open $report_file w]
puts $report "net\tdriver\tloads\tspan_um\twire_um"
set listing [open $build_dir/eco1/connect/changed_nets.txt]
set names [split [string trim [read $listing]] \n]
close $listing
set total_wire 0.0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_report: no net $name"
  }
  set driver "-"
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin
    } else {
      lappend loads $pin
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "spare_report: $pin has no shape"
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set total_wire [expr {$total_wire + $length}]
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" $name $driver [join $loads " "] $span $length]
}
close $report
puts [format "spare_report: %d changed nets, %.1f um of wire, in %s" [llength $names] $total_wire $report_file]
