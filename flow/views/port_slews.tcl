set corner $::env(VIEWS_CORNER)

source [file dirname [info script]]/corner_libraries.tcl

# LAYOUT AND CONSTRAINTS
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max > /dev/null

# SLEWS AT THE INPUTS
# The slew that each input's driving cell gives at its pin, as
# set_input_transition for a session that reads the SDC without the cells.
set out [open $::env(VIEWS_OUT).new w]
set ports 0
foreach port [all_inputs] {
  foreach transition {rise fall} {
    foreach limit {max min} {
      set slew [get_property $port slew_${limit}_$transition]
      if {$slew <= 0} {
        error "port_slews: [get_name $port] has no $transition slew ($limit)"
      }
      puts $out [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" \
        $transition $limit $slew [get_name $port]]
    }
  }
  incr ports
}
close $out
file rename -force $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
puts "port_slews: $ports inputs, $::env(VIEWS_OUT)"
