set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set setup_margin 0.15
set hold_margin 0.05
set antenna_rounds 3
set start [clock seconds]

# Sign-off's own extractions, where given, else the flow's nominal one for both corners
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne "" ? $::env(ECO_SPEF_SLOW) : "$base/6_final.spef"}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] && $::env(ECO_SPEF_FAST) ne "" ? $::env(ECO_SPEF_FAST) : "$base/6_final.spef"}]

foreach file [list $base/6_final.odb $base/6_final.sdc $spef_slow $spef_fast] {
  if {![file exists $file]} {
    error "eco: no $file"
  }
}
file mkdir $results $reports
set_thread_count $::env(ECO_THREADS)

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# ROUTED DATABASE
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source [file join [file dirname [info script]] .. layer_rc.tcl]
source [file join [file dirname [info script]] .. load_split.tcl]
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
set_propagated_clock [all_clocks]

# Nets that the repair creates or changes have no SPEF. Without this they are
# timed with no wire at all (EST-0027), which hid a 2.8 ns slew in run r06.
est::set_parasitics_src placement
set_dont_use {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ROUTING LAYERS
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# TIMING SUMMARY
proc scene_slack {scene path_delay} {
  return [expr {[sta::worst_slack_scene $scene $path_delay] * 1e9}]
}

proc scene_tns {scene} {
  return [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
}

proc timing_summary {label} {
  set line [format "%s: setup slow %.3f tns %.2f, setup fast %.3f, hold slow %.3f, hold fast %.3f" \
    $label [scene_slack slow max] [scene_tns slow] \
    [scene_slack fast max] [scene_slack slow min] [scene_slack fast min]]
  puts $line
  return $line
}

set summary {}
lappend summary [timing_summary "base, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance} \
  > $reports/eco_before_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 \
  > $reports/eco_before_hold.rpt

# SNAPSHOT
set block [ord::get_db_block]
proc instance_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
array set before_instance {}
foreach inst [$block getInsts] {
  set before_instance([$inst getName]) [instance_state $inst]
}
array set before_net {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before_net([$net getName]) [net_pins $net]
  }
}

# HOLD BUFFERS ON PATHS THAT MISS SETUP
# The flow's hold repair works on estimates, and on r15's base it left 2.1 ns
# of delay cells on the worst setup path (tone_reg to control_stage[16]),
# whose endpoint had 1.05 ns of hold slack at the fast corner on sign-off's
# extraction. The setup repair only sizes cells, so such buffers are taken
# out here, one at a time: a hold buffer on a path that misses setup goes
# when the hold slack through it exceeds its own delay at the slow corner,
# which bounds its delay at every corner, by the hold margin. The paths are
# read from a report, because the timer's path objects crashed it here
# (sta::Path::prevArc). The removal comes ahead of the incremental router,
# which stopped on it with GRT-0703 on r15's base, and each merged net is
# touched again once the router listens, so that it gets a new route.
proc excess_hold_buffer {hold_margin report} {
  report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -format full -no_line_splits > $report
  set text [open $report]
  set names {}
  foreach line [split [read $text] "\n"] {
    if {[regexp {^\s*[-\d.]+\s+[-\d.]+\s+[v^]\s+(hold\d+)/X\s+\(sg13g2_(dlygate|buf_)} $line -> name]} {
      lappend names $name
    }
  }
  close $text
  set best {}
  set best_spare 0.0
  foreach name [lsort -unique $names] {
    set pin [get_pins $name/X]
    set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set spare [expr {[get_property $pin slack_min] - $delay - $hold_margin}]
    if {$spare > $best_spare} {
      set best_spare $spare
      set best $name
    }
  }
  return $best
}

set removed_hold {}
set merged_nets {}
while {[set name [excess_hold_buffer $hold_margin $reports/eco_hold_buffers.rpt]] ne ""} {
  set inst [$block findInst $name]
  set sides [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    error "eco: hold buffer $name was not removed"
  }
  lappend removed_hold $name
  lappend merged_nets {*}$sides
}
lappend summary "hold buffers taken off paths that miss setup: [llength $removed_hold] ($removed_hold)"
puts [lindex $summary end]

# The incremental router must see every edit, the new clock nets included: a
# new net that nothing touched afterwards got no route (release run, round 1).
global_route -start_incremental
foreach net_name [lsort -unique $merged_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

# DRIVERS NEAR THEIR CAPACITANCE LIMIT
# repair_design times the nets that it considers with estimated wires, which
# can read shorter than the routed ones, and left an inv_1 at 316 fF against
# its 300 fF limit on sign-off's extraction (r08). Drivers loaded over 90% of
# their limit on that extraction take the next drive strength of their type.
set cap_report $reports/eco_capacitance.rpt
report_check_types -max_capacitance -scenes slow -max_count 100 -digits 4 -no_line_splits > $cap_report
set cap_lines [split [read [open $cap_report]] "\n"]
if {[lsearch -regexp $cap_lines {^Pin\s+Limit\s+Cap\s+Slack}] < 0} {
  error "eco: no capacitance table in $cap_report"
}
set sized 0
array set upsized {}
foreach line $cap_lines {
  if {![regexp {^(\S+)/(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> inst_name pin limit cap slack]} {
    continue
  }
  if {$cap < 0.9 * $limit || [info exists upsized($inst_name)]} {
    continue
  }
  set upsized($inst_name) 1
  set master [[[$block findInst $inst_name] getMaster] getName]
  if {[lsearch -exact $srams $master] >= 0} {
    puts "eco: $inst_name/$pin ($master) at load $cap against $limit, left to repair_design"
    continue
  }
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    error "eco: no drive strength in $master ($inst_name)"
  }
  set stronger {}
  foreach cell [get_lib_cells -quiet "*/${family}_*"] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $cell] -> size] && $size > $drive} {
      lappend stronger $size
    }
  }
  if {[llength $stronger] == 0} {
    set net_name [[[[$block findInst $inst_name] findITerm $pin] getNet] getName]
    set added [split_loads $net_name 150.0 sg13g2_buf_4 "eco_spread_$sized"]
    puts "eco: $inst_name ($master) at load $cap has no stronger variant, $added buffers split its loads"
    incr sized
    continue
  }
  set size [lindex [lsort -integer $stronger] 0]
  replace_cell $inst_name ${family}_$size
  puts "eco: $inst_name $master to ${family}_$size, load $cap against $limit"
  incr sized
}
lappend summary "drivers near their capacitance limit upsized: $sized"
puts [lindex $summary end]

# CLOCK NETS WITH FAR LOADS
# Where the flow bypassed a latency buffer, a tree buffer was left driving
# loads up to 900 um away, and their clock pins saw 345 ps of slew at the
# typical corner (r07). On clock nets with more than 0.2 ns of slew at the
# slow corner, register clock pins and leaf buffers over 250 um from their
# driver get a buffer halfway between the driver and their centre. Branch
# roots and the memories' clock buffers are left where they are: in r15 the
# rule put a buffer on the clk_core trunk, which made the register branch
# 0.23 ns later and broke setup and hold across branches.
proc clocks_registers {inst} {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    return 1
  }
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set far_limit [expr {250 * [$block getDbUnitsPerMicron]}]
set slew_limit 0.2                       ;# ns
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set far_nets 0
set clock_index 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == "NULL"} {
    continue
  }
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  if {$worst_slew < $slew_limit} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![clocks_registers [$iterm getInst]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    set sum_x [expr {$sum_x + [lindex $load 0]}]
    set sum_y [expr {$sum_y + [lindex $load 1]}]
  }
  set middle_x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set middle_y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  # names of an earlier round stay taken
  while {[$block findInst "eco_clock_far_$clock_index"] ne "NULL"} {
    incr clock_index
  }
  set name "eco_clock_far_$clock_index"
  set net_name [$net getName]
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  odb::dbNet_create $block "${name}_out"
  [$block findNet "${name}_out"] setSigType CLOCK
  connect_pin [get_nets $net_name] [get_pins "$name/A"]
  connect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
  foreach load $far {
    set pin [get_pins [lindex $load 2]]
    disconnect_pin [get_nets $net_name] $pin
    connect_pin [get_nets "${name}_out"] $pin
  }
  $buffer setLocation $middle_x $middle_y
  $buffer setPlacementStatus PLACED
  incr far_nets
}
lappend summary "clock nets with far loads rebuffered: $far_nets"
puts [lindex $summary end]

# USEFUL SKEW ON CAPTURE REGISTERS
# On r15's eco_2 with its fill, the correlator's accumulate path
# (previous[33] to acc_write_data[84]) missed setup by 0.048 ns, while the
# capture registers had at least 0.235 ns of hold slack at the fast corner and
# 5.59 ns of setup slack from their outputs (to the accumulator memories'
# A_DIN), on sign-off's extraction. Sizing on that path read +0.175 ns on the
# estimate and -0.030 ns once routed (r15, eco_3): the touched nets lose their
# extraction and are timed on shorter estimates. A later clock at the capture
# register gains without touching the path. The registers whose data input
# misses setup on the extraction, grouped by leaf net, get a buffer between
# that net and their clock pins, placed at their centre. A register goes back
# to its leaf net unless, with the later clock, each of its inputs keeps the
# hold margin (hold and removal, both corners) and each of its outputs the
# setup margin; a buffer left without registers is taken out again.
set skew_master [[ord::get_db] findMaster sg13g2_buf_2]
proc skew_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# worst hold slack over the inputs and worst setup slack over the outputs
proc register_room {inst} {
  set hold_room 1e9
  set setup_room 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal]} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $hold_room} {
        set hold_room $slack
      }
    } elseif {[$iterm isOutputSignal]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $setup_room} {
        set setup_room $slack
      }
    }
  }
  return [list $hold_room $setup_room]
}

# The endpoints are read first: the timer's path ends do not outlive the
# next property query (signal 11 in Properties::getProperty).
set skew_ends {}
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 \
               -endpoint_path_count 1] {
  lappend skew_ends [get_cells -of_objects [get_property $end endpoint]]
}
set skew_groups [dict create]
foreach cell $skew_ends {
  set inst [sta::sta_to_db_inst $cell]
  set clock_iterm [$inst findITerm CLK]
  if {![skew_register $inst] || $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set net_name [[$clock_iterm getNet] getName]
  if {![dict exists $skew_groups $net_name] || [lsearch -exact [dict get $skew_groups $net_name] [$inst getName]] < 0} {
    dict lappend skew_groups $net_name [$inst getName]
  }
}

set skew_buffers {}
set skew_registers {}
set skew_index 0
dict for {net_name names} $skew_groups {
  while {[$block findInst "eco_skew_$skew_index"] ne "NULL"} {
    incr skew_index
  }
  set name "eco_skew_$skew_index"
  set sum_x 0
  set sum_y 0
  foreach register $names {
    lassign [[$block findInst $register] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set buffer [odb::dbInst_create $block $skew_master $name]
  set out_net [odb::dbNet_create $block "${name}_out"]
  $out_net setSigType CLOCK
  connect_pin [get_nets $net_name] [get_pins "$name/A"]
  connect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
  foreach register $names {
    set pin [get_pins "$register/CLK"]
    disconnect_pin [get_nets $net_name] $pin
    connect_pin [get_nets "${name}_out"] $pin
  }
  $buffer setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
  $buffer setPlacementStatus PLACED
  set added [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  set kept 0
  foreach register $names {
    lassign [register_room [$block findInst $register]] hold_room setup_room
    if {$hold_room < $hold_margin || $setup_room < $setup_margin} {
      set pin [get_pins "$register/CLK"]
      disconnect_pin [get_nets "${name}_out"] $pin
      connect_pin [get_nets $net_name] $pin
      puts [format "eco: %s keeps its clock, with %.3f ns more it would leave hold %.3f, outputs %.3f ns" \
              $register $added $hold_room $setup_room]
    } else {
      incr kept
      lappend skew_registers $register
      puts [format "eco: %s clocked %.3f ns later by %s (hold %.3f, outputs %.3f ns)" \
              $register $added $name $hold_room $setup_room]
    }
  }
  if {$kept == 0} {
    disconnect_pin [get_nets $net_name] [get_pins "$name/A"]
    disconnect_pin [get_nets "${name}_out"] [get_pins "$name/X"]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
  } else {
    lappend skew_buffers $name
  }
}
lappend summary "registers given a later clock: [llength $skew_registers] behind [llength $skew_buffers] buffers ($skew_buffers)"
puts [lindex $summary end]

# REPAIR
repair_design -verbose
# Buffering is left out of the setup repair. New buffers are timed at the spot
# where they were inserted, before legalization, so repair strung 50 of them
# on one correlator path that read +0.159 ns and was -1.803 ns on sign-off's
# extraction (r10, round 1). Buffer removal is left out as well, since its
# slew estimate crashed the tool in r14's second round (signal 11 in
# Resizer::stitchTrees).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
# scan_en is left free for the hold repair, so that the shift paths from Q to
# the next SCD are repaired too (r09 signed off one at -0.005 ns in shift).
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
lappend summary [timing_summary "after repair, old and estimated parasitics"]

# LEGALIZATION
# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_instance($name)] && $before_instance($name) eq [instance_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED CELLS AND NETS
set added 0
set changed 0
set changed_instances {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_instance($name)]} {
    incr added
    lappend changed_instances $name
  } elseif {$before_instance($name) ne [instance_state $inst]} {
    incr changed
    lappend changed_instances $name
  }
}
set removed 0
foreach name [array names before_instance] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
array set changed_instance {}
foreach name $changed_instances {
  set changed_instance($name) 1
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]}]

  # The router rips up parts of the double-width trunks beside new wires and,
  # with no guides for them, left clk_front and clk_loop open (release run,
  # round 1). The trunks are rerouted whole in every round.
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    set dirty 1
  }
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[info exists changed_instance([[$iterm getInst] getName])]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
lappend summary "cells added $added, moved or resized $changed, removed $removed, nets rerouted $touched"
puts [lindex $summary end]
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# A round that changes nothing keeps its routing as it is.
set drc 0
set round 0
set antenna_nets 0
if {$touched > 0} {
  set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $results/eco_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$route_args
  while {[check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  set antenna_nets [check_antennas -report_file $reports/eco_antennas.log]
  if {[file exists $reports/eco_route_drc.rpt]} {
    set drc [llength [regexp -all -inline -line {^\s*violation type} \
                        [read [open $reports/eco_route_drc.rpt]]]]
  }
}
lappend summary "detailed route violations $drc, antenna rounds $round, antenna nets left $antenna_nets"
puts [lindex $summary end]

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    lappend unrouted "[$net getName] ([join [net_pins $net] { }])"
  }
}
if {[llength $unrouted] > 0 || ![$block designIsRouted 1]} {
  error "eco: design has unrouted nets: [join $unrouted {, }]"
}
if {$drc > 0} {
  error "eco: $drc routing violations, see $reports/eco_route_drc.rpt"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement
write_db $results/6_1_fill.odb

lappend summary "runtime [expr {([clock seconds] - $start) / 60.0}] min"
set channel [open $reports/eco_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]
