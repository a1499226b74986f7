proc fail {message} {
  puts "power-ratio: FAIL $message"
  exit 1
}

foreach name {ODB SDC LIBERTY SPEF SAIF SCOPE VOLTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SDC) $::env(SPEF) $::env(SAIF) {*}$::env(LIBERTY)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# DESIGN, TYPICAL CORNER
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ACTIVITY
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation

# POWER
report_power

# SPARE CELLS
# The spares are cells of the netlist, so the figures above include them.
# Their own share is the sum of their instance power. Their pins on design
# nets (the clock pins) load those nets, whose switching power is counted with
# the drivers, so that load and its power at the annotated toggle rate are
# given apart.
set spares [get_cells -quiet spare_*]
set spare_power {0.0 0.0 0.0 0.0}
set design_pins 0
set pin_load 0.0
set load_power 0.0
if {[llength $spares] > 0} {
  report_power -instances $spares -digits 6
  foreach cell $spares {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    if {[llength $power] != 4} {
      fail "no instance power for [get_full_name $cell]"
    }
    set spare_power [lmap sum $spare_power part $power {expr {$sum + $part}}]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [string match spare_* [get_full_name $net]]} {
        continue
      }
      set port [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0]
      set capacitance [get_property $port capacitance]
      set rate [lindex [get_property $pin activity] 0]
      incr design_pins
      set pin_load [expr {$pin_load + $capacitance}]
      set load_power [expr {$load_power + $capacitance * 1e-12 * $::env(VOLTS) ** 2 * $rate / 2}]
    }
  }
}
# The tree builder puts buffers between each spare clock gate and its flops.
# They are there for the spares alone, so their power is given too.
set tree {}
set pending [get_pins -quiet spare_*_gate/GCLK]
while {[llength $pending] > 0} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_(buf|inv)_\d+$} [get_property $cell ref_name]] && $cell ni $tree} {
      lappend tree $cell
      lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
set tree_power 0.0
foreach cell $tree {
  set tree_power [expr {$tree_power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
}

puts [format "spares %d cells, %d pins on design nets, %.6f pF, %.6e W" \
  [llength $spares] $design_pins $pin_load $load_power]
puts [format "spare power %.6e %.6e %.6e %.6e" {*}$spare_power]
puts [format "spare trees %d cells, %.6e W" [llength $tree] $tree_power]
