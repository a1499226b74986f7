set ::env(VIEWS_CORNER) slow_1p08V_125C
source [file join [file dirname [info script]] .. views corner_libraries.tcl]
read_db $::env(FILL_ODB)
read_spef $::env(FILL_SPEF)

# CONSTRAINTS AS SIGN-OFF READS THEM
foreach {name value} {SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# NETS KEPT CLEAR
# Every clock net, since fill on the tree delays launch and capture alike
# and slows the edges, and every net on a setup path with less slack than
# the margin, since grounded fill 0.42 um from a wire costs such paths a
# few tenths of a nanosecond.
set block [ord::get_db_block]
set nets [dict create]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set nets [$net getName] clock
    incr clock_nets
  }
}
set margin $::env(FILL_SLACK_NS)
set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] slack
    }
  }
}
set held 0
if {$::env(FILL_HELD) ne ""} {
  set text [open $::env(FILL_HELD)]
  foreach line [split [read $text] "\n"] {
    lassign $line name kind
    if {$name ne "" && ![dict exists $nets $name]} {
      dict set nets $name $kind
      incr held
    }
  }
  close $text
}
set out [open $::env(FILL_OUT) w]
foreach name [lsort [dict keys $nets]] {
  puts $out "$name [dict get $nets $name]"
}
close $out
puts [format "keepout_nets: %d clock nets, the nets of %d setup paths under %.2f ns and %d held from earlier rounds, %d nets" \
  $clock_nets [llength $paths] $margin $held [dict size $nets]]
