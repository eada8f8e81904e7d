source flow/setup.tcl
read_db $flow_dir/5_pdn.odb
source flow/rc.tcl
read_sdc constraints/current_fw_func.sdc

# Scan is left free, so that repair buffers scan_en and test_mode like other nets.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The timing-driven passes keep the buffers of their electrical repair: 12,041 in run r37
# (124,408 um2), of them 1,302 sg13g2_buf_8 and 180 sg13g2_buf_16, placed while cells still
# overlap. Without those two the passes take sg13g2_buf_4 and smaller, and the trial t39 on r37's
# floorplan came to 97,462 um2; repair after placement sizes up where a path needs it.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_8 sg13g2_buf_16}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3

# channel middles
# The placer spilled spine logic into the channels between facing SRAMs, and every wire of it
# then crossed a channel mouth, where global routing overflowed. Soft blockages keep the middle
# of each channel free in global placement, and leave 20 um along each SRAM's pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_band [expr {20 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    lappend macros [$inst getBBox]
  }
}
foreach lower $macros {
  foreach upper $macros {
    set channel [expr {[$upper yMin] - [$lower yMax]}]
    if {[$upper xMin] != [$lower xMin] || $channel <= 2 * $pin_band || $channel > 150 * $dbu} continue
    set blockage [odb::dbBlockage_create $block [$lower xMin] [expr {[$lower yMax] + $pin_band}] \
      [$lower xMax] [expr {[$upper yMin] - $pin_band}]]
    $blockage setSoft
  }
}

global_placement -timing_driven -routability_driven -density 0.60

write_db $flow_dir/6_global_place.odb
