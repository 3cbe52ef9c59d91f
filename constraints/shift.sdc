# Scan shift mode constraints

# Create the core clock
set core_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Create the configuration clock
set cfg_period 5000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift on, since the tester keeps scan_en high while it shifts the chains
set_case_analysis 1 [get_ports scan_en]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10%, because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Count port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Give every port 40% of the period
set core_budget [expr {0.4 * $core_period}]
set cfg_budget [expr {0.4 * $cfg_period}]

# Ports on the core clock
set core_inputs [get_ports {tower_* scan_en}]
set core_outputs [get_ports jet_*]
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_inputs [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on the configuration clock
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[39]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[39]}]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Resets
set_input_delay {*}$core_outside -max $core_budget [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max $cfg_budget [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
# The resets are asynchronous at the ports and enter two-flop synchronizers only. Bound each
# to one period of its own domain, input delay included, and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Find registers by their full name, in a flat netlist or one that keeps its hierarchy
proc registers_named {args} {
    set found {}
    foreach pattern $args {
        set cells [get_cells -hierarchical -filter "full_name =~ $pattern" *]
        if {![llength $cells]} { error "no register matches $pattern" }
        lappend found {*}$cells
    }
    return $found
}

# Register bridge, configuration to core
set request_first [registers_named *request_sync?first_stage*]
set bridge_held [registers_named u_cfg_bridge?request_write* u_cfg_bridge?request_addr* u_cfg_bridge?request_wdata*]
# The request enters a synchronizer, so bound it to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_first
set_false_path -hold -from [get_clocks cfg_clk] -to $request_first
# Direction, address and data are held while the request is high and are loaded two core edges or more
# after the request reaches the synchronizer, so they may take two core periods. Drop their hold check.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $bridge_held -to [get_clocks core_clk]
set_false_path -hold -from $bridge_held -to [get_clocks core_clk]

# Register bridge, core to configuration
set acknowledge_first [registers_named *acknowledge_sync?first_stage*]
set core_held [registers_named u_cfg_regs?read_data*]
# The acknowledge enters a synchronizer, so bound it to one core period and drop its hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first
# Read data is held while the acknowledge is high and is loaded two configuration edges or more after
# the acknowledge reaches the synchronizer, so one configuration period is ample. Drop its hold check.
set_max_delay $cfg_period -ignore_clock_latency -from $core_held -to [get_clocks cfg_clk]
set_false_path -hold -from $core_held -to [get_clocks cfg_clk]
