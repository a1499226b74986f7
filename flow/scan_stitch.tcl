set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set core_chains 7
set band_rows 7                        ;# serpentine band height, in rows
set port_buffer [$db findMaster sg13g2_buf_2]

# CLOCK DOMAINS
# Before the tree, each clock reaches its flops directly or through clock
# gates, so the flops of a domain are found by walking the gates.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_s?df} $master] && $pin == "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^sg13g2_(slgcp|buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] getType] != "BLOCK"} {
        error "scan_stitch: clock reaches $master pin $pin ([$inst getName])"
      }
    }
  }
  return $sinks
}

proc scan_flops {sinks} {
  set flops {}
  foreach inst $sinks {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [scan_flops [clock_sinks [[$block findBTerm clk_core] getNet]]]
set reg_flops [scan_flops [clock_sinks [[$block findBTerm clk_reg] getNet]]]

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[llength $core_flops] + [llength $reg_flops] != $scan_total} {
  error "scan_stitch: [llength $core_flops] clk_core and [llength $reg_flops] clk_reg scan flops,\
    $scan_total in the design"
}

# ORDER BY LOCATION
# Bands of a few rows, left to right and right to left in turn, keep each
# hop short in both directions.
proc serpentine {flops band_height core_y} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {($y - $core_y) / $band_height}]
    set key [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

set band_height [expr {$band_rows * $row_height}]
set core_order [serpentine $core_flops $band_height [$core yMin]]
set reg_order [serpentine $reg_flops $band_height [$core yMin]]

set chains {}
set count [llength $core_order]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains $reg_order

# CHAIN ENDS
# A flop without a reset has its RESET_B tied high. At a chain's end it would
# leave scan_out unknown after reset, so the nearest flop with a reset from
# the end of the chain takes the last place.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set ended {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position >= 0 && ![has_reset [lindex $chain $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "scan_stitch: a chain of [llength $chain] flops has no flop with a reset"
  }
  set last [lindex $chain $position]
  lappend ended [concat [lreplace $chain $position $position] [list $last]]
}
set chains $ended

# PORT BUFFERS
# The scan ports had no loads, and scan_out a tie cell, when the flow
# buffered the ports, so they get their own buffers here, placed at the pin.
proc pin_location {bterm core} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 10000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 10000))}]
  return [list $x $y]
}

proc place_buffer {block master name input output location} {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_tie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
      error "scan_stitch: [$net getName] is driven by [[$inst getMaster] getName], a tie expected"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] != "NULL" && ![$other isSpecial]} {
        incr used
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# STITCH
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL" || [llength $chain] == 0} {
    error "scan_stitch: chain $index has no ports or no flops"
  }
  set in_net [$scan_in getNet]
  if {[llength [$in_net getITerms]] != 0} {
    error "scan_stitch: scan_in\[$index\] already has loads"
  }
  set previous [odb::dbNet_create $block "scan_chain_${index}_in"]
  place_buffer $block $port_buffer "scan_in_buffer_$index" $in_net $previous \
    [pin_location $scan_in $core]

  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    set hold_net [$scan_data getNet]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$hold_net != "NULL" && [llength [$hold_net getITerms]] == 0} {
      odb::dbNet_destroy $hold_net
    }
  }

  set out_net [$scan_out getNet]
  remove_tie $out_net
  place_buffer $block $port_buffer "scan_out_buffer_$index" $previous $out_net \
    [pin_location $scan_out $core]
  puts "scan_stitch: chain $index, [llength $chain] flops,\
    [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# CLOCK GATE TEST ENABLES
# Synthesis tied SCE low on the inferred gates. On scan_en they open in
# shift mode, so every chain flop gets its clock while the chains shift.
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net == "NULL"} {
    error "scan_stitch: [$inst getName] has an open SCE"
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_tielo$} [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  $test_enable disconnect
  if {[llength [$net getITerms]] == 1} {
    remove_tie $net
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  $test_enable connect $scan_enable
  incr gates
}
puts "scan_stitch: $gates clock gates moved to scan_en"

# The placement parasitics still hold the nets taken apart above, and the
# resizer stops on them (EST-0104) until they are estimated again.
estimate_parasitics -placement
