read_db $::env(VIEWS_ODB)

# The fill SPEFs hold the GDS's metal fill as a grounded net.
if {[info exists ::env(VIEWS_FILL_BOXES)]} {
  set ::env(FILL_BOXES) $::env(VIEWS_FILL_BOXES)
  source [file join [file dirname [info script]] .. fill fill_net.tcl]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)

# The platform's rules hold one nominal model, so the slow and fast corners
# scale its capacitance by the factor that views.mk gives (the one that
# sign-off's own extraction uses) and keep its resistance.
set factor $::env(VIEWS_CAP_FACTOR)
if {$factor != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(VIEWS_OUT)
puts "extract: capacitance factor $factor, $::env(VIEWS_OUT)"
