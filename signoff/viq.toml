# ==========================================================================
# viq.toml : sign-off configuration of level viq
# ==========================================================================

include = "signoff/viq.limits.toml"
design  = "design.json"

# The constraint audit of two modes and three corners on 70,000 cells ran
# past its default time-out on one thread.
patience = 3

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/viq.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# One layout serves both grades. The functional constraints take the
# period of the grade from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/viq_func.sdc"]
vars = { CORE_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc  = ["constraints/viq_shift.sdc"]

# --------------------------------------------------------------------------
# Register files
# --------------------------------------------------------------------------

# The kit's models OR writes into the word, so simulation uses our own.
# The Liberty views are run-time copies without power tables, made by
# scripts/strip_macro_power.py (make macro-power-libs) with timing
# untouched, so that power counts only the macro power of [power].
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib   = { typical = "build/pnr/lib/fakeregfile_32x46.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib   = { typical = "build/pnr/lib/fakeregfile_64x64.lib" }

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The LEF abstract, the Liberty models and the stand-alone constraints
# under views/ are committed copies of those that make handoff builds from
# the final layout. The Liberty models serve both grades.
[[rebuilt]]
committed = "views/viq.lef"
built     = "build/handoff/lef/viq.lef"

[[rebuilt]]
committed = "views/viq_*.lib"
built     = "build/handoff/lib/viq_*.lib"

[[rebuilt]]
committed = "views/viq_*.sdc"
built     = "build/handoff/sdc/viq_*.sdc"

# Spare and metal ID cells of the final layout, by place and use
[[rebuilt]]
committed = "views/viq_spares.csv"
built     = "build/handoff/spares/viq_spares.csv"

# --------------------------------------------------------------------------
# Goals of the 900 MHz grade
# --------------------------------------------------------------------------

# Workload power at TT, no more than releases 1.1 to 1.3's 38.98 mW
[[goal]]
figure = "power_mw"
max    = 38.98

# Release 1.2's die (119.664 x 179.280 um)
[[goal]]
figure = "die_area_um2"
max    = 21454

# --------------------------------------------------------------------------
# Extra testbench runs
# --------------------------------------------------------------------------

# Sign-off takes twelve runs of the main bench, so the bank-fill run and
# the stalled-link run stand here with the same bench. Seed 10 of the deep
# run is the lowest seed that catches a lost term of the age pick between
# rows 6 and 11 of bank 1, which the twelve runs miss.
[[extra_bench]]
top      = "viq_tb"
files    = ["models/fakeregfile_32x46.v", "models/fakeregfile_64x64.v", "models/ICGx2_ASAP7_75t_L.v",
            "models/TIEHIx1_ASAP7_75t_L.v", "models/TIELOx1_ASAP7_75t_L.v",
            "tb/viq_ref_model.sv", "tb/viq_tb_if.sv", "tb/viq_bench.sv", "tb/viq_tb.sv"]
plusargs = ["+test=directed_e", "+test=deep +seed=10", "+test=directed_f"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"

# Feed points under the six bumps of the 2 x 3 array on M9, written by
# flow/pdn.tcl (build/pnr/viq.sources.toml) and copied here. make
# check-sources fails when the two differ.
sources.VDD = [["M9", 38.296, 34.307], ["M9", 38.296, 39.640], ["M9", 38.296, 44.973], ["M9", 32.296, 34.307], ["M9", 32.296, 39.640], ["M9", 32.296, 44.973], ["M9", 38.296, 134.307], ["M9", 38.296, 139.640], ["M9", 38.296, 144.973], ["M9", 32.296, 134.307], ["M9", 32.296, 139.640], ["M9", 32.296, 144.973], ["M9", 92.296, 84.307], ["M9", 92.296, 89.640], ["M9", 92.296, 94.973], ["M9", 86.296, 84.307], ["M9", 86.296, 89.640], ["M9", 86.296, 94.973], ["M9", 80.296, 84.307], ["M9", 80.296, 89.640], ["M9", 80.296, 94.973]]
sources.VSS = [["M9", 41.296, 84.307], ["M9", 41.296, 89.640], ["M9", 41.296, 94.973], ["M9", 35.296, 84.307], ["M9", 35.296, 89.640], ["M9", 35.296, 94.973], ["M9", 29.296, 84.307], ["M9", 29.296, 89.640], ["M9", 29.296, 94.973], ["M9", 89.296, 34.307], ["M9", 89.296, 39.640], ["M9", 89.296, 44.973], ["M9", 83.296, 34.307], ["M9", 83.296, 39.640], ["M9", 83.296, 44.973], ["M9", 77.296, 34.307], ["M9", 77.296, 39.640], ["M9", 77.296, 44.973], ["M9", 89.296, 134.307], ["M9", 89.296, 139.640], ["M9", 89.296, 144.973], ["M9", 83.296, 134.307], ["M9", 83.296, 139.640], ["M9", 83.296, 144.973], ["M9", 77.296, 134.307], ["M9", 77.296, 139.640], ["M9", 77.296, 144.973]]
