# ==========================================================================
# viq_func.sdc : functional mode constraints of viq
# ==========================================================================

# Hand-off copy of viq_func.sdc at a core clock period of 1000 ps
# for the routed layout (commit f75c2d6a9a3c),
# written by scripts/handoff_sdc.tcl. The reference register of the port
# budgets, the propagated clock and the mode are resolved, so the file
# needs no helper.

# --------------------------------------------------------------------------
# Core clock (ps and fF throughout)
# --------------------------------------------------------------------------

# Period of the speed grade, which the sign-off mode or the build sets:
# 1111 ps for 900 MHz and 1000 ps for 1.0 GHz
set core_period 1000

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set_propagated_clock [all_clocks]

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

set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# --------------------------------------------------------------------------

set outside [list -clock core_clk -reference_pin [get_pins {u_bank0.r_scalar_q[29]$_DFF_P_/CLK}]]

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
