set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

source [file dirname [info script]]/corner_libraries.tcl

# LAYOUT AND CONSTRAINTS
# The boundary SDC is the mode's own without driving cells, loads and port
# delays, so the derates, exceptions and case analysis stay as signed off. The input
# slews that the driving cells give at the ports are set instead
# (port_slews.tcl).
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
source $::env(VIEWS_SLEWS)
set_propagated_clock [all_clocks]

# PORT DELAYS
# Every port is timed from or to its clock's rising edge at the port with no
# delay outside and no uncertainty, so that each figure follows from the slack
# of the check that the top will time: setup is the period less the setup
# slack, hold the negative hold slack, and clock to output the period less the
# setup slack (latest) or the hold slack (earliest).
set_clock_uncertainty 0 [all_clocks]
set inputs {}
foreach {pattern clock_name} $::env(VIEWS_INPUTS) {
  foreach port [get_ports $pattern] {
    set_input_delay 0 -clock [get_clocks $clock_name] $port
    lappend inputs $port $clock_name
  }
}
set outputs {}
foreach {pattern clock_name} $::env(VIEWS_OUTPUTS) {
  foreach port [get_ports $pattern] {
    set_output_delay 0 -clock [get_clocks $clock_name] $port
    lappend outputs $port $clock_name
  }
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {[$end is_check] || [$end is_output_delay]} {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc clock_slew {clock_name} {
  set ports [get_property [get_clocks $clock_name] sources]
  if {[llength $ports] != 1} {
    error "boundary_timing: clock $clock_name has [llength $ports] sources"
  }
  return [get_property [lindex $ports 0] slew_max_rise]
}

set rows {}
proc row {port check clock_name data_edge bound point value data_slew load} {
  lappend ::rows [join [list $::mode $::corner [get_name $port] $check $clock_name rise $data_edge $bound $point \
    [format %.5f [expr {$value * 1e9}]] [format %.5f $data_slew] [format %.5f [clock_slew $clock_name]] \
    [format %.5f $load]] ,]
}

# SETUP AND HOLD AT EACH DATA SLEW
# The signed-off slews first, then the least and greatest table index on
# every data input at once.
foreach point [concat signoff $::env(VIEWS_DATA_SLEWS)] {
  if {$point ne "signoff"} {
    set_input_transition $point [all_inputs -no_clocks]
    sta::delays_invalid
  }
  foreach {port clock_name} $inputs {
    set clock [get_clocks $clock_name]
    set period [$clock period]
    foreach data_edge {rise fall} {
      foreach check {setup hold} bound {max min} {
        set slack [worst_slack -${data_edge}_from $port -rise_to $clock -path_delay $bound]
        if {$slack eq ""} {
          continue
        }
        set value [expr {$check eq "setup" ? $period - $slack : -$slack}]
        set slew [get_property $port slew_${bound}_$data_edge]
        row $port $check $clock_name $data_edge $bound [expr {$point eq "signoff" ? "signoff" : "slew"}] \
          $value $slew 0
      }
    }
  }
}

# CLOCK TO OUTPUT AT EACH LOAD
# The loads only grow, from none, because a load set back to zero on a net
# with parasitics left the earlier delays in place.
set previous -1.0
foreach load $::env(VIEWS_LOADS) {
  if {$load <= $previous} {
    error "boundary_timing: the loads $::env(VIEWS_LOADS) do not grow from zero"
  }
  if {$load > 0} {
    set_load $load [all_outputs]
    sta::delays_invalid
  } elseif {$previous >= 0} {
    error "boundary_timing: no load must come first"
  }
  set previous $load
  set point [expr {$load == $::env(VIEWS_SIGNOFF_LOAD) ? "signoff" : "load"}]
  foreach {port clock_name} $outputs {
    set clock [get_clocks $clock_name]
    set period [$clock period]
    foreach data_edge {rise fall} {
      foreach bound {max min} {
        set slack [worst_slack -rise_from $clock -${data_edge}_to $port -path_delay $bound]
        if {$slack eq ""} {
          continue
        }
        set value [expr {$bound eq "max" ? $period - $slack : $slack}]
        row $port clock_to_output $clock_name $data_edge $bound $point $value 0 $load
      }
    }
  }
}

# WRITE
if {[llength $rows] == 0} {
  error "boundary_timing: no figures"
}
set out [open $::env(VIEWS_OUT).new w]
puts $out "mode,corner,port,check,clock,clock_edge,data_edge,bound,point,value_ns,data_slew_ns,clock_slew_ns,load_pf"
puts $out [join $rows \n]
close $out
file rename -force $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
puts "boundary_timing: [llength $rows] figures, $::env(VIEWS_OUT)"
