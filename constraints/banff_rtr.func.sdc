# ----------------------------------------------------------------------------
# banff_rtr.func.sdc
# Router top constraints, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# test_mode low selects clk at the root multiplexer.
set_case_analysis 0 [get_ports test_mode]

# scan_clk has no clock in this mode and cannot pass the multiplexer, so it is
# taken as idle instead of getting a port delay.
set_case_analysis 0 [get_ports scan_clk]

# Scan enable is held low in functional mode, so every flop captures D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

set outside [at_mean_arrival clk]

# Local port, with the fabric beside the die
set local_inputs  [get_ports {rx7_flit* rx7_sb* tx7_credit*}]
set local_outputs [get_ports {tx7_flit* tx7_sb* rx7_credit*}]
set_input_delay  {*}$outside -max 320 $local_inputs
set_input_delay  {*}$outside -min 0   $local_inputs
set_output_delay {*}$outside -max 320 $local_outputs
set_output_delay {*}$outside -min 0   $local_outputs

# Dimension ports, with the link controllers at the die edge
set dimension_inputs  {}
set dimension_outputs {}
for {set port 0} {$port < 7} {incr port} {
    lappend dimension_inputs  rx${port}_flit* rx${port}_sb* tx${port}_credit*
    lappend dimension_outputs tx${port}_flit* tx${port}_sb* rx${port}_credit*
}
set_input_delay  {*}$outside -max 440 [get_ports $dimension_inputs]
set_input_delay  {*}$outside -min 0   [get_ports $dimension_inputs]
set_output_delay {*}$outside -max 440 [get_ports $dimension_outputs]
set_output_delay {*}$outside -min 0   [get_ports $dimension_outputs]

# Reset, from the reset controller that also resets the link partners
set_input_delay  {*}$outside -max 440 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ============================================================================
# Configuration registers
# ============================================================================

set dim_map [get_cells u_ctrl.u_config.dim_port_q*]
set dim_map_ends [get_cells {
    u_ctrl.g_input*.u_route.route_valid*
    u_ctrl.g_input*.u_route.route_dim_q*
    u_ctrl.g_input*.u_route.route_vc*
    u_ctrl.g_input*.u_input.active_q*
    u_ctrl.g_input*.u_input.held_port_q*
    u_ctrl.g_input*.u_input.held_vc_q*
    u_ctrl.u_vc_alloc.g_output_vc*.u_arbiter.priority_mask_q*
    u_ctrl.g_output*.u_output.owned_q*
    u_ctrl.u_config.wait_vc_q*
    u_ctrl.u_config.has_vc_q*
    u_ctrl.u_config.response_vc_q*
    u_ctrl.u_config.response_byte_q*
}]

# Synthesis, placement and the tree time these paths in one cycle, as they
# did before the exception, and set dim_map_cycles to 1 for that.
if {![info exists ::dim_map_cycles]} {
    set ::dim_map_cycles 2
}

# DIM_MAP changes only at the write of an outstanding access, and no input
# asks for an output VC in the two cycles after the change (the strip's
# assertion dim_map_settled). VC allocation, and with it the configuration
# response's VC, then grants no head, the input VC state holds, the route
# registers are loaded again in the second cycle, and the response word is
# taken at an access only. Paths from the map to these registers take two
# cycles, with hold on the launch edge. The map's own hold loop is left out.
if {$::dim_map_cycles == 2} {
    set_multicycle_path -setup 2 -from $dim_map -to $dim_map_ends
    set_multicycle_path -hold  1 -from $dim_map -to $dim_map_ends
}

# ============================================================================
# Scan
# ============================================================================

set_input_delay  {*}$outside -max 400 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# Chains carry no data in functional mode. Their setup is checked in shift
# mode only, and hold stays checked here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]
