// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the kit's SRAM models
// ----------------------------------------------------------------------------
`verilator_config

lint_off -file "*/sg13g2_sram/verilog/*"
