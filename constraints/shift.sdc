# ============================================================================
# shift.sdc : scan shift mode constraints of hdlc_mapper
# ============================================================================
# Units are the ASAP7 Liberty's: ps and fF.

# ============================================================================
# Clocks
# ============================================================================
# The tester shifts both domains at 100 MHz on the same edge, so the two
# clocks are timed together in this mode.
set shift_period 10000

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_cfg  -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# ============================================================================
# clk_core: chains 0 to 6, ingress and framer ports
# ============================================================================
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_inputs [concat $core_inputs [get_ports -filter "direction == input" {in_* odu_*}]]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_outputs [concat $core_outputs [get_ports -filter "direction == output" {in_* odu_*}]]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# clk_cfg: chain 7 and the register port
# ============================================================================
set cfg_inputs  [concat [get_ports {scan_in[7]}] [get_ports -filter "direction == input" cfg_*]]
set cfg_outputs [concat [get_ports {scan_out[7]}] [get_ports -filter "direction == output" cfg_*]]
set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ============================================================================
# Crossings between clk_cfg and clk_core
# ============================================================================
# Every chain stays in one clock, so no shift path crosses between the two
# clocks. The functional crossings remain and are not captured while scan_en
# is high. They keep one shift period as a bound and have no hold check,
# because the two trees are not balanced against each other.
set request_launch [get_cells {u_config_port.access_request*}]
set request_sync   [get_cells {u_registers.u_request_sync.first_stage*}]
set held_command   [get_cells {u_config_port.access_write* u_config_port.access_address*}]
set status_sync    [get_cells {u_config_port.u_acknowledge_sync.first_stage* u_config_port.u_running_sync.first_stage*}]
set held_read      [get_cells {u_registers.access_read_data*}]

# Request level into its clk_core synchronizer, bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from $request_launch -to $request_sync
# Request level: functional crossing, not captured in shift, no hold check
set_false_path -hold -from $request_launch -to $request_sync

# Held command and write data into clk_core, bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from $held_command -to [get_clocks clk_core]
# Held command: functional crossing, not captured in shift, no hold check
set_false_path -hold -from $held_command -to [get_clocks clk_core]

# Acknowledge and core status into their clk_cfg synchronizers, bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to $status_sync
# Acknowledge and status levels: functional crossing, not captured in shift, no hold check
set_false_path -hold -from [get_clocks clk_core] -to $status_sync

# Held read data into clk_cfg, bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from $held_read -to [get_clocks clk_cfg]
# Held read data: functional crossing, not captured in shift, no hold check
set_false_path -hold -from $held_read -to [get_clocks clk_cfg]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Core reset asserts asynchronously and is released through its synchronizer: bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
# Core reset: no clock launches it, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]

# Register port reset asserts asynchronously and is released through its synchronizer: bounded to one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# Register port reset: no clock launches it, so it has no hold check
set_false_path -hold -from [get_ports rst_cfg_n]
