set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set sram_lead 0.8                      ;# ns ahead of the registers' mean, slow corner
set buffer_allowance 0.2               ;# ns for the SRAM's own buffer and its wire
set fanout_limit 8
set halo [expr {int($::env(MACRO_HALO_PINS) * [$block getDbUnitsPerMicron])}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# CLOCK TREE BELOW A GATE
# Spare flops sit behind clock gates whose enable is tied off, so the timer
# gives their clock pins no arrival. They are left out of the register pins.
proc clock_subtree {root} {
  set nets {}
  set register_pins {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        if {![string match spare_* [$inst getName]]} {
          lappend register_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      } elseif {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $nets $register_pins]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# NETLIST EDITS
# Pins are moved with the timer's own commands. Pins moved by odb alone kept
# their old arrivals in this session.
proc driver_name {net} {
  set driver [net_driver $net]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc move_pin {pin net_name} {
  disconnect_pin [get_nets -of_objects [get_pins $pin]] [get_pins $pin]
  connect_pin [get_nets $net_name] [get_pins $pin]
}

# ROOT GATES TO THE ROOT
# The tree builder counts the three root gates among the clock gates on
# clk_core and clocks them with the inferred gates, several levels down. They
# sit beside the clk_core pin, so they are moved onto the port's own net, and
# tree buffers left without loads are removed.
set port_net [[$block findBTerm clk_core] getNet]
foreach name {u_gate_front u_gate_loop u_gate_corr} {
  set gate [$block findInst "$name.u_cell"]
  if {$gate == "NULL"} {
    error "post_cts: no clock gate $name.u_cell"
  }
  set net [[$gate findITerm CLK] getNet]
  move_pin "$name.u_cell/CLK" [$port_net getName]
  while {$net != $port_net && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    set net_name [$net getName]
    delete_instance [get_cells [$buffer getName]]
    delete_net [get_nets $net_name]
    set net $upstream
  }
}

# TRUNK DRIVERS
# A root gate (sg13g2_slgcp_1) is too weak for the wire to the root buffer of
# its branch, which sits near the middle of its registers, and the input port
# drives the free branch's roots as far. Each of the four gets a buffer at
# the pin.
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set trunk_x [expr {[[$block getCoreArea] xMin] + 20000}]

proc buffer_driver {block master name driver_pin location} {
  set net [get_nets -of_objects [get_pins $driver_pin]]
  set buffer [odb::dbInst_create $block $master $name]
  odb::dbNet_create $block "${name}_in"
  [$block findNet "${name}_in"] setSigType CLOCK
  disconnect_pin $net [get_pins $driver_pin]
  connect_pin [get_nets "${name}_in"] [get_pins $driver_pin]
  connect_pin [get_nets "${name}_in"] [get_pins "$name/A"]
  connect_pin $net [get_pins "$name/X"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

foreach name {u_gate_front u_gate_loop u_gate_corr} {
  lassign [[$block findInst "$name.u_cell"] getLocation] x y
  buffer_driver $block $trunk_buffer "${name}_trunk" "$name.u_cell/GCLK" \
    [list [expr {$x + 15000}] $y]
}

set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && ![string match u_gate_* [[$iterm getInst] getName]]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
odb::dbInst_create $block $trunk_buffer clk_core_trunk
set port_buffer [$block findInst clk_core_trunk]
odb::dbNet_create $block clk_core_trunk_out
[$block findNet clk_core_trunk_out] setSigType CLOCK
connect_pin [get_nets [$port_net getName]] [get_pins clk_core_trunk/A]
connect_pin [get_nets clk_core_trunk_out] [get_pins clk_core_trunk/X]
foreach pin $loads {
  move_pin $pin clk_core_trunk_out
}
$port_buffer setLocation [expr {$trunk_x + 15000}] [expr {$trunk_y + 8000}]
$port_buffer setPlacementStatus PLACED

# LATENCY BALANCING BUFFERS
# The tree builder chains delay buffers ahead of the free branch to match
# the gated branches as it saw them, with the root gates deep in the tree.
# With the root gates at the pin those chains only add latency, so each is
# bypassed unless that would put more than 8 loads on a net.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [expr {[llength [$input getITerms]] + [llength [$output getITerms]] - 3}]
  if {$loads > $fanout_limit} {
    continue
  }
  set moved {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $inst} {
      lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set input_name [$input getName]
  set output_name [$output getName]
  delete_instance [get_cells $name]
  foreach pin $moved {
    move_pin $pin $input_name
  }
  delete_net [get_nets $output_name]
  incr bypassed
}
puts "post_cts: $bypassed latency balancing buffers bypassed"

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
retime

# BRANCH BALANCE
# With the root gates at the pin, the branches no longer match. Each branch
# that is early by more than a tenth of a nanosecond gets a chain of buffers
# ahead of its root (the root gate, or the free branch's trunk buffer),
# sized from the delay of one buffer.
proc insert_ahead {block master name pin location} {
  set net [get_nets -of_objects [get_pins $pin]]
  set buffer [odb::dbInst_create $block $master $name]
  odb::dbNet_create $block "${name}_out"
  [$block findNet "${name}_out"] setSigType CLOCK
  disconnect_pin $net [get_pins $pin]
  connect_pin $net [get_pins "$name/A"]
  connect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
  connect_pin [get_nets "${name}_out"] [get_pins $pin]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc branch_means {block} {
  set trunk [[[$block findInst clk_core_trunk] findITerm X] getNet]
  set free [lindex [clock_subtree $trunk] 1]
  set means [dict create free [mean_arrival $free]]
  foreach name {u_gate_front u_gate_loop u_gate_corr} {
    set net [[[$block findInst "$name.u_cell"] findITerm GCLK] getNet]
    dict set means $name [mean_arrival [lindex [clock_subtree $net] 1]]
  }
  return $means
}

set delay_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set roots [dict create free clk_core_trunk/A u_gate_front u_gate_front.u_cell/CLK \
  u_gate_loop u_gate_loop.u_cell/CLK u_gate_corr u_gate_corr.u_cell/CLK]
set before [branch_means $block]
dict for {branch pin} $roots {
  set location [list [expr {$trunk_x - 5000}] [expr {$trunk_y - 8000}]]
  insert_ahead $block $delay_buffer "${branch}_delay_0" $pin $location
}
retime
set after [branch_means $block]
set target [tcl::mathfunc::max {*}[dict values $after]]
set chained 0
dict for {branch pin} $roots {
  set step [expr {max(0.02, [dict get $after $branch] - [dict get $before $branch])}]
  set count [expr {int(round(($target - [dict get $after $branch]) / $step))}]
  for {set i 1} {$i <= $count} {incr i} {
    insert_ahead $block $delay_buffer "${branch}_delay_$i" $pin \
      [list [expr {$trunk_x - 5000}] [expr {$trunk_y - 8000}]]
    incr chained
  }
}
retime
puts "post_cts: $chained delay buffers added ahead of the branch roots"

# HANG THE SRAMS
# Each SRAM gets its own buffer beside its clock pin, driven from a tree net
# that arrives early enough. Only nets that drive no registers and have room
# for one more load are taken, so the leaves keep their slew and fanout.
set hung {}
set index 0
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set root [$block findNet $root_name]
  if {$inst == "NULL" || $root == "NULL"} {
    error "post_cts: $name or its clock net $root_name is gone"
  }
  lassign [clock_subtree $root] nets register_pins
  if {[llength $register_pins] == 0} {
    error "post_cts: $root_name reaches no registers"
  }
  set register_mean [mean_arrival $register_pins]
  set target [expr {$register_mean - $sram_lead - $buffer_allowance}]

  set clock_pin [$inst findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_box [$inst getBBox]
  if {[$pin_box yMin] == [$macro_box yMin]} {
    set pin_y [expr {[$macro_box yMin] - $halo - 4000}]
  } else {
    set pin_y [expr {[$macro_box yMax] + $halo}]
  }

  set best {}
  set best_score 1e9
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver == "NULL" || [string match sram_clock_* [$net getName]]} {
      continue
    }
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
    }
    if {$leaf || $loads >= $fanout_limit} {
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set score [expr {abs([pin_arrival $driver_name] - $target) + 0.0005 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $net
    }
  }
  if {$best == {}} {
    error "post_cts: no tree net under $root_name can take $name"
  }

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
  odb::dbNet_create $block "sram_clock_$index"
  connect_pin [get_nets [$best getName]] [get_pins "sram_clock_buffer_$index/A"]
  connect_pin [get_nets "sram_clock_$index"] [get_pins "sram_clock_buffer_$index/X"]
  connect_pin [get_nets "sram_clock_$index"] [get_pins "$name/A_CLK"]
  [$block findNet "sram_clock_$index"] setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend hung [list $name $register_pins [$best getName]]
  incr index
}

retime
set sram_report [open $::env(REPORTS_DIR)/4_clock_arrivals.rpt w]
foreach entry $hung {
  lassign $entry name register_pins tap
  set register_mean [mean_arrival $register_pins]
  set arrival [pin_arrival $name/A_CLK]
  set line [format "%s tap %s arrival %.3f registers %.3f lead %.3f ns" $name $tap $arrival \
    $register_mean [expr {$register_mean - $arrival}]]
  puts "post_cts: $line"
  puts $sram_report $line
}

# SPARE CLOCK GATES
# The spare clock gates were left off the tree (spares.tcl). Each is hung on
# the nearest net of its own branch, above the inferred gates, that has room
# for one more load, so that its flops are clocked from the tree without a
# branch of their own.
proc branch_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

set free_root [[[$block findInst clk_core_trunk] findITerm X] getNet]
set spare_report [open $::env(REPORTS_DIR)/4_spare_clocks.rpt w]
set hung_spares 0
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst spare_root]
  if {$property == "NULL"} {
    continue
  }
  set root_name [$property getValue]
  set root [expr {$root_name eq [$port_net getName] ? $free_root : [$block findNet $root_name]}]
  if {$root == "NULL"} {
    error "post_cts: no clock net $root_name for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach net [branch_nets $root] {
    set driver [net_driver $net]
    if {$driver == "NULL" || [string match sram_clock_* [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $fanout_limit} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best == {}} {
    error "post_cts: no net of $root_name has room for [$inst getName]"
  }
  connect_pin [get_nets [$best getName]] [get_pins "[$inst getName]/CLK"]
  puts $spare_report [format "%s %s %.0f um" [$inst getName] [$best getName] $best_distance]
  incr hung_spares
}
close $spare_report
retime
puts "post_cts: $hung_spares spare clock gates hung on the tree"

# WIDE CLOCK NETS
# The tree builder gives a large gated branch a root buffer with 32 loads,
# over the fanout limit of 8 and with a slow edge. Such loads are split into
# groups of at most 8 by location, each behind a buffer of its own at the
# group's centre.
proc split_wide_net {block master net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set net_name [$net getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set name "${net_name}_split_$group"
    set buffer [odb::dbInst_create $block $master $name]
    odb::dbNet_create $block "${name}_out"
    [$block findNet "${name}_out"] setSigType CLOCK
    connect_pin [get_nets $net_name] [get_pins "$name/A"]
    connect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
    foreach member $members {
      move_pin [lindex $member 2] "${name}_out"
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  return $groups
}

set split_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $fanout_limit && [net_driver $net] != "NULL"} {
    incr split [split_wide_net $block $split_buffer $net $fanout_limit]
  }
}
retime
puts "post_cts: $split buffers added under clock nets over $fanout_limit loads"

# LEAVES ACROSS A MACRO
# A leaf cluster can take a register on the far side of a memory row, and
# its wire then runs over or round the memory. In r14 such a sink of a
# control register leaf read 153 ps at the typical corner without fill and
# 163 ps with it (limit 150 ps). Such sinks get a leaf buffer of their own
# beside them, driven from the same net as their leaf driver, so that the
# crossing is made by one wire into a buffer and not by the leaf wire.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {min($y0, $y1) < $bottom && max($y0, $y1) > $top && min($x0, $x1) > $left && max($x0, $x1) < $right} {
      return 1
    }
    if {min($x0, $x1) < $left && max($x0, $x1) > $right && min($y0, $y1) > $bottom && max($y0, $y1) < $top} {
      return 1
    }
  }
  return 0
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set leaf_moves 0
set leaf_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [register_loads $net]] == 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set across {}
  foreach load [register_loads $net] {
    lassign [[$load getInst] getLocation] x y
    if {[crosses_macro $driver_x $driver_y $x $y]} {
      lappend across [list $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  if {[llength $across] == 0} {
    continue
  }

  # A leaf buffer of their own, beside them, on the leaf driver's input net.
  # Where that net is full, the buffer hangs on the leaf net itself, one
  # buffer later, and timing repair takes up the skew.
  set parent [[[$driver getInst] findITerm A] getNet]
  if {[llength [$parent getITerms]] > $fanout_limit} {
    set parent $net
  }
  set sum_x 0
  set sum_y 0
  foreach entry $across {
    set sum_x [expr {$sum_x + [lindex $entry 0]}]
    set sum_y [expr {$sum_y + [lindex $entry 1]}]
  }
  set name "[$net getName]_across"
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
  odb::dbNet_create $block "${name}_out"
  [$block findNet "${name}_out"] setSigType CLOCK
  connect_pin [get_nets [$parent getName]] [get_pins "$name/A"]
  connect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
  foreach entry $across {
    move_pin [lindex $entry 2] "${name}_out"
    puts "post_cts: [lindex $entry 2] moved from [$net getName] to ${name}_out"
    incr leaf_moves
  }
  $buffer setLocation [expr {$sum_x / [llength $across]}] [expr {$sum_y / [llength $across]}]
  $buffer setPlacementStatus PLACED
  incr leaf_buffers
}
retime
puts "post_cts: $leaf_moves clock sinks across a macro from their leaf driver moved behind $leaf_buffers leaf buffers of their own"

# PORT REGISTERS
# Port budgets count from the mean arrival at the registers, and registers on
# port paths must be within 0.5 ns of it. Those near the clk_core pin come
# early, so each leaf net with such registers gets buffers ahead of them,
# one at a time, until they are within 0.3 ns.
# Port paths are found by walking from each port through the logic to the
# first flip-flops. The slot register, behind a multiplexer on chan_frame,
# was missed in run r08 when the walk passed buffers only.
proc port_flops {net direction depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK"} {
      continue
    }
    set is_flop [regexp {^sg13g2_s?df} [$master getName]]
    if {$direction == "input" && [$iterm isInputSignal]} {
      if {$is_flop} {
        lappend flops "[$inst getName]/CLK"
      } elseif {$depth > 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend flops {*}[port_flops [$output getNet] input [expr {$depth - 1}]]
          }
        }
      }
    } elseif {$direction == "output" && [$iterm isOutputSignal]} {
      if {$is_flop} {
        lappend flops "[$inst getName]/CLK"
      } elseif {$depth > 0} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            lappend flops {*}[port_flops [$input getNet] output [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

set core_registers [lindex [clock_subtree $port_net] 1]
set port_registers {}
set skipped {clk_core clk_reg rst_core_n rst_reg_n scan_en test_mode}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [lsearch -exact $skipped [$bterm getName]] >= 0} {
    continue
  }
  set direction [expr {[$bterm getIoType] == "INPUT" ? "input" : "output"}]
  foreach clock_pin [port_flops $net $direction 6] {
    if {[lsearch -exact $core_registers $clock_pin] >= 0 && [lsearch -exact $port_registers $clock_pin] < 0} {
      lappend port_registers $clock_pin
    }
  }
}

set port_delay_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set port_window 0.3
set port_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set mean [mean_arrival $core_registers]
  set early [dict create]
  foreach pin $port_registers {
    if {[pin_arrival $pin] < $mean - $port_window} {
      set inst [$block findInst [string range $pin 0 end-4]]
      dict lappend early [[[$inst findITerm CLK] getNet] getName] $pin
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  dict for {net_name pins} $early {
    set name "port_clock_delay_${port_buffers}"
    lassign [[$block findInst [string range [lindex $pins 0] 0 end-4]] getLocation] x y
    set buffer [odb::dbInst_create $block $port_delay_buffer $name]
    odb::dbNet_create $block "${name}_out"
    [$block findNet "${name}_out"] setSigType CLOCK
    connect_pin [get_nets $net_name] [get_pins "$name/A"]
    connect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
    foreach pin $pins {
      move_pin $pin "${name}_out"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  retime
}
set mean [mean_arrival $core_registers]
set worst 0.0
foreach pin $port_registers {
  set worst [expr {max($worst, abs([pin_arrival $pin] - $mean))}]
}
puts [format "post_cts: %d port registers, %d delay buffers, worst %.3f ns from the mean %.3f ns" \
  [llength $port_registers] $port_buffers $worst $mean]

# INSERTION DELAY BY BRANCH
set branches [list all $port_net]
foreach name {u_gate_front u_gate_loop u_gate_corr} {
  lappend branches $name [[[$block findInst "$name.u_cell"] findITerm GCLK] getNet]
}
foreach {branch net} $branches {
  set register_pins [lindex [clock_subtree $net] 1]
  set latest 0.0
  foreach pin $register_pins {
    set latest [expr {max($latest, [pin_arrival $pin])}]
  }
  set line [format "branch %s registers %d mean %.3f latest %.3f ns" $branch \
    [llength $register_pins] [mean_arrival $register_pins] $latest]
  puts "post_cts: $line"
  puts $sram_report $line
}
close $sram_report

# SRAM INPUT BUFFERS
# Hold buffers ahead of an SRAM pin left 0.632 ns of slew at a data input
# whose limit is 0.595 ns (r09). Every SRAM input that logic drives now gets
# a buffer just outside the macro's keep-out at its pin, and the short net to
# the pin is not touched by later repair, so that hold delay goes in ahead of
# the buffer.
set sram_input_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    if {[$pin_box yMin] == [$macro_box yMin]} {
      set pin_y [expr {([$macro_box yMin] - $halo) / 1000.0 - 4.0}]
    } else {
      set pin_y [expr {([$macro_box yMax] + $halo) / 1000.0}]
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin_name] \
      -location [list $pin_x $pin_y] -buffer_name "sram_input_$sram_input_buffers" \
      -net_name "sram_input_$sram_input_buffers"
    set_dont_touch [get_nets -of_objects [get_pins $pin_name]]
    incr sram_input_buffers
  }
}
puts "post_cts: $sram_input_buffers SRAM inputs buffered at their pins"

# LONG DATA NETS
# The saturation select of each correlator lane reached write-data registers
# along a whole 784 um macro edge from one nor2_2, 276 fF of wire at 1.78 ns
# of slew on sign-off's extraction (r09), which repair had judged on shorter
# estimated wires. Data nets whose loads spread over more than 400 um are
# split into groups of at most 150 um, each behind a buffer of its own.
source [file join [file dirname [info script]] load_split.tcl]
set spread_limit 400.0
set spread_nets {}
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 4} {
    continue
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$spread > $spread_limit} {
    lappend spread_nets [$net getName]
  }
}
set spread_buffers 0
set spread_report [open $::env(REPORTS_DIR)/4_long_nets.rpt w]
foreach net_name $spread_nets {
  set added [split_loads $net_name 150.0 sg13g2_buf_4 "spread_$spread_buffers"]
  puts $spread_report "$net_name buffers $added"
  incr spread_buffers $added
}
close $spread_report
puts "post_cts: [llength $spread_nets] data nets over $spread_limit um, $spread_buffers buffers added"
retime

# TIMING REPAIR ON THE BUILT TREE
# Port budgets follow the tree, so the func SDC is read again now that the
# clocks are propagated. scan_en is left free for the repair, so that the
# shift paths from Q to the next SCD get their hold repair too.
set ::clock_tree_built 1
source $::env(FUNC_SDC)
estimate_parasitics -placement

unset_case_analysis [get_ports scan_en]
repair_timing_helper
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TRUNK WIRES
# The four trunks run up to 1 mm from the clock pin to their branch roots.
# Double width halves their resistance, and double spacing keeps signal
# wires from coupling onto them.
create_ndr -name clock_trunk -width {Metal2:TopMetal1 *2} -spacing {Metal2:TopMetal1 *2}
foreach name {clk_core_trunk u_gate_front_trunk u_gate_loop_trunk u_gate_corr_trunk} {
  set trunk_net [[[$block findInst $name] findITerm X] getNet]
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
  puts "post_cts: trunk [$trunk_net getName] routed with clock_trunk"
}

# SPARE CLOCK GATES KEPT
# Once hung, nothing needs to reconnect a spare clock gate, so it becomes
# dont_touch like the spare logic. The spare flops stay free.
set spare_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(core|reg)_gate$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_gates
  }
}
puts "post_cts: $spare_gates spare clock gates set dont_touch"
