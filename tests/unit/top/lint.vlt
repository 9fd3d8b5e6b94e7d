// ==========================================================================
// lint.vlt : lint waivers for the whole design
// ==========================================================================

`verilator_config

// The package names every payload field, also those only the vector units read
lint_off -rule UNUSEDPARAM -file "*viq_pkg.sv"
