// ============================================================================
// lint.vlt  Verilator waivers for the collected ECP5 cell declarations
// ============================================================================
`verilator_config

lint_off -file "*/lint/ecp5_cells.v"
