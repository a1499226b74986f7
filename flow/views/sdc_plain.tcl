set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views [file normalize $::env(VIEWS_DIR)]
source [file dirname [info script]]/sdc_ports.tcl

source [file dirname [info script]]/corner_libraries.tcl

# VIEWS
# With VIEWS_ODB the session reads the database in place of the netlist, so
# that the figures differ from the flow's SDC by the constraints alone.
if {[info exists ::env(VIEWS_ODB)]} {
  read_db $::env(VIEWS_ODB)
} else {
  read_verilog $views/pn_tracker.v
  link_design pn_tracker
}
read_spef $views/pn_tracker_[lindex [split $corner _] 0].spef

# CONSTRAINTS
# Every file that the SDCs source or open is listed, so that the check can
# fail one outside the views.
set opened {}
proc note_file {command operation} {
  lappend ::opened [lindex $command [expr {[lindex $command 0] eq "open" ? 1 : "end"}]]
}
foreach command {source open load} {
  trace add execution $command enter note_file
}
set errors {}
foreach sdc [list $views/pn_tracker_${mode}_$corner.sdc] {
  if {[catch {read_sdc $sdc} message]} {
    lappend errors [string map {\t " " \n " "} "[file tail $sdc]: $message"]
  }
}
foreach command {source open load} {
  trace remove execution $command enter note_file
}

set ports [write_port_figures $::env(VIEWS_OUT).new]
set out [open $::env(VIEWS_OUT).new a]
foreach file $opened {
  puts $out "opened\t[file normalize $file]"
}
foreach message $errors {
  puts $out "error\t$message"
}
puts $out "helper\t[file exists $::env(VIEWS_HELPER)]"
close $out
file rename -force $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
puts "sdc_plain: $mode $corner, $ports ports, [llength $opened] files opened by the SDCs, $::env(VIEWS_OUT)"
