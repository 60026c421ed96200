# ============================================================================
# func.sdc : functional mode constraints of hdlc_mapper
# ============================================================================
# Units are the ASAP7 Liberty's: ps and fF.

# ============================================================================
# Clocks
# ============================================================================
# A speed grade sets its own period before it sources this file
if {![info exists core_period]} {
    set core_period 888.88
}
set cfg_period  5000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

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
# clk_core: ingress interface, west edge
# ============================================================================
set ingress_inputs [get_ports -filter "direction == input" in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]
set_input_delay  {*}$core_outside -max 400 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 400 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# ============================================================================
# clk_core: framer interface, east edge
# ============================================================================
set framer_inputs [get_ports -filter "direction == input" odu_*]
set framer_outputs [get_ports -filter "direction == output" odu_*]
set_input_delay  {*}$core_outside -max 320 $framer_inputs
set_input_delay  {*}$core_outside -min 0   $framer_inputs
set_output_delay {*}$core_outside -max 320 $framer_outputs
set_output_delay {*}$core_outside -min 0   $framer_outputs

# ============================================================================
# clk_cfg: register port, north edge
# ============================================================================
set port_inputs [get_ports -filter "direction == input" cfg_*]
set port_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay  {*}$cfg_outside -max 2500 $port_inputs
set_input_delay  {*}$cfg_outside -min 0    $port_inputs
set_output_delay {*}$cfg_outside -max 2500 $port_outputs
set_output_delay {*}$cfg_outside -min 0    $port_outputs

# ============================================================================
# Scan ports, idle in functional operation
# ============================================================================
# The chains do not shift in this mode, but their ports stay timed so that
# the scan inputs get hold repair. The specification gives them no budget in
# this mode, so they take the whole cycle, on the clock of their chain. The
# 5 ps on each side keeps both edges of that window inside the cycle once the
# reference pin's arrival after the tree is rounded.
set scan_margin 5
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max $scan_margin $scan_core_inputs
set_input_delay  {*}$core_outside -min -$scan_margin $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_margin $scan_core_outputs
set_output_delay {*}$core_outside -min -$scan_margin $scan_core_outputs
set_input_delay  {*}$cfg_outside  -max $scan_margin [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside  -min -$scan_margin [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside  -max $scan_margin [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside  -min -$scan_margin [get_ports {scan_out[7]}]

# ============================================================================
# Crossings between clk_cfg and clk_core
# ============================================================================
# Each crossing is bounded to one clk_core period, the shorter of the two, so
# that a level reaches its first synchronizer stage, and held data its
# qualified capture, within a cycle of the side that samples it.
set request_launch [get_cells {u_config_port.access_request*}]
set request_sync   [get_cells {u_registers.u_request_sync.first_stage*}]
set held_command   [get_cells {u_config_port.access_write* u_config_port.access_address*}]
set status_sync    [get_cells {u_config_port.u_acknowledge_sync.first_stage* u_config_port.u_running_sync.first_stage*}]
set held_read      [get_cells {u_registers.access_read_data*}]

# Request level into its clk_core synchronizer, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $request_launch -to $request_sync
# Request level: the clocks are unrelated, so it has no hold check
set_false_path -hold -from $request_launch -to $request_sync

# Command and write data are held while the request is up and read only after the synchronized request
set_max_delay $core_period -ignore_clock_latency -from $held_command -to [get_clocks clk_core]
# Held command: unrelated clocks, no hold check
set_false_path -hold -from $held_command -to [get_clocks clk_core]

# Acknowledge and core status levels into their clk_cfg synchronizers, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $status_sync
# Acknowledge and status levels: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk_core] -to $status_sync

# Read data is held while the acknowledge is up and captured only after the synchronized acknowledge
set_max_delay $core_period -ignore_clock_latency -from $held_read -to [get_clocks clk_cfg]
# Held read data: unrelated clocks, no hold check
set_false_path -hold -from $held_read -to [get_clocks clk_cfg]

# ============================================================================
# Asynchronous resets
# ============================================================================
# Core reset asserts asynchronously and is released through its synchronizer: bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Core reset: no clock launches it, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]

# Register port reset asserts asynchronously and is released through its synchronizer: bounded to one cfg period
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# Register port reset: no clock launches it, so it has no hold check
set_false_path -hold -from [get_ports rst_cfg_n]
