read_db $::env(VIEWS_ODB)

# FILL AS A GROUNDED NET
# The fill SPEFs add the GDS's metal fill as shapes of a grounded special
# net, as make fill-bound does. Sign-off's extraction counts such a net,
# while dbFill shapes leave its SPEF unchanged.
if {[info exists ::env(VIEWS_FILL_BOXES)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set boxes [open $::env(VIEWS_FILL_BOXES)]
  set count 0
  while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $name] $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $boxes
  if {$count == 0} {
    error "extract: no fill boxes in $::env(VIEWS_FILL_BOXES)"
  }
  puts "extract: $count fill boxes on FILL_GROUND"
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
