source flow/setup.tcl
source flow/route_markers.tcl

# critical sinks
# A round after the four repair rounds, on their routed database and sign-off's parasitics of it.
# In run r36 the four rounds left one endpoint short of setup, -0.125 ns at the slow corner,
# u_back.u_stats.g_kind[1].g_port[7].count[29]: its D was the last of eight loads of a buffer
# (place25978, 0.254 ns) behind the sum gate. The repair rounds keep their buffers (flow/eco.tcl),
# so here each endpoint still short of setup whose D hangs on a buffer with other loads is moved
# to the buffer's input net, and the nets whose pins changed are routed again. No cell is added,
# removed, resized or moved.
read_db $flow_dir/eco_input_5/final.odb
set parasitics $flow_dir/eco_input_5/signoff/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set block [ord::get_db_block]
with_output_to_variable ends {report_checks -path_delay max -corner slow -slack_max 0 \
  -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3}
set moves {}
foreach line [split $ends \n] {
  if {![string match *VIOLATED* $line]} continue
  set name [lindex $line 0]
  set slack [lindex $line end-1]
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set net [$iterm getNet]
  set driver ""
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads < 2} {
    puts "eco_sinks: $name at $slack ns: its net has no driver with other loads, left"
    continue
  }
  set buffer [$driver getInst]
  set cell [lindex [get_lib_cells -quiet */[[$buffer getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    puts "eco_sinks: $name at $slack ns: driven by [$buffer getName], no buffer, left"
    continue
  }
  lappend moves [list $iterm $name $slack $net [[$buffer findITerm A] getNet] [$buffer getName]]
}

# The router follows the changes from the start of the incremental route.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.5
global_route -start_incremental
set changed {}
foreach move $moves {
  lassign $move iterm name slack from to buffer
  $iterm disconnect
  $iterm connect $to
  dict set changed [$from getName] 1
  dict set changed [$to getName] 1
  puts "eco_sinks: $name at $slack ns moved from the output of $buffer to its input net [$to getName]"
}
puts "eco_sinks: [llength $moves] endpoints moved, nets routed again [destroy_wires [dict keys $changed]]"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/18_congestion.rpt
detailed_route -output_drc $reports/18_route_drc.rpt -droute_end_iter 8 -verbose 1
set rounds 0
while {[set antenna_nets [check_antennas]] && $rounds < 2} {
  puts "eco_sinks: antenna round $rounds nets $antenna_nets"
  repair_antennas
  detailed_route -output_drc $reports/18_route_drc.rpt -droute_end_iter 8 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/18_antennas.rpt
if {[file exists $reports/18_route_drc.rpt]} {
  puts "eco_sinks: markers left [llength [marker_nets $reports/18_route_drc.rpt]]"
} else {
  puts "eco_sinks: markers left 0, no marker report"
}
global_connect

write_db $flow_dir/18_eco.odb
