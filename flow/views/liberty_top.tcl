set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The block's late model serves max analysis and its early model min analysis.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty -max $views/pn_tracker_${mode}_$corner.lib
read_liberty -min $views/pn_tracker_${mode}_${corner}_early.lib

# TOP
# One instance of the block, with a channel sample bus and the lock interrupt
# on the top's own ports.
set netlist $::env(VIEWS_OUT)
set out [open $netlist w]
puts $out "module top (clk, d, q);"
puts $out "  input clk;"
puts $out "  input \[15:0\] d;"
puts $out "  output q;"
puts $out "  pn_tracker u_block (.clk_core(clk), .chan_a_i(d), .irq_lock(q));"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design top

# CONSTRAINTS
# The top keeps its own 5% derates everywhere but on the block, whose models
# carry the block's derates already.
create_clock -name clk_core -period 8.33 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk_core [get_ports {d[0]}]
set_output_delay 0 -clock clk_core [get_ports q]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

# REFERENCE FIGURES
# One boundary file for each extraction. At each point the greater setup and
# hold requirement, the later latest and the earlier earliest clock to output
# stand, as in the models.
set figures [dict create]
foreach boundary $::env(VIEWS_BOUNDARY) {
  set text [open $boundary]
  gets $text
  while {[gets $text line] >= 0} {
    lassign [split $line ,] row_mode row_corner port check clock clock_edge data_edge bound point value data_slew \
      clock_slew load
    if {$port ni {chan_a_i[0] irq_lock}} {
      continue
    }
    set position [expr {$check eq "clock_to_output" ? $load : $data_slew}]
    set key [list $port $check $data_edge $bound $point [expr {$point eq "signoff" ? "" : $position}]]
    set earliest [expr {$check eq "clock_to_output" && $bound eq "min"}]
    if {[dict exists $figures $key]} {
      set kept [lindex [dict get $figures $key] end]
      if {$earliest ? $value >= $kept : $value <= $kept} {
        continue
      }
    }
    dict set figures $key [list $port $check $data_edge $bound $point $position $value]
  }
  close $text
}
set reference [dict values $figures]

proc worst_slack {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "liberty_top: no path for $args"
  }
  return $worst
}

# COMPARISON
# Each reference figure of chan_a_i[0] and irq_lock is timed again at the top
# at the same slew or load.
set period [[get_clocks clk_core] period]
set worst 0.0
set count 0
puts [format "%-12s %-16s %-4s %-5s %-8s %9s %10s %10s %8s" port check edge bound point "slew/load" top_ns \
  block_ns diff_ps]
foreach row $reference {
  lassign $row port check data_edge bound point position value
  if {$check eq "clock_to_output"} {
    set_load $position [get_ports q]
    set slack [worst_slack -rise_from [get_clocks clk_core] -${data_edge}_to [get_ports q] -path_delay $bound]
    set top [expr {($bound eq "max" ? $period - $slack : $slack) * 1e9}]
  } else {
    set_input_transition $position [get_ports {d[0]}]
    set slack [worst_slack -${data_edge}_from [get_ports {d[0]}] -path_delay $bound]
    set top [expr {($check eq "setup" ? $period - $slack : -$slack) * 1e9}]
  }
  set difference [expr {($top - $value) * 1000}]
  puts [format "%-12s %-16s %-4s %-5s %-8s %9.4f %10.4f %10.4f %+8.1f" $port $check $data_edge $bound $point \
    $position $top $value $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  incr count
}
if {$count == 0} {
  error "liberty_top: no reference figure for chan_a_i\[0\] or irq_lock in $::env(VIEWS_BOUNDARY)"
}
puts [format "liberty_top: %s %s, %d figures, worst %+.1f ps" $mode $corner $count $worst]
