# ==========================================================================
# viq_trial.toml : sign-off configuration of the metal-only trial
# ==========================================================================

# Release 1.5's metal-only trial, kept outside the build and CI: the
# Makefile does not include it. It runs at commit 16f74ee, on release
# 1.5's layout.

include = "signoff/viq_1ghz.limits.toml"
name    = "viq_trial"
design  = "design_1ghz.json"

# The constraint audit of two modes and three corners on 70,000 cells ran
# past its default time-out on one thread.
patience = 3

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------

# The trial's layout, from make metal-trial. The netlist of synthesis is
# release 1.5's, which the trial does not follow: it changes the ID on
# purpose.
[vars]
layout    = "build/trial/pnr"
period_ps = "1000"

[files]
synth = "build/synth/viq.v"
def   = "$layout/trial.def"
gds   = "$layout/trial.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# The trial is timed at the 1.0 GHz grade. The 900 MHz grade's slack is
# read with -D period_ps=1111.
[[mode]]
name = "func"
sdc  = ["constraints/viq_func.sdc"]
vars = { CORE_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/viq_shift.sdc"]

# --------------------------------------------------------------------------
# Register files
# --------------------------------------------------------------------------

# As in the grades' own configurations: own simulation models, and
# run-time copies of the Liberty views without power tables.
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib   = { typical = "build/pnr/lib/fakeregfile_32x46.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib   = { typical = "build/pnr/lib/fakeregfile_64x64.lib" }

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

# Fill and decap cells count as base layers, so they must stand as they
# were too.
[frozen]
start  = "build/pnr/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "the trial moves revision bit 9 to its tie-high cell and puts two spare inverters into one register's D net, in metal and via layers only"

# --------------------------------------------------------------------------
# Goals of the trial
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"

# Feed points of release 1.5's grid, as in signoff/viq_1ghz.toml
sources.VDD = [["M9", 38.296, 34.307], ["M9", 38.296, 39.640], ["M9", 38.296, 44.973], ["M9", 32.296, 34.307], ["M9", 32.296, 39.640], ["M9", 32.296, 44.973], ["M9", 38.296, 134.307], ["M9", 38.296, 139.640], ["M9", 38.296, 144.973], ["M9", 32.296, 134.307], ["M9", 32.296, 139.640], ["M9", 32.296, 144.973], ["M9", 92.296, 84.307], ["M9", 92.296, 89.640], ["M9", 92.296, 94.973], ["M9", 86.296, 84.307], ["M9", 86.296, 89.640], ["M9", 86.296, 94.973], ["M9", 80.296, 84.307], ["M9", 80.296, 89.640], ["M9", 80.296, 94.973]]
sources.VSS = [["M9", 41.296, 84.307], ["M9", 41.296, 89.640], ["M9", 41.296, 94.973], ["M9", 35.296, 84.307], ["M9", 35.296, 89.640], ["M9", 35.296, 94.973], ["M9", 29.296, 84.307], ["M9", 29.296, 89.640], ["M9", 29.296, 94.973], ["M9", 89.296, 34.307], ["M9", 89.296, 39.640], ["M9", 89.296, 44.973], ["M9", 83.296, 34.307], ["M9", 83.296, 39.640], ["M9", 83.296, 44.973], ["M9", 77.296, 34.307], ["M9", 77.296, 39.640], ["M9", 77.296, 44.973], ["M9", 89.296, 134.307], ["M9", 89.296, 139.640], ["M9", 89.296, 144.973], ["M9", 83.296, 134.307], ["M9", 83.296, 139.640], ["M9", 83.296, 144.973], ["M9", 77.296, 134.307], ["M9", 77.296, 139.640], ["M9", 77.296, 144.973]]
