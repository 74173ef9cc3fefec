# ----------------------------------------------------------------------------
# banff_tile.shift.sdc
# Slice tile constraints, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ============================================================================
# Clock
# ============================================================================

# The root multiplexer at the top feeds scan_clk into the tile's clk pin.
create_clock -name scan_clk -period 5000 [get_ports clk]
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
# Partition budgets
# ============================================================================

# The functional budgets stand, so that hold at the ports is checked alike.
set_input_delay  {*}$outside -max 515 [get_ports rx_flit*]
set_input_delay  {*}$outside -min 0   [get_ports rx_flit*]
set_output_delay {*}$outside -max 510 [get_ports tx_flit*]
set_output_delay {*}$outside -min 0   [get_ports tx_flit*]

set controls [get_ports {wr_ctrl* rd_ctrl* xbar_ctrl* cfg_rsp*}]
set_input_delay  {*}$outside -max 575 $controls
set_input_delay  {*}$outside -min 0   $controls

set_output_delay {*}$outside -max 575 [get_ports cfg_req*]
set_output_delay {*}$outside -min 0   [get_ports cfg_req*]
