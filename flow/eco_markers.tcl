source flow/setup.tcl
source flow/route_markers.tcl

set stage [expr {13 + $::env(ECO_ROUND)}]
read_db $flow_dir/${stage}_eco_routed.odb
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# markers left by the round's route
# The router can leave a net of an SRAM pin in a Metal5 gap beside a supply strap at the pin
# edge, and puts it back into the same gap when it is routed again (run r10b). Such gaps are
# obstructed, 50 um each way along the strap, and the nets named in the markers are routed again
# with their wires taken out. The router reads obstructions only in the first route of a session,
# which is why this is a session of its own. The obstructions are taken out before the database
# is written, and markers that remain are left for the sign-off's routing and DRC checks.
set report $reports/${stage}_route_drc.rpt
set names [marker_nets $report]
puts "eco markers nets [llength $names]: $names"
if {[llength $names]} {
  set obstructions [strap_gap_obstructions $report 50]
  puts "eco markers obstructions [llength $obstructions], wires taken out [destroy_wires $names]"
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  if {[set antenna_nets [check_antennas]]} {
    puts "eco markers antenna nets $antenna_nets"
    repair_antennas
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
}
puts "eco markers left [llength [marker_nets $report]]"

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $flow_dir/${stage}_eco.odb
