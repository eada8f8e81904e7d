source flow/setup.tcl
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb
source flow/rc.tcl
set mode $::env(MODE)

# Port budgets count from the mean clock arrival once the tree is built.
if {$stage ni {8_detail_place 9_place_repair}} {
  set ::clock_tree_built 1
}
read_sdc constraints/current_fw_$mode.sdc

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
switch $stage {
  12_global_route { estimate_parasitics -global_routing }
  final { extract_parasitics -ext_model_file $platform/rcx_patterns.rules }
  default { estimate_parasitics -placement }
}

set report $reports/[lindex [split $stage _] 0]_timing_$mode.rpt
check_setup -verbose > $report
report_tns -max -digits 3 >> $report
report_wns -max -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
set arrivals [open $report a]
foreach clock {clk_fw clk_bus tck} {
  foreach corner {slow fast} {
    puts $arrivals [format "mean_arrival %s %s %.3f" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $arrivals
report_clock_skew -digits 3 >> $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 30 \
  -endpoint_path_count 1 -format end -digits 3 >> $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 3 >> $report

# register clock pins
# Sign-off holds them to 150 ps at the typical corner. The five slowest at the slow corner are
# listed, with the count over 200 ps there.
set slews {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin direction] ne "input"} continue
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lsearch -all -inline -regexp $slews {^(0\.[2-9]|[1-9])}]]
set clock_pins [open $report a]
foreach entry [lrange $slews 0 4] {
  puts $clock_pins [format "clock_pin_slew %.3f %s" {*}$entry]
}
puts $clock_pins "clock_pins_over_200ps $over of [llength $slews]"
close $clock_pins

