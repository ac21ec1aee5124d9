# -----------------------------------------------------------------------------
# write_def.tcl : DEF and netlist of a saved stage
# -----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(STAGE_NETLIST)
