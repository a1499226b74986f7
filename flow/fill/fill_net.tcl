# FILL AS A GROUNDED NET
# The GDS's metal fill joins the current block as the wiring of one grounded
# special net. Sign-off's extraction counts a net held so, while it leaves
# dbFill shapes out. A grounded shape adds at least as much capacitance as
# the same shape floating, so this is the upper bound of the fill's effect.
set fill_block [ord::get_db_block]
set fill_tech [ord::get_db_tech]
set fill_net [odb::dbNet_create $fill_block FILL_GROUND]
if {$fill_net == "NULL"} {
  error "fill_net: the block already holds FILL_GROUND"
}
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set fill_boxes [open $::env(FILL_BOXES)]
set fill_count 0
while {[gets $fill_boxes line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  set fill_layer [$fill_tech findLayer $layer]
  if {$fill_layer == "NULL"} {
    error "fill_net: no layer $layer in the technology"
  }
  odb::dbSBox_create $fill_wire $fill_layer $x1 $y1 $x2 $y2 STRIPE
  incr fill_count
}
close $fill_boxes
if {$fill_count == 0} {
  error "fill_net: no fill boxes in $::env(FILL_BOXES)"
}
puts "fill_net: $fill_count fill boxes on FILL_GROUND"
