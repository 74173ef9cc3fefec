# ----------------------------------------------------------------------------
# banff_tile.func.sdc
# Slice tile constraints, functional mode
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

# Scan enable is held low in functional mode, so every flop captures D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Partition budgets
# ============================================================================

set outside [at_mean_arrival clk]

# Slice data from the top's port buffers: 440 ps outside the die, 40 ps of
# port buffer and band wire, and 35 ps for the tile clock's offset from the
# top's mean (440 + 40 + 35 = 515). The timer then takes setup, derate and
# uncertainty, which leaves about 170 ps from pin to stage 1.
set_input_delay  {*}$outside -max 515 [get_ports rx_flit*]
set_input_delay  {*}$outside -min 0   [get_ports rx_flit*]

# Slice data to the top's port buffers, on the pins by 265 ps after the mean
# clock (800 - 265 - 25 = 510).
set_output_delay {*}$outside -max 510 [get_ports tx_flit*]
set_output_delay {*}$outside -min 0   [get_ports tx_flit*]

# Broadcast from the strip. Its register and up to 300 um of repeated wire
# take under 400 ps at SS, and 200 ps is left from the pin to the capture
# flop (800 - 200 - 25 = 575), which the flop needs to meet hold at FF too.
set controls [get_ports {wr_ctrl* rd_ctrl* xbar_ctrl* cfg_rsp*}]
set_input_delay  {*}$outside -max 575 $controls
set_input_delay  {*}$outside -min 0   $controls

# Read data to the strip leaves a register, and 200 ps covers its clock to
# output and the wire to the east edge (800 - 200 - 25 = 575).
set_output_delay {*}$outside -max 575 [get_ports cfg_req*]
set_output_delay {*}$outside -min 0   [get_ports cfg_req*]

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
