# PORT FIGURES
# For every input and output, each transition and each of max and min: the
# worst arrival at the port, and the required time and slack of the path
# through it with the least slack, in ns. A port without a path gets "none".
proc write_port_figures {file} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set out [open $file w]
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    get_property $port slack_max
    get_property $port slack_min
    foreach transition {rise fall} {
      foreach limit {max min} {
        set arrival ""
        set worst ""
        set paths [$vertex path_iterator $transition $limit]
        while {[$paths has_next]} {
          set path [$paths next]
          set time [$path arrival]
          if {$arrival eq "" || ($limit eq "max" ? $time > $arrival : $time < $arrival)} {
            set arrival $time
          }
          if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
          }
        }
        $paths finish
        if {$worst eq ""} {
          set figures {none none none}
        } else {
          set figures [lmap value [list $arrival [$worst required] [$worst slack]] {
            format %.6f [expr {$value * 1e9}]
          }]
        }
        puts $out [join [list port $name $direction $transition $limit {*}$figures] \t]
      }
    }
    incr count
  }
  puts $out "end\t$count"
  close $out
  return $count
}
