# Chip-side constraints of the one-instance top

# Create the block's clocks at the top's ports
# The clocks are propagated, as after the chip's tree. With ideal clocks the timer takes the model's
# clock tree delay off every capture edge at the block, and each port slack moves by about 230 ps at SS.
create_clock -name core_clk -period 712.7 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
set_propagated_clock [get_clocks {core_clk cfg_clk}]

# Create the chip's clocks at the block's mean insertion delay
# The chip's tree is balanced to the block's registers, so the chip's registers see each clock that much
# later than the block's clock pin. The early and late means carry the 5% derates of the block's own analysis.
# core_early, core_late, cfg_early and cfg_late are set from the clock report before this file is read.
create_clock -name core_chip -period 712.7
set_clock_latency -min $core_early [get_clocks core_chip]
set_clock_latency -max $core_late [get_clocks core_chip]
set_clock_uncertainty -setup 21 [get_clocks core_chip]
set_clock_uncertainty -hold 8 [get_clocks core_chip]
create_clock -name cfg_chip -period 10000
set_clock_latency -min $cfg_early [get_clocks cfg_chip]
set_clock_latency -max $cfg_late [get_clocks cfg_chip]
set_clock_uncertainty -setup 300 [get_clocks cfg_chip]
set_clock_uncertainty -hold 8 [get_clocks cfg_chip]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Rows in
set_input_delay -clock core_chip -max 285 [get_ports tower_*]
set_input_delay -clock core_chip -min 0 [get_ports tower_*]

# Jets out
set_output_delay -clock core_chip -max 355 [get_ports jet_*]
set_output_delay -clock core_chip -min 0 [get_ports jet_*]

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock cfg_chip -max 4500 $cfg_inputs
set_input_delay -clock cfg_chip -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock cfg_chip -max 4500 $cfg_outputs
set_output_delay -clock cfg_chip -min 0 $cfg_outputs

# Scan ports of chains 0 to 38 and the scan enable
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend scan_core_inputs [get_ports scan_in[$chain]]
    lappend scan_core_outputs [get_ports scan_out[$chain]]
}
set_input_delay -clock core_chip -max [expr {0.4 * 712.7}] $scan_core_inputs
set_input_delay -clock core_chip -min 0 $scan_core_inputs
set_output_delay -clock core_chip -max [expr {0.4 * 712.7}] $scan_core_outputs
set_output_delay -clock core_chip -min 0 $scan_core_outputs

# Scan ports of chain 39
set_input_delay -clock cfg_chip -max 4000 [get_ports scan_in[39]]
set_input_delay -clock cfg_chip -min 0 [get_ports scan_in[39]]
set_output_delay -clock cfg_chip -max 4000 [get_ports scan_out[39]]
set_output_delay -clock cfg_chip -min 0 [get_ports scan_out[39]]

# Resets
# Each reset enters a two-flop synchronizer in the block, so only its setup is timed.
set_input_delay -clock core_chip 0 [get_ports core_rst_n]
set_input_delay -clock cfg_chip -max 4500 [get_ports cfg_rst_n]
set_input_delay -clock cfg_chip -min 0 [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
