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

# Create the chip's clocks at the reference register's arrival
# The hand-off SDC times each port against one register's clock pin, and OpenSTA takes that pin's late
# arrival for setup and its early arrival for hold. The chip's clocks get the same edges, so that the top
# differs from the flat analysis by the model only. The check sets core_in_early, core_in_late and the
# others from the flat run of the same corner before this file is read.
create_clock -name core_chip_in -period 712.7
set_clock_latency -min $core_in_early [get_clocks core_chip_in]
set_clock_latency -max $core_in_late [get_clocks core_chip_in]
create_clock -name cfg_chip_in -period 10000
set_clock_latency -min $cfg_in_early [get_clocks cfg_chip_in]
set_clock_latency -max $cfg_in_late [get_clocks cfg_chip_in]

# Create the output clocks the other way round
# OpenSTA takes a capturing clock's min latency for setup and its max latency for hold, so each output
# clock carries the late arrival as its min latency and the early arrival as its max.
create_clock -name core_chip_out -period 712.7
set_clock_latency -min $core_out_late [get_clocks core_chip_out]
set_clock_latency -max $core_out_early [get_clocks core_chip_out]
create_clock -name cfg_chip_out -period 10000
set_clock_latency -min $cfg_out_late [get_clocks cfg_chip_out]
set_clock_latency -max $cfg_out_early [get_clocks cfg_chip_out]

# Give the chip's clocks the block's uncertainty
set_clock_uncertainty -setup 21 [get_clocks {core_chip_in core_chip_out}]
set_clock_uncertainty -hold 8 [get_clocks {core_chip_in core_chip_out}]
set_clock_uncertainty -setup 300 [get_clocks {cfg_chip_in cfg_chip_out}]
set_clock_uncertainty -hold 8 [get_clocks {cfg_chip_in cfg_chip_out}]

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate delays as the chip does
# The chip derates every cell's delay arcs and every net by 5%, the block's model among them. The model's
# clock-to-output arcs hold the block's delays without derates and take them here; its setup and hold
# arcs already hold the block's derates and are timing checks, which -cell_delay leaves alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Rows in
set_input_delay -clock core_chip_in -max 285 [get_ports tower_*]
set_input_delay -clock core_chip_in -min 0 [get_ports tower_*]

# Jets out
set_output_delay -clock core_chip_out -max 355 [get_ports jet_*]
set_output_delay -clock core_chip_out -min 0 [get_ports jet_*]

# Register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -clock cfg_chip_in -max 4500 $cfg_inputs
set_input_delay -clock cfg_chip_in -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -clock cfg_chip_out -max 4500 $cfg_outputs
set_output_delay -clock cfg_chip_out -min 0 $cfg_outputs

# Scan ports of chains 0 to 38 and the scan enable
set scan_core_inputs [get_ports scan_en]
set scan_core_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend scan_core_inputs [get_ports scan_in[$chain]]
    lappend scan_core_outputs [get_ports scan_out[$chain]]
}
set_input_delay -clock core_chip_in -max [expr {0.4 * 712.7}] $scan_core_inputs
set_input_delay -clock core_chip_in -min 0 $scan_core_inputs
set_output_delay -clock core_chip_out -max [expr {0.4 * 712.7}] $scan_core_outputs
set_output_delay -clock core_chip_out -min 0 $scan_core_outputs

# Scan ports of chain 39
set_input_delay -clock cfg_chip_in -max 4000 [get_ports scan_in[39]]
set_input_delay -clock cfg_chip_in -min 0 [get_ports scan_in[39]]
set_output_delay -clock cfg_chip_out -max 4000 [get_ports scan_out[39]]
set_output_delay -clock cfg_chip_out -min 0 [get_ports scan_out[39]]

# Resets
# Each reset enters a two-flop synchronizer in the block, so only its setup is timed.
set_input_delay -clock core_chip_in 0 [get_ports core_rst_n]
set_input_delay -clock cfg_chip_in -max 4500 [get_ports cfg_rst_n]
set_input_delay -clock cfg_chip_in -min 0 [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
