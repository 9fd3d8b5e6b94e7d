# ==========================================================================
# viq_func.sdc : functional mode constraints of viq
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock (ps and fF throughout)
# --------------------------------------------------------------------------

# Period of the speed grade, which the sign-off mode or the build sets:
# 1111 ps for 900 MHz and 1000 ps for 1.0 GHz
set core_period $::env(CORE_PERIOD_PS)

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have a typical view only, so their arcs take 10%,
# and their setup and hold checks grow by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_*]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds scan_en low. The layout flow sets ::viq_scan_free
# to 1 before reading this file, so that shift paths between scan flops
# are timed at the core clock and get hold repair. Sign-off leaves it
# unset.
if {![info exists ::viq_scan_free] || !$::viq_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Dispatch link
set_input_delay  {*}$outside -max 500 [get_ports disp_l*]
set_input_delay  {*}$outside -min 0   [get_ports disp_l*]
set_output_delay {*}$outside -max 500 [get_ports disp_ready]
set_output_delay {*}$outside -min 0   [get_ports disp_ready]

# Scalar writeback and cancel
set_input_delay  {*}$outside -max 610 [get_ports {wb_* cancel_*}]
set_input_delay  {*}$outside -min 0   [get_ports {wb_* cancel_*}]

# Commit status
set_output_delay {*}$outside -max 500 [get_ports cmt_*]
set_output_delay {*}$outside -min 0   [get_ports cmt_*]

# Vector completion
set_input_delay  {*}$outside -max 445 [get_ports vc_*]
set_input_delay  {*}$outside -min 0   [get_ports vc_*]

# Issue ports
set_output_delay {*}$outside -max 445 [get_ports iss_*]
set_output_delay {*}$outside -min 0   [get_ports iss_*]

# Reset and scan, at the tightest interface budgets
set_input_delay  {*}$outside -max 610 [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
