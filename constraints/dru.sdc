# ============================================================================
# dru.sdc : unit constraints for the implementation flow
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

# No case analysis here. scan_en and the BIST enable stay free so that
# repair sees the paths of every mode at the functional period, the shift
# paths' hold included. Sign-off reads the per-mode files.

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

# rst_n is asserted asynchronously, and its removal check is dropped because
# assertion is not timed. It reaches the lanes and the other reset pins only
# through the shift bypass, so the flow bounds it at the shift period. In
# function it ends at the synchronizer beside the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
set_false_path -hold -from [get_ports rst_n]

# test_mode is static in every mode and set by case analysis at sign-off.
# Left free here it would ask for a reset tree that is fast at 8.474 ns.
set_false_path -from [get_ports test_mode]

# scan_en changes only between shift and capture, under the tester's 40 ns
# shift clock. Each lane's pin takes about 3 ns of setup for its own enable
# tree, which the functional period cannot hold across the unit, so setup
# gets four cycles (within the shift period) and hold stays at the same edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold  3 -from [get_ports scan_en]
