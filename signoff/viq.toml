# ==========================================================================
# viq.toml : sign-off configuration of level viq
# ==========================================================================

include = "signoff/viq.limits.toml"
design  = "design.json"

# --------------------------------------------------------------------------
# Built files
# --------------------------------------------------------------------------

[files]
synth = "build/synth/viq.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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

# The kit's models OR writes into the word, so simulation uses our own.
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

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
