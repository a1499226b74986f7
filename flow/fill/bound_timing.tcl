foreach lib $::env(FILL_LIBS) { read_liberty $lib }
read_db $::env(FILL_ODB)

# CONSTRAINTS AS SIGN-OFF READS THEM
set role [lindex [split $::env(FILL_CORNER) _] 0]
foreach {name value} [list SIGNOFF_CORNER $::env(FILL_CORNER) SIGNOFF_ROLE $role SIGNOFF_MODE $::env(FILL_MODE)] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# EACH SPEF IN TURN
foreach spef $::env(FILL_SPEFS) {
  read_spef $spef
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "bound_timing: %s %s %s setup %.4f hold %.4f" $::env(FILL_MODE) $::env(FILL_CORNER) \
    [file tail $spef] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
  set tag [file rootname [file tail $spef]]
  report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 4 > $::env(FILL_OUT)/${tag}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -fields {cap slew} -digits 4 > $::env(FILL_OUT)/${tag}_hold.rpt
}
