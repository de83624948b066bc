# ============================================================================
# dru.sdc : unit constraints for the flow, 130 MHz grade
# ============================================================================

set period        7.692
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

# scan_en and the BIST enable stay free so that repair sees the paths of
# every mode at the functional period, the shift paths' hold included.
# Sign-off reads the per-mode files.

# test_mode is held for a whole test and set by case analysis in each
# sign-off mode. The flow builds the functional reset tree, and the shift
# bypass is timed by sign-off's shift mode at 40 ns.
set_case_analysis 0 [get_ports test_mode]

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

# rst_n is asynchronous to clk and ends at the reset synchronizer beside the
# pin, a crossing that sign-off checks by its scheme. Its removal check is
# dropped, and its release is bounded at the shift period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
set_false_path -hold -from [get_ports rst_n]

# scan_en changes only under the tester's 40 ns shift clock, where sign-off
# gives it 10 ns of input delay. The flow asks for more: its enable tree
# must reach every lane within one functional period of the clock edge.
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
