source flow/setup.tcl
set eco_dir $flow_dir/eco

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# changed nets
set names [split [string trim [read [open $eco_dir/nets.txt]]] \n]
set unrouted {}
set boxes {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_final: no net $name"
  }
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs]} {
    lappend boxes [list $name [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
}
if {[llength $unrouted]} {
  error "spare_final: nets without wire: $unrouted"
}

# rule check of the changed wiring
# Every net is regular here, as it is in the layout, so a marker of the scratch route that
# came from the held nets' special wires shows up here only if it is real.
set markers 0
set index 0
foreach box $boxes {
  lassign $box name x1 y1 x2 y2
  set margin [expr {2 * $dbu}]
  set report $eco_dir/drc_$index.rpt
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $report
  if {![file exists $report]} {
    error "spare_final: check_drc wrote no $report"
  }
  set count [llength [regexp -all -inline -line {^violation type} [read [open $report]]]]
  if {$count} {
    puts "spare_final: $count markers around $name ($report)"
  }
  incr markers $count
  incr index
}
puts "spare_final: $markers markers around [llength $boxes] changed nets"

# antennas
set antenna_report $reports/eco_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "spare_final: $antenna_nets nets break the antenna rule"

check_power_grid -net VDD
check_power_grid -net VSS
write_db $flow_dir/final.odb
file copy -force $::env(ECO_DEF) $flow_dir/final.def
if {$markers || $antenna_nets} {
  error "spare_final: $markers markers, $antenna_nets antenna violations"
}
