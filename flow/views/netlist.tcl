read_db $::env(VIEWS_ODB)

# Filler has supply pins only and no devices, so it is left out. The antenna
# diodes stay for LVS at the top, although the flow's netlist drops them.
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
