# LIBRARIES OF THE CORNER
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_corner [string map {m40C m55C} $::env(VIEWS_CORNER)]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::env(VIEWS_CORNER).lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
