set corner $::env(VIEWS_CORNER)
source [file dirname [info script]]/sdc_ports.tcl

source [file dirname [info script]]/corner_libraries.tcl

# LAYOUT AND THE FLOW'S CONSTRAINTS
# As sign-off reads them, with the mean clock arrival of the built tree.
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 6 $::env(VIEWS_OUT).sdc

# CLOCK ARRIVAL AT THE REFERENCE REGISTERS
# The late arrival serves the -max budgets and the early one the -min
# budgets, both from the clock's rise edge at its port.
set out [open $::env(VIEWS_OUT).new w]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "sdc_offsets: no reference register for $clock, only '$words'"
  }
  set pin [lindex $words 3]
  set edge [lindex [$clock_object waveform] 0]
  set figures {}
  foreach limit {max min} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $limit]
    if {$path eq "NULL"} {
      error "sdc_offsets: $clock has no $limit arrival at [get_full_name $pin]"
    }
    lappend figures [format %.6f [expr {([$path arrival] - $edge) * 1e9}]]
  }
  puts $out [join [list clock $clock [get_full_name $pin] {*}$figures] \t]
}
close $out

set ports [write_port_figures $::env(VIEWS_OUT).ports]
file rename -force $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
puts "sdc_offsets: [llength [all_clocks]] clocks, $ports ports, $::env(VIEWS_OUT)"
