read_db $::env(VIEWS_ODB)

# Filler has supply pins only, so it is left out as in the flow's own netlist.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend fillers [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd -remove_cells $fillers $::env(VIEWS_OUT)
