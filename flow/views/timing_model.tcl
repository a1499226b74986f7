set corner $::env(VIEWS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES OF THE CORNER
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# LAYOUT
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model counts an input's driving cell into every arc, the clock
# ports' too, so the SDC's sg13g2_buf_4 is taken off every input. set_drive 0
# leaves the driving cell in force, so the cell is cleared directly.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
if {[get_property [get_ports clk_core] slew_max] > 0} {
  error "timing model: clk_core still has a driving cell"
}

write_timing_model -library_name pn_tracker_$corner -cell_name pn_tracker $::env(VIEWS_OUT)
