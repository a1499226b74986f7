read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# FILL AS A GROUNDED NET
# Grounded fill is the upper bound: a floating shape adds at most the series
# capacitance through it, which is less than the same shape tied to ground.
if {$::env(FILL_BOXES) ne ""} {
  set net [odb::dbNet_create $block FILL_BOUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set boxes [open $::env(FILL_BOXES)]
  set count 0
  while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $name] $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $boxes
  puts "bound_extract: $count fill boxes on FILL_BOUND"
}

# EXTRACTION AS SIGN-OFF'S
foreach {layer ohms} $::env(FILL_CUT_OHMS) { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
write_spef $::env(FILL_SPEF)
puts "bound_extract: wrote $::env(FILL_SPEF)"
