# ============================================================================
# dru_bist.sdc : unit constraints, BIST mode
# ============================================================================

set period        8.474
set input_budget  3.8
set output_budget 3.4

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation on cells and nets. The lanes' views and the SRAM have
# slow, typical and fast corners, so they take the same 5%.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan off: scan flops take D and the reset synchronizer is not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST on while the controller runs a test. No constant is set on a BIST
# enable register or net, since each of them toggles at every BIST_START and
# at the end of each test: the controller's enable register, its transfer into
# the lanes and, in the lanes' constraints, the lanes' own paths to the
# collars' pin register and on to the memory clock gates' enables are timed
# like any other path.

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Stripe and scan ports, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $input_budget  [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0            [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0.0            [all_outputs]

# rst_n is asserted asynchronously and released through reset_sync. Its path
# into the synchronizer keeps a one-period bound, and its removal check is
# dropped because assertion is not timed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
