# ============================================================================
# olt_top_func.sdc : tracker top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 7.518 [get_ports clk]
create_clock -name reg_clk -period 20.0  [get_ports reg_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test pins are tied inactive in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# The register request, payload, busy and acknowledge cross between clk and
# reg_clk through olt_sync synchronizers, with the payload held until the
# synchronized request qualifies it. Hold across the domains means nothing,
# and the setup bound keeps each crossing wire within one clk period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Each reset port reaches only the catch flop of its domain's synchronizer,
# whose output asserts and releases the domain's reset pins at clock edges, so
# those are timed by recovery and removal. The bound keeps the port's wire to
# the catch flop within one clk period, and a hold check on an asynchronous
# pin has no meaning.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# West samples
set_input_delay {*}$core_outside -max 3.0 [get_ports smp_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_*]

# East records
set_output_delay {*}$core_outside -max 3.4 [get_ports rec_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports rec_*]

# Register port
set_input_delay  {*}$register_outside -max 10.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register_outside -min 0.0  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_outside -max 10.0 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$register_outside -min 0.0  [get_ports {reg_rdata* reg_ack}]

# Scan chains are held by the tester in this mode but must stay timed, so they
# keep the quarter period of their shift budget. Chain 3 shifts on reg_clk and
# every other chain on clk.
set core_chain_inputs    {}
set core_chain_outputs   {}
foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
    lappend core_chain_inputs  [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_outside     -max 1.88 $core_chain_inputs
set_input_delay  {*}$core_outside     -min 0.0  $core_chain_inputs
set_output_delay {*}$core_outside     -max 1.88 $core_chain_outputs
set_output_delay {*}$core_outside     -min 0.0  $core_chain_outputs
set_input_delay  {*}$register_outside -max 5.0  [get_ports {scan_in[3]}]
set_input_delay  {*}$register_outside -min 0.0  [get_ports {scan_in[3]}]
set_output_delay {*}$register_outside -max 5.0  [get_ports {scan_out[3]}]
set_output_delay {*}$register_outside -min 0.0  [get_ports {scan_out[3]}]
