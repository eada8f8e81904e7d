source flow/setup.tcl
source flow/repair.tcl
read_db $flow_dir/8_detail_place.odb
source flow/rc.tcl

# Scan stays under the SDC's case analysis, since free its test budgets would count as
# crossings into clk_fw that no mode has.
read_sdc constraints/current_fw_func.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# electrical repair
# With the same margin as before detailed placement.
estimate_parasitics -placement
repair_design -cap_margin 5

# port buffers
# A port is buffered when its net meets any cell other than buffers and inverters. buffer_ports
# leaves out the ports under case analysis (test_mode, scan_en) and puts a buffer at every output,
# even one that has a buffer of its own already, so it takes the inputs only and the rest are
# buffered one by one.
buffer_ports -inputs -buffer_cell sg13g2_buf_4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach port [unbuffered_ports] {
  set bterm [$block findBTerm [get_name $port]]
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {min(max($x, double([$core xMin]) / $dbu + 2), double([$core xMax]) / $dbu - 2)}]
  set y [expr {min(max($y, double([$core yMin]) / $dbu + 2), double([$core yMax]) / $dbu - 2)}]
  if {[$bterm getIoType] eq "INPUT"} {
    set net [get_nets [string map {[ \[ ] \]} [[$bterm getNet] getName]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $port -location [list $x $y] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  }
  incr port_buffers
}
puts "place_repair: $port_buffers ports buffered one by one, [llength [unbuffered_ports]] left"

# setup repair
# Nets that pass round an SRAM are routed up to 3.7 times their Steiner length, which the
# placement estimate cannot see, so setup is repaired to 0.2 ns here.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 50 -verbose

# rebuffer chains
# Taking the chains out and sizing again took the trial layout after its tree from -1.26 ns
# to +0.05 ns.
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 50 -skip_buffering -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

write_db $flow_dir/9_place_repair.odb
