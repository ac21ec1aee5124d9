# -----------------------------------------------------------------------------
# rc_values.tcl : corner factors and via resistances of sign-off
# -----------------------------------------------------------------------------
# Sign-off extracts once with the kit's nominal rules and times the slow
# corner with 12% more wire capacitance (max RC), the typical corner with the
# nominal values and the fast corner with 12% less (min RC), at the nominal
# resistance, with these per-cut via resistances in ohms.
set ::rc_scale [dict create slow 1.12 fast 0.88]
set ::rc_views [dict create slow 1.12 typ 1.0 fast 0.88]
set ::rc_cuts  [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
