# ============================================================================
# dru_lane.sdc : lane partition constraints for the implementation flow
# ============================================================================

set period      8.474
set port_budget [expr {0.6 * $period}]

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation on cells and nets. The SRAM has slow, typical and fast
# views, so it takes the same 5% as the standard cells.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# No case analysis here. scan_en, test_mode and the BIST enables stay free so
# that repair sees the paths of every mode at the functional period, the
# shift paths' hold included. Sign-off reads the per-mode files.

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets: 60% of the period outside the lane, 40% inside
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0          [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# rst_n is asserted asynchronously, and its removal check is dropped because
# assertion is not timed. It reaches every reset pin only through the shift
# bypass, so the flow bounds it at the shift period. In function it ends at
# the retiming stage beside the pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
set_false_path -hold -from [get_ports rst_n]

# test_mode is static in every mode and set by case analysis at sign-off.
# Left free here it would ask for a reset tree that is fast at 8.474 ns.
set_false_path -from [get_ports test_mode]
