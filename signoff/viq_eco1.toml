# ==========================================================================
# viq_eco1.toml : sign-off configuration of ECO 1 on release 1.2
# ==========================================================================

include = "signoff/viq_eco1.limits.toml"
name    = "viq_eco1"
design  = "eco/design.json"

# The constraint audit of two modes and three corners on 70,000 cells ran
# past its default time-out on one thread.
patience = 3

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------

# The design and its testbench are the patched copies under build/eco1,
# and synth is the patched RTL synthesized again, for equivalence.
[vars]
layout = "build/eco1/pnr"

[files]
synth = "build/eco1/synth/viq.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/viq_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/viq_shift.sdc"]

# --------------------------------------------------------------------------
# Register files
# --------------------------------------------------------------------------

# As in release 1.2: own simulation models, and run-time copies of the
# Liberty views without power tables.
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

# The views of ECO 1, built by make eco-views from the ECO layout. Release
# 1.2's stay under views/ for its own configuration.
[[rebuilt]]
committed = "views/eco1/viq.lef"
built     = "build/eco1/handoff/lef/viq.lef"

[[rebuilt]]
committed = "views/eco1/viq_*.lib"
built     = "build/eco1/handoff/lib/viq_*.lib"

# --------------------------------------------------------------------------
# Extra testbench runs
# --------------------------------------------------------------------------

[[extra_bench]]
top      = "viq_tb"
files    = ["models/fakeregfile_32x46.v", "models/fakeregfile_64x64.v", "models/ICGx2_ASAP7_75t_L.v",
            "build/eco1/tb/viq_ref_model.sv", "build/eco1/tb/viq_tb_if.sv", "build/eco1/tb/viq_bench.sv",
            "build/eco1/tb/viq_tb.sv"]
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
# Frozen layout
# --------------------------------------------------------------------------

# The new gates stand in sites where fill and decap cells stood. The
# frozen check leaves fill and decap cells out of its placement count, so
# that it lists none of them as removed, and no except entry is needed;
# the replaced cells are listed in the ECO's own report.
[frozen]
start  = "build/pnr/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds gates to release 1.2's routed layout in fill sites and moves nothing"

# --------------------------------------------------------------------------
# Goals of ECO 1
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 200

# Workload power at TT, no more than release 1.1's 38.98 mW
[[goal]]
figure = "power_mw"
max    = 38.98

# Release 1.2's die (119.664 x 179.280 um)
[[goal]]
figure = "die_area_um2"
max    = 21454
[power]
workload = "test=workload"

# Feed points under the six bumps of the 2 x 3 array on M9, written by
# flow/pdn.tcl (build/pnr/viq.sources.toml) and copied here. make
# check-sources fails when the two differ.
sources.VDD = [["M9", 38.296, 34.307], ["M9", 38.296, 39.640], ["M9", 38.296, 44.973], ["M9", 32.296, 34.307], ["M9", 32.296, 39.640], ["M9", 32.296, 44.973], ["M9", 38.296, 134.307], ["M9", 38.296, 139.640], ["M9", 38.296, 144.973], ["M9", 32.296, 134.307], ["M9", 32.296, 139.640], ["M9", 32.296, 144.973], ["M9", 92.296, 84.307], ["M9", 92.296, 89.640], ["M9", 92.296, 94.973], ["M9", 86.296, 84.307], ["M9", 86.296, 89.640], ["M9", 86.296, 94.973], ["M9", 80.296, 84.307], ["M9", 80.296, 89.640], ["M9", 80.296, 94.973]]
sources.VSS = [["M9", 41.296, 84.307], ["M9", 41.296, 89.640], ["M9", 41.296, 94.973], ["M9", 35.296, 84.307], ["M9", 35.296, 89.640], ["M9", 35.296, 94.973], ["M9", 29.296, 84.307], ["M9", 29.296, 89.640], ["M9", 29.296, 94.973], ["M9", 89.296, 34.307], ["M9", 89.296, 39.640], ["M9", 89.296, 44.973], ["M9", 83.296, 34.307], ["M9", 83.296, 39.640], ["M9", 83.296, 44.973], ["M9", 77.296, 34.307], ["M9", 77.296, 39.640], ["M9", 77.296, 44.973], ["M9", 89.296, 134.307], ["M9", 89.296, 139.640], ["M9", 89.296, 144.973], ["M9", 83.296, 134.307], ["M9", 83.296, 139.640], ["M9", 83.296, 144.973], ["M9", 77.296, 134.307], ["M9", 77.296, 139.640], ["M9", 77.296, 144.973]]
