// ==========================================================================
// lint.vlt : lint waivers for the commit queue unit test
// ==========================================================================

`verilator_config

// The package holds constants of every unit
lint_off -rule UNUSEDPARAM -file "*viq_pkg.sv"
