# ==========================================================================
# viq_shift.sdc : scan shift mode constraints of viq
# ==========================================================================

# Hand-off copy of viq_shift.sdc
# for the routed layout (commit f75c2d6a9a3c),
# written by scripts/handoff_sdc.tcl. The reference register of the port
# budgets, the propagated clock and the mode are resolved, so the file
# needs no helper.

# --------------------------------------------------------------------------
# Scan clock (ps and fF throughout)
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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

# Shift mode holds scan_en high, so every flop loads from its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# --------------------------------------------------------------------------

set outside [list -clock scan_clk -reference_pin [get_pins {u_bank0.r_scalar_q[29]$_DFF_P_/CLK}]]

# Every port takes 40% of the shift period outside the block.
set shift_budget [expr {0.4 * 10000}]

set_input_delay  {*}$outside -max $shift_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0             [all_inputs -no_clocks]
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0             [all_outputs]
