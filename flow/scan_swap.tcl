# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: port scan_en has no net"
}
set scan_enable_net [$scan_enable_port getNet]

# Collect the flops before editing the block
set flops {}
set other_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} $master_name]} {
    lappend flops $inst
  } elseif {![regexp {^(ICG|SDFH)} $master_name] && [$master getType] ne "BLOCK"} {
    lappend other_registers "[$inst getName] ($master_name)"
  }
}

# Refuse registers that have no scan twin
if {[llength $other_registers] > 0} {
  puts "scan swap: [llength $other_registers] registers have no scan twin, such as [lrange $other_registers 0 4]"
  error "scan swap: registers other than DFFHQN are left in the netlist"
}
puts "scan swap: [llength $flops] flops to swap"

# Replace each DFFHQN by the SDFH of the same drive and threshold
# The two masters differ in their pin lists, so swapMaster refuses them: each flop is
# rebuilt under its own name, which keeps the register names that equivalence relies on.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master SDFHx${drive}_ASAP7_75t_$flavor for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH, scan_en drives [llength [$scan_enable_net getITerms]] pins"
