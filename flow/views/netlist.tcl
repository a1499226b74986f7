read_db $::env(VIEWS_ODB)

# PHYSICAL CELLS
# Fill, decap (CORE SPACER in this kit), well taps and end caps carry no logic.
# Antenna diodes stay in, because the SPEF carries their pins and their
# capacitance counts in the top's timing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP.*)$} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
if {[llength $physical] == 0} {
  error "netlist: no physical-only masters found"
}

# The logical netlist is for timing, simulation and equivalence at the top,
# the physical one with supply pins for LVS and power.
write_verilog -remove_cells $physical $::env(VIEWS_LOGICAL)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL)
puts "netlist: [llength $physical] physical-only masters left out of $::env(VIEWS_LOGICAL)"
