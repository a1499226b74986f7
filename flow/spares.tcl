set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set spare_pitch 400.0                  ;# lattice pitch (um), half of it is the lattice's reach
set spare_reach 230.0                  ;# at insertion, 20 um inside the 250 um rule (um)
set gate_masters {sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1}
set flop_master sg13g2_sdfrbp_1
set gate_master $::env(CLOCK_GATE_CELL)

# CLOCK ROOTS
# A spare clock gate belongs to the branch that clocks the registers around
# it: the clk_core or clk_reg port net, or the output of a root gate. Before
# the tree, a flop reaches its root through inferred gates. The gate's clock
# pin stays open here, so that the tree builder neither stretches a branch
# to reach it nor buffers its flops. It is hung on a leaf net of its branch
# once the tree is built (post_cts.tcl), and the branch is kept in the
# gate's property spare_root.
proc clock_root {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[regexp {^u_gate_(front|loop|corr)\.u_cell$} [$inst getName]]} {
      return $net
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_slgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "spares: clock net [$net getName] driven by $master ([$inst getName])"
    }
  }
}

set cells {}
set flops {}
set reg_root [[$block findBTerm clk_reg] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend cells $x $y
  if {[regexp {^sg13g2_s?df} [$master getName]]} {
    lappend flops $x $y [clock_root [[$inst findITerm CLK] getNet]]
  }
}

proc nearest_core_root {x y} {
  set best {}
  set best_distance inf
  foreach {fx fy root} $::spare(flops) {
    if {$root == $::spare(reg_root)} {
      continue
    }
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $root
    }
  }
  return $best
}
set ::spare(flops) $flops
set ::spare(reg_root) $reg_root

# FREE ROW SPACE
# Rows at each height, less macros, blockages (soft ones too, over the
# channel mouths) and fixed cells. Each cluster then takes its space.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc subtract {intervals cut_min cut_max} {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    if {$cut_max <= $low || $cut_min >= $high} {
      lappend result $interval
      continue
    }
    if {$cut_min > $low} {
      lappend result [list $low $cut_min]
    }
    if {$cut_max < $high} {
      lappend result [list $cut_max $high]
    }
  }
  return $result
}

set free [dict create]
set orient [dict create]
dict for {y segments} $rows {
  set intervals {}
  foreach segment $segments {
    lappend intervals [lrange $segment 0 1]
    dict set orient $y [lindex $segment 2]
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $row_height && $y1 > $y} {
      set intervals [subtract $intervals $x0 $x1]
    }
  }
  dict set free $y [lsort -integer -index 0 $intervals]
}
set ::spare(free) $free
set ::spare(row_height) $row_height
set ::spare(site_width) $site_width
set ::spare(dbu) $dbu
set ::spare(reach) $spare_reach

proc intersect {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# Nearest place to (x, y), in um, for a stack of row_count rows of the given
# width. Returns the lower-left corner in database units.
proc find_slot {x y width row_count} {
  global spare
  set free $spare(free)
  set row_height $spare(row_height)
  set site_width $spare(site_width)
  set dbu $spare(dbu)
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set best {}
  set best_cost inf
  foreach base [dict keys $free] {
    set space [dict get $free $base]
    for {set i 1} {$i < $row_count} {incr i} {
      set above [expr {$base + $i * $row_height}]
      if {![dict exists $free $above]} {
        set space {}
        break
      }
      set space [intersect $space [dict get $free $above]]
    }
    set cost_y [expr {abs($base + $row_count * $row_height / 2 - $target_y)}]
    if {$cost_y >= $best_cost} {
      continue
    }
    foreach interval $space {
      lassign $interval low high
      set low [expr {($low + $site_width - 1) / $site_width * $site_width}]
      set high [expr {$high / $site_width * $site_width}]
      if {$high - $low < $width} {
        continue
      }
      set left [expr {($target_x - $width / 2) / $site_width * $site_width}]
      set left [expr {min(max($left, $low), $high - $width)}]
      set cost [expr {$cost_y + abs($left + $width / 2 - $target_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $left $base]
      }
    }
  }
  if {$best == {}} {
    error "spares: no room for a cluster near ($x, $y)"
  }
  return $best
}

proc take_slot {left base width row_count} {
  global spare
  for {set i 0} {$i < $row_count} {incr i} {
    set y [expr {$base + $i * $spare(row_height)}]
    dict set spare(free) $y [subtract [dict get $spare(free) $y] $left [expr {$left + $width}]]
  }
}

# CLUSTER SITES
# A centred lattice at the pitch below leaves no point of the core more than
# half a pitch (Manhattan) from a lattice point. Points with no standard cell
# within reach are dropped, and the rest move to the nearest free rows. Cells
# still out of reach, at the core's edges and where a point had to move, then
# get clusters of their own, the farthest first.
set lattice {}
set x_low [expr {[$core xMin] / double($dbu)}]
set y_low [expr {[$core yMin] / double($dbu)}]
set x_high [expr {[$core xMax] / double($dbu)}]
set y_high [expr {[$core yMax] / double($dbu)}]
for {set y $y_low} {$y <= $y_high} {set y [expr {$y + $spare_pitch / 2}]} {
  set odd [expr {round(($y - $y_low) / ($spare_pitch / 2)) % 2}]
  for {set x [expr {$x_low + $odd * $spare_pitch / 2}]} {$x <= $x_high} \
      {set x [expr {$x + $spare_pitch}]} {
    lappend lattice $x $y
  }
}

proc distance_to_sites {x y sites} {
  set best inf
  foreach {sx sy} $sites {
    set best [expr {min($best, abs($sx - $x) + abs($sy - $y))}]
  }
  return $best
}

set targets {}
foreach {x y} $lattice {
  set near 0
  foreach {cx cy} $cells {
    if {abs($cx - $x) + abs($cy - $y) <= $spare_reach} {
      set near 1
      break
    }
  }
  if {$near} {
    lappend targets $x $y
  }
}

# Register side clusters also carry clk_reg flops.
set reg_side {}
foreach {fx fy root} $flops {
  if {$root == $reg_root} {
    lappend reg_side $fx $fy
  }
}

set flop_width [[$db findMaster $flop_master] getWidth]
set gate_width [[$db findMaster $gate_master] getWidth]
set logic_width 0
foreach name [concat $gate_masters sg13g2_tielo sg13g2_tiehi] {
  incr logic_width [[$db findMaster $name] getWidth]
}
set clock_width [expr {$gate_width + 2 * $flop_width}]
set width [expr {max($logic_width, $clock_width)}]
set ::spare(width) $width
set ::spare(reg_side) $reg_side

proc place_cluster {x y} {
  global spare
  set row_count 2
  if {[distance_to_sites $x $y $spare(reg_side)] <= $spare(reach)} {
    set row_count 3
  }
  lassign [find_slot $x $y $spare(width) $row_count] left base
  take_slot $left $base $spare(width) $row_count
  return [list $left $base $row_count]
}

set sites {}
set slots {}
set reach {}
foreach {cx cy} $cells {
  lappend reach inf
}

proc add_site {slot} {
  upvar sites sites slots slots reach reach cells cells
  global spare
  lassign $slot left base row_count
  set x [expr {($left + $spare(width) / 2.0) / $spare(dbu)}]
  set y [expr {($base + $row_count * $spare(row_height) / 2.0) / $spare(dbu)}]
  lappend slots $slot
  lappend sites $x $y
  set updated {}
  foreach {cx cy} $cells distance $reach {
    lappend updated [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
  }
  set reach $updated
}

foreach {x y} $targets {
  add_site [place_cluster $x $y]
}
set lattice_count [llength $slots]

while {1} {
  set farthest {}
  set farthest_distance $spare_reach
  foreach {cx cy} $cells distance $reach {
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest [list $cx $cy]
    }
  }
  if {$farthest == {}} {
    break
  }
  add_site [place_cluster {*}$farthest]
  if {[distance_to_sites {*}$farthest [lrange $sites end-1 end]] > $spare_reach} {
    error "spares: no room for a cluster within $spare_reach um of ($farthest)"
  }
}

# CLUSTERS
# Each cell keeps its place in the properties spare_x and spare_y, against
# which the floorplan check holds it at every stage.
# Gate inputs, flop data, scan and clock gate enables go to the cluster's
# tie-low, flop resets to its tie-high. Gate outputs stay open. The gates,
# ties and tie nets are dont_touch. Flops and clock gates are not, because
# the tree builder must reconnect their clock pins.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc create_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "spares: no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc create_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    error "spares: net $name exists"
  }
  return $net
}

proc clocked_pair {prefix root low high} {
  set gate [create_cell "${prefix}_gate" $::env(CLOCK_GATE_CELL)]
  set gated [create_net "${prefix}_gclk"]
  $gated setSigType CLOCK
  odb::dbStringProperty_create $gate spare_root [$root getName]
  connect $gate GATE $low
  connect $gate SCE $low
  connect $gate GCLK $gated
  set row [list $gate]
  foreach index {0 1} {
    set flop [create_cell "${prefix}_flop_$index" $::spare(flop_master)]
    connect $flop CLK $gated
    connect $flop D $low
    connect $flop SCD $low
    connect $flop SCE $low
    connect $flop RESET_B $high
    lappend row $flop
  }
  return $row
}
set ::spare(flop_master) $flop_master

set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report "cluster x_um y_um rows clock_root"
set spare_area 0
set spare_count 0
set untouched {}
set index 0
foreach slot $slots {x y} $sites {
  lassign $slot left base row_count
  set prefix "spare_$index"
  set low [create_net "${prefix}_low"]
  set high [create_net "${prefix}_high"]
  set tie_low [create_cell "${prefix}_tie_low" sg13g2_tielo]
  set tie_high [create_cell "${prefix}_tie_high" sg13g2_tiehi]
  connect $tie_low L_LO $low
  connect $tie_high L_HI $high

  set logic [list $tie_low]
  foreach master_name $gate_masters {
    set gate [create_cell "${prefix}_[regsub {^sg13g2_} $master_name {}]" $master_name]
    foreach mterm [[$gate getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        connect $gate [$mterm getName] $low
      }
    }
    lappend logic $gate
  }
  lappend logic $tie_high

  set root [nearest_core_root $x $y]
  set stack [list $logic [clocked_pair "${prefix}_core" $root $low $high]]
  if {$row_count == 3} {
    lappend stack [clocked_pair "${prefix}_reg" $reg_root $low $high]
  }

  set y_row $base
  foreach row_cells $stack {
    set x_cell $left
    foreach inst $row_cells {
      $inst setOrient [dict get $orient $y_row]
      $inst setLocation $x_cell $y_row
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst spare_x $x_cell
      odb::dbIntProperty_create $inst spare_y $y_row
      incr x_cell [[$inst getMaster] getWidth]
      incr spare_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      incr spare_count
    }
    incr y_row $row_height
  }

  lappend untouched {*}$logic $low $high
  puts $report [format "%s %.2f %.2f %d %s" $prefix [expr {$left / double($dbu)}] \
    [expr {$base / double($dbu)}] $row_count [$root getName]]
  incr index
}
close $report

# global_connect skips dont_touch cells, so supplies come first.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
puts [format "spares: %d clusters (%d on the lattice), %d cells, %.0f um2, %.2f%% of the standard-cell area" \
  $index $lattice_count $spare_count [expr {$spare_area / double($dbu) / $dbu}] \
  [expr {100.0 * $spare_area / $cell_area}]]
