# ============================================================================
# olt_top_shift.sdc : tracker top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift enable and test mode are asserted, and the tester holds both resets high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# The kit's SRAM Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the
# 0.064 pF that its delay tables reach. The pins are held to that here.
set_max_capacitance 0.064 [get_pins u_slice*/u_*_sram/u_macro/A_DOUT*]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The tester runs both clocks without a fixed phase, and no chain crosses
# between them. The functional crossings stay bounded as in functional mode,
# and hold across the domains means nothing.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Functional ports keep their functional budgets
set_input_delay  {*}$core_outside     -max 3.0  [get_ports smp_*]
set_input_delay  {*}$core_outside     -min 0.0  [get_ports smp_*]
set_output_delay {*}$core_outside     -max 3.4  [get_ports rec_*]
set_output_delay {*}$core_outside     -min 0.0  [get_ports rec_*]
set_input_delay  {*}$register_outside -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register_outside -min 0.0  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$register_outside -min 0.0  [get_ports {reg_rdata* reg_ack}]

# Scan chains. Chain 3 shifts on reg_clk and every other chain on clk.
set core_chain_inputs  {}
set core_chain_outputs {}
foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    lappend core_chain_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside     -max 10.0 $core_chain_inputs
set_input_delay  {*}$core_outside     -min 0.0  $core_chain_inputs
set_output_delay {*}$core_outside     -max 10.0 $core_chain_outputs
set_output_delay {*}$core_outside     -min 0.0  $core_chain_outputs
set_input_delay  {*}$register_outside -max 10.0 [get_ports {scan_in[3]}]
set_input_delay  {*}$register_outside -min 0.0  [get_ports {scan_in[3]}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$register_outside -min 0.0  [get_ports {scan_out[3]}]
