set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

source [file dirname [info script]]/corner_libraries.tcl

# LAYOUT
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The model SDC is the mode's own without set_driving_cell and set_load
# (model_sdc.py, reasons in views.mk). Each input gets the slew that its
# driving cell gives in the signed-off SDC (port_slews.tcl).
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
foreach port [all_inputs] {
  if {[get_property $port slew_max_rise] > 0} {
    error "timing_model: [get_name $port] has a driving cell in $::env(VIEWS_SDC)"
  }
}
source $::env(VIEWS_SLEWS)
set_propagated_clock [all_clocks]

# MODELS AT EACH DATA SLEW
# write_timing_model gives scalar checks at the slews in force, so it runs
# once for each index of the setup and hold tables (liberty_tables.py).
set data_inputs [all_inputs -no_clocks]
set index 0
foreach slew $::env(VIEWS_DATA_SLEWS) {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name pn_tracker_${mode}_$corner -cell_name pn_tracker \
    $::env(VIEWS_OUT).slew$index
  incr index
}
source $::env(VIEWS_SLEWS)
write_timing_model -library_name pn_tracker_${mode}_$corner -cell_name pn_tracker $::env(VIEWS_OUT)

# DERATES
# write_timing_model sets the SDC's derates aside. Each input's setup and hold
# is timed here at the signed-off slews with and without the derates, and
# each output's earliest and latest arrival with the derates, first without
# load and then at each load of its table. Loads only ever grow in
# this session, because a load set back to zero on a net with parasitics left
# the earlier delays in place.
proc input_figure {port clock check data_edge} {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach end [find_timing_paths -${data_edge}_from $port -rise_to $clock -path_delay $min_max \
                 -group_path_count 1 -endpoint_path_count 1] {
    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
    set clock_delay [$end target_clk_delay]
    set value [expr {$check eq "setup" ? $data - $clock_delay : $clock_delay - $data}]
    set value [expr {$value + [$end margin]}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc output_figure {port clock data_edge min_max} {
  set ends [find_timing_paths -rise_from $clock -${data_edge}_to $port -path_delay $min_max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [[lindex $ends 0] data_arrival_time]
}

proc input_figures {} {
  set rows {}
  foreach port [all_inputs -no_clocks] {
    foreach clock [all_clocks] {
      foreach check {setup hold} {
        foreach data_edge {rise fall} {
          set value [input_figure $port $clock $check $data_edge]
          if {$value ne ""} {
            lappend rows [list [get_name $port] [get_name $clock] $check $data_edge 0 $value]
          }
        }
      }
    }
  }
  return $rows
}

proc output_figures {point} {
  set rows {}
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      foreach min_max {min max} {
        foreach data_edge {rise fall} {
          set value [output_figure $port $clock $data_edge $min_max]
          if {$value ne ""} {
            lappend rows [list [get_name $port] [get_name $clock] $min_max $data_edge $point $value]
          }
        }
      }
    }
  }
  return $rows
}

# The load index of each output's table, less the pin's own capacitance that
# the table counts in.
set text [open $::env(VIEWS_OUT)]
set written [read $text]
close $text
set output_loads {}
set table_pattern {pin\("PIN"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);[^\}]*?timing\(\) \{[^\}]*?index_1\("([^"]*)"\)}
foreach port [all_outputs] {
  set expression [string map [list PIN [string map {[ \\[ ] \\]} [get_name $port]]] $table_pattern]
  if {![regexp $expression $written -> capacitance load_index]} {
    continue
  }
  set loads {}
  foreach load [split $load_index ,] {
    lappend loads [expr {max(0.0, $load - $capacitance)}]
  }
  lappend output_loads $port $loads
}
if {[llength $output_loads] == 0} {
  error "timing_model: no output load table in $::env(VIEWS_OUT)"
}

set derated [concat [input_figures] [output_figures near]]
set loaded {}
for {set position 1} {$position < [llength [lindex $output_loads 1]]} {incr position} {
  foreach {port loads} $output_loads {
    set_load [lindex $loads $position] $port
  }
  sta::delays_invalid
  foreach row [output_figures load] {
    set port [get_ports [lindex $row 0]]
    lappend loaded [lreplace $row 4 4 [format %.5f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]]
  }
}
unset_timing_derate
set plain [input_figures]

set out [open $::env(VIEWS_OUT).derates w]
puts $out "port,clock,figure,data_edge,point,load_pf,derated_ns,plain_ns"
set plain_figures [dict create]
foreach row $plain {
  dict set plain_figures [lrange $row 0 3] [lindex $row 5]
}
foreach row [concat $derated $loaded] {
  lassign $row port clock figure data_edge point value
  set key [lrange $row 0 3]
  if {$figure in {setup hold}} {
    if {![dict exists $plain_figures $key]} {
      error "timing_model: $key has no figure without derates"
    }
    set plain_value [format %.5f [expr {[dict get $plain_figures $key] * 1e9}]]
  } else {
    set plain_value ""
  }
  set load [expr {$point eq "near" || $point eq "0" ? "0.00000" : $point}]
  puts $out [join [list $port $clock $figure $data_edge [expr {$load == 0 ? "near" : "load"}] $load \
    [format %.5f [expr {$value * 1e9}]] $plain_value] ,]
}
close $out
puts "timing_model: [expr {$index + 1}] models, [llength $derated] derated figures, [llength $loaded] at the table loads"
