# ============================================================================
# olt_corr_unmatched.sdc : partition constraints with a misspelt port
# ============================================================================

create_clock -name clk -period 7.518 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# sample_data matches no port, so the samples stay unconstrained
set_input_delay -clock clk 3.0 [get_ports sample_data*]
set_input_delay -clock clk 3.0 [get_ports {cmd_* rst_n scan_in*}]
set_output_delay -clock clk 5.0 [get_ports {dmp_* scan_out*}]
