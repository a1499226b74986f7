read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  return [format %.3f [expr {$value / $::unit}]]
}

proc clocked {master} {
  return [regexp {^sg13g2_(s?df\w+|s?lgcp)_\d+$} [$master getName]]
}

# CLOCK OF A FLOP OR CLOCK GATE
# Back from the clock pin through the tree's buffers and inverters and
# through clock gates to a clock port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      error "spare_table: the clock of [$inst getName] is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "spare_table: no driver on [$net getName] in the clock of [$inst getName]"
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)\w*_\d+$} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      error "spare_table: the clock of [$inst getName] passes $master ([$gate getName])"
    }
  }
  error "spare_table: the clock of [$inst getName] does not reach a port"
}

# ROWS
set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_\d+_\w+$} $name]} {
    continue
  }
  set master [$inst getMaster]
  set clock ""
  if {[clocked $master]} {
    set clock [clock_port $inst]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ($clock ne "" && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "open" : [$net getName]}]
  }
  set box [$inst getBBox]
  lappend rows [list $name [$master getName] [microns [$box xMin]] [microns [$box yMin]] \
    [$inst getOrient] $clock [join [lsort -unique $nets] " "]]
}
if {[llength $rows] == 0} {
  error "spare_table: $::env(VIEWS_ODB) holds no spare cells"
}

# WRITE
set out [open $::env(VIEWS_OUT).new w]
puts $out "# One row per spare cell. x_um and y_um are the lower left corner from the die's origin."
puts $out "# clock is the port that reaches the CLK pin of a flop or clock gate. tie_nets lists the nets on the other inputs."
puts $out "instance,cell,x_um,y_um,orientation,clock,tie_nets"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
file rename -force $::env(VIEWS_OUT).new $::env(VIEWS_OUT)
puts "spare_table: [llength $rows] spare cells, $::env(VIEWS_OUT)"
