# ============================================================================
# dru_lane_func.sdc : lane partition constraints, functional mode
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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan off: scan flops take D and the reset stages are not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST off in operation. No constant is set on a BIST enable register or net:
# the controller's enable register, the lane's own enable register and the
# collars' pin register all toggle at every BIST_START and at the end of each
# test, and case analysis does not pass a register. The transfer from the
# bist_enable port into the lane's enable register, the hop into the collars'
# pin register and the paths from that register to the enables of the memory
# clock gates are timed like any other path. A_BIST_EN of the macros has no
# timing check in their Liberty. func and bist time the same paths in the lane.

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# The result nets cross up to 2.5 mm of the top's strip to the realignment
# and carry 0.27 to 0.30 pF there, so the lane's repair sizes its result
# drivers for the top's largest load.
set_load 0.300 [get_ports res_*]

# ----------------------------------------------------------------------------
# Port budgets: 60% of the period outside the lane, 40% inside
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0          [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]

# rst_n is released by the top's synchronizer on clk, so its release into
# the retiming stage is timed with the port budget like any other input.
