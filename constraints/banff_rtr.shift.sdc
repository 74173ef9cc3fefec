# ----------------------------------------------------------------------------
# banff_rtr.shift.sdc
# Router top constraints, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# test_mode high selects scan_clk at the root multiplexer.
set_case_analysis 1 [get_ports test_mode]

# clk has no clock in this mode and cannot pass the multiplexer, so it is
# taken as idle instead of getting a port delay.
set_case_analysis 0 [get_ports clk]

# Scan enable is held high while shifting, so every flop captures SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Scan
# ============================================================================

set outside [at_mean_arrival scan_clk]

# Half the shift period on each side
set_input_delay  {*}$outside -max 2500 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Ports
# ============================================================================

# The functional budgets stand, so that hold at the ports is checked alike.
set local_inputs  [get_ports {rx7_flit* rx7_sb* tx7_credit*}]
set local_outputs [get_ports {tx7_flit* tx7_sb* rx7_credit*}]
set_input_delay  {*}$outside -max 320 $local_inputs
set_input_delay  {*}$outside -min 0   $local_inputs
set_output_delay {*}$outside -max 320 $local_outputs
set_output_delay {*}$outside -min 0   $local_outputs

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

set_input_delay  {*}$outside -max 440 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
