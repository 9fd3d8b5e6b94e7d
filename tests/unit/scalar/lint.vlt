// ==========================================================================
// lint.vlt : lint waivers for the scalar operand table
// ==========================================================================

`verilator_config

// The package holds constants of every unit
lint_off -rule UNUSEDPARAM -file "*viq_pkg.sv"
