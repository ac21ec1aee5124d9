# -----------------------------------------------------------------------------
# platform.tcl : settings read before each stage loads the design
# -----------------------------------------------------------------------------
# The layout flow leaves scan_en and test_mode free, so that shift paths get
# hold repair at the functional period. Sign-off holds them in each mode.
set ::sdc_scan_free 1
