# ============================================================================
# olt_corr_shift.sdc : correlator partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift enable and test mode are asserted, and the tester holds the reset high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the partition's registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional ports keep their functional budgets, which are set by the route
# and not by the period
set_input_delay  {*}$outside -max 3.0 [get_ports {smp_* cmd_*}]
set_input_delay  {*}$outside -min 0.3 [get_ports {smp_* cmd_*}]
set_output_delay {*}$outside -max 5.0 [get_ports dmp_*]
set_output_delay {*}$outside -min 0.0 [get_ports dmp_*]

# Scan chains. The tester's 10 ns at the top's south pins plus up to 3 ns of
# route to the pin window leave the partition 26.8 ns.
set_input_delay  {*}$outside -max 13.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0  [get_ports scan_in*]
set_output_delay {*}$outside -max 13.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0  [get_ports scan_out*]
