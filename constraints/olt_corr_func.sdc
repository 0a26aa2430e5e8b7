# ============================================================================
# olt_corr_func.sdc : correlator partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 7.518 [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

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

# Timing views are written without drivers, because write_timing_model would
# add the clk port's driver to every arc of the view.
if {![info exists ::olt_timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the partition's registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast samples and slice commands. The top's leg is the broadcast or
# command register in the strip facing the pin window (clock to output and at
# most 400 um of route, about 1.1 ns at the slow corner) plus up to 0.3 ns of
# skew to the partition's mean. 3.0 ns leaves the partition 4.29 ns for a
# pin-to-register hop. The top guarantees 0.3 ns of hold with buffers in its
# strips, which covers the input register's hold, the 50 ps uncertainty and
# the OCV on the non-common clock path, so the partition needs none.
set_input_delay {*}$outside -max 3.0 [get_ports {smp_* cmd_*}]
set_input_delay {*}$outside -min 0.3 [get_ports {smp_* cmd_*}]

# Core reset, asserted and released at clk edges by the top's synchronizer in
# the central column. The top's leg is clock to output and about 1 mm of
# buffered route (1.7 ns). The partition keeps 4.29 ns for the reset tree to
# its registers.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# Dump returns. The partition's leg is its dmp output register and the pin
# driver, 2.29 ns after the uncertainty. The top keeps 5.0 ns to carry the
# word from the pin window to the slice's dump register, and adds its own
# hold buffers, so the minimum is 0.
set_output_delay {*}$outside -max 5.0 [get_ports dmp_*]
set_output_delay {*}$outside -min 0.0 [get_ports dmp_*]

# Scan chains are held by the tester in this mode but must stay timed. The top
# gives its scan pins a quarter of the period (1.88 ns) and up to 3 ns of
# route from the south edge to the pin window.
set_input_delay  {*}$outside -max 5.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
