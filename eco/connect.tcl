# Jet enable ECO, connections

source flow/settings.tcl
set base_db $build_dir/finish/$top.odb
set stage_dir $build_dir/eco1/connect
file mkdir $stage_dir

# Load release 1.3's finished layout
read_db $base_db
set block [ord::get_db_block]

# Find an instance, a pin's net and a pin's driving cell
proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}
proc driver_of {net master} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match $master [[$inst getMaster] getName]]} {
        error "eco1: [$net getName] is driven by [[$inst getMaster] getName], not $master"
      }
      return $inst
    }
  }
  error "eco1: [$net getName] has no driving cell"
}

# Find the register port's terms
# Each term is reached from a register of the configuration block, and the master of every cell on the
# way is checked, so a changed base layout stops the script instead of wiring the wrong net.
set flow_enable [instance {u_cfg_regs.flow_enable$_DFFE_PP_}]
set flow_mux [driver_of [pin_net $flow_enable D] AO221x1_ASAP7_75t_*]
set control_load [pin_net $flow_mux B2]
set control_hold [pin_net $flow_mux A2]
set core_reset [pin_net $flow_mux C]
set control_load_gate [driver_of $control_load AO21x1_ASAP7_75t_*]
set control_address [pin_net $control_load_gate A2]
set write_data_2 [pin_net [instance {u_cfg_bridge.request_wdata\[2\]$_DFFE_PP_}] QN]

set read_data_0 [instance {u_cfg_regs.read_data\[0\]$_DFFE_PP_}]
set read_mux_0 [driver_of [pin_net $read_data_0 D] AO32x1_ASAP7_75t_*]
set read_access [pin_net $read_mux_0 B1]
set read_value_0 [driver_of [pin_net $read_mux_0 B2] OR3x1_ASAP7_75t_*]
set id_address [pin_net $read_value_0 A]
driver_of $id_address AND5x1_ASAP7_75t_R

set read_data_1 [instance {u_cfg_regs.read_data\[1\]$_DFFE_PP_}]
set read_mux_1 [driver_of [pin_net $read_data_1 D] AO32x1_ASAP7_75t_*]
set read_value_1 [pin_net $read_mux_1 B1]

set read_data_2 [instance {u_cfg_regs.read_data\[2\]$_DFFE_PP_}]
set read_next_2 [pin_net $read_data_2 D]
driver_of $read_next_2 AO32x1_ASAP7_75t_*

# Find the sequencer's term
set send_allowed [instance {u_sequencer.send_allowed$_DFFE_PP_}]
set send_mux [driver_of [pin_net $send_allowed D] AO32x1_ASAP7_75t_*]
set send_hold [pin_net $send_mux B2]
set send_load_n [pin_net $send_mux A3]
driver_of $send_load_n INVxp33_ASAP7_75t_R

# Take the two spare groups
set port_group spare_g44
set send_group spare_g39
foreach group [list $port_group $send_group] {
  foreach kind {nand2_0 nand2_1 nor2_0 nor2_1 tie inv_0 inv_1 buf_0 buf_1 aoi22 oai22 xor2 flop} {
    set spare($group,$kind) [instance ${group}_$kind]
  }
}
set port_low [pin_net $spare($port_group,tie) L]
set send_low [pin_net $spare($send_group,tie) L]
set jet_enable_n [pin_net $spare($port_group,flop) QN]

# Record the nets before the change
set changed_nets [list $control_hold $write_data_2 $control_load $core_reset $jet_enable_n $read_value_1 $id_address \
                    $read_access $control_address $read_next_2 $send_hold $send_load_n $port_low $send_low]

# Wire a spare cell's pins
# Each pin is taken off its old net first, so a used gate's inputs leave the tie net. The spare gates
# and tie nets are dont_touch, which only lifts for the change itself.
set used {}
proc wire_pins {inst pins} {
  if {[string match spare_g* [$inst getName]]} {
    lappend ::used [$inst getName]
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set old_keep [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_keep
    }
    set net_keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_keep
  }
  $inst setDoNotTouch $keep
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::changed_nets $net
  return $net
}

# Build the jet enable register
# The spare flop holds jet_enable and its QN gives the complement. The OAI22 picks the write data on a
# CONTROL write or a reset and keeps the register otherwise, and the NOR2 and inverter force 1 in reset.
set jet_enable_mux [new_net eco1_jet_enable_mux]
set jet_enable_set_n [new_net eco1_jet_enable_set_n]
set jet_enable_next [new_net eco1_jet_enable_next]
wire_pins $spare($port_group,oai22) [list A1 $control_hold A2 $write_data_2 B1 $control_load B2 $jet_enable_n Y $jet_enable_mux]
wire_pins $spare($port_group,nor2_0) [list A $jet_enable_mux B $core_reset Y $jet_enable_set_n]
wire_pins $spare($port_group,inv_0) [list A $jet_enable_set_n Y $jet_enable_next]
wire_pins $spare($port_group,flop) [list D $jet_enable_next]

# Change the design revision from 0x01 to 0x02
# ID is the only register at address 0, so its decode can be taken out of read bit 0 and XORed into bit 1.
set id_bit_1 [new_net eco1_id_bit_1]
wire_pins $read_value_0 [list A $port_low]
wire_pins $spare($port_group,xor2) [list A $read_value_1 B $id_address Y $id_bit_1]
wire_pins $read_mux_1 [list B1 $id_bit_1]

# Read jet_enable as CONTROL bit 2
# A read access loads the read data register, so the term is ORed after the hold mux.
set control_read_n [new_net eco1_control_read_n]
set control_bit_2 [new_net eco1_control_bit_2]
set read_next_2_n [new_net eco1_read_next_2_n]
set read_next_2_eco [new_net eco1_read_next_2]
wire_pins $spare($port_group,nand2_0) [list A $read_access B $control_address Y $control_read_n]
wire_pins $spare($port_group,nor2_1) [list A $control_read_n B $jet_enable_n Y $control_bit_2]
wire_pins $spare($port_group,aoi22) [list A1 $read_next_2 A2 $read_next_2 B1 $control_bit_2 B2 $control_bit_2 Y $read_next_2_n]
wire_pins $spare($port_group,inv_1) [list A $read_next_2_n Y $read_next_2_eco]
wire_pins $read_data_2 [list D $read_next_2_eco]

# Carry jet_enable's complement to the sequencer
set jet_enable_far [new_net eco1_jet_enable_n_far]
wire_pins $spare($port_group,buf_1) [list A $jet_enable_n Y $jet_enable_far]

# Gate the send decision
# send_allowed loads when the mux's A3 is high, so A3 becomes the load AND jet_enable.
set send_load [new_net eco1_send_load]
wire_pins $spare($send_group,nor2_0) [list A $send_hold B $jet_enable_far Y $send_load]
wire_pins $send_mux [list A3 $send_load]

# Take the wires off every changed net
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# List the changed nets and the spare cells used
set listing [open $stage_dir/changed_nets.txt w]
foreach net $changed_nets {
  puts $listing [$net getName]
}
close $listing
set listing [open $stage_dir/spares_used.txt w]
puts $listing [join [lsort -unique $used] \n]
close $listing
puts "eco1: [llength $changed_nets] changed nets, [llength [lsort -unique $used]] spare cells used: [lsort -unique $used]"
puts "eco1: [$send_load_n getName] keeps its driver [[driver_of $send_load_n INVxp33_ASAP7_75t_*] getName] and has no load"

# Write the connected, partly unrouted layout
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
