# Pearlwort-VIQ sign-off limits of the 1.0 GHz grade. Corner, derate,
# uncertainty, scan shift, routing layers, drop budget and the external
# port delays are the requirements' figures for the 900 MHz grade; only the
# core clock and the macros' full-rate power follow the faster clock.
kind = "block"
kit = "asap7"

# Planned size about 50,000 cells; the ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 100000

[limits]
# 3% of the supply at 1.25 times the workload's power. Static drop is
# linear in current, so at the workload's own power the bar is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
# Signals on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"

[power]
# Macro power at full rate: 1.2 mW and 2.0 mW at 900 MHz, scaled to
# 1.0 GHz.
macro_mw.fakeregfile_32x46 = 1.333
macro_mw.fakeregfile_64x64 = 2.222

# Clocks: core clock 1.0 GHz in functional mode, scan shift 100 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Functional port budgets: external delay of each interface. The logic and
# wires outside the block do not get faster with the period, so these stay
# the requirements' figures.
[[timing.port]]
name = ["wb_*", "cancel_*"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["vc_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

# Scan shift: every port against the shift clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port in functional mode takes the tightest of the
# interface budgets; driver and load hold in every mode.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput of the workload run: micro-ops issued per
# 1,000 cycles, printed as 'FIGURE uops_per_kcycle N'.
[[goal]]
figure = "bench_uops_per_kcycle"
min = 1990

# Outline at RTL freeze: the die that the 54% utilization and the 1.5:1
# aspect give to the frozen netlist (121.392 x 181.440 um).
[[goal]]
figure = "die_area_um2"
max = 22030
