source flow/setup.tcl
source flow/repair.tcl
read_db $flow_dir/7_spares.odb
source flow/rc.tcl
read_sdc constraints/current_fw_func.sdc

# Scan is left free, so that repair buffers scan_en and test_mode like other nets.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# sram outputs
# A read-data register feeds the decision logic, so the placer pulls it towards that logic and
# away from its SRAM pin, up to 440 um in run r2, where one output reached 64.9 fF against the
# SRAM's 64 after routing, about 0.2 fF a micron. An output whose farthest load lies over
# 120 um away (491 of 768 in r2) gets a buffer at the pin, on the channel side, since that path
# has time to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set farthest 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] found x y
      set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$farthest <= 120 * $dbu} continue
    set side [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
    set y [expr {double($pin_y + $side * 8 * $dbu) / $dbu}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
      -buffer_name sram_output_$sram_buffers -net_name sram_output_net_$sram_buffers \
      -location [list [expr {double($pin_x) / $dbu}] $y]
    incr sram_buffers
  }
}
puts "detail_place: $sram_buffers SRAM outputs buffered at the pin"

# sram inputs
# An SRAM input allows 0.595 ns of transition at the slow corner, where a logic input allows
# several times more. In run p6 a buffer 1,180 um away drove u_back.u_policy.u_way_1's
# A_DIN[2] to 0.715 ns after extraction, and the register that writes the pending table
# drove its two SRAMs and the table's compare on one 235 fF net, 0.87 ns from clock to output.
# A data, address or control input whose driver stands over 400 um away gets a buffer at the
# pin, on the channel side, which also takes the long wire off the driver's other loads. Clock
# pins and tie cells are left alone.
set input_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= 400 * $dbu} continue
    set side [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? -1 : 1}]
    set y [expr {double($pin_y + $side * 8 * $dbu) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_name sram_input_$input_buffers -net_name sram_input_net_$input_buffers \
      -location [list [expr {double($pin_x) / $dbu}] $y]
    incr input_buffers
  }
}
puts "detail_place: $input_buffers SRAM inputs buffered at the pin"

# electrical repair
# The margin stands for the difference to sign-off's extraction: run r8 ended with one
# sg13g2_buf_1 output at 300.01 fF against its 300, on a net that no later repair changed.
estimate_parasitics -placement
repair_design -cap_margin 5
split_fanout place

# legal placement
# The bus registers, held through global placement, now move to legal sites with the rest. The
# spare and tie cells of the islands, on legal sites already, stay FIRM.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/8_detail_place.odb
