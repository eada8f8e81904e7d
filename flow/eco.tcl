source flow/setup.tcl

# rounds
# Each round reads the routed database of the one before it, with sign-off's parasitics.
set round $::env(ECO_ROUND)
set stage [expr {13 + $round}]
set previous [expr {$round == 1 ? "13_route_drc" : "[expr {$stage - 1}]_route_drc"}]
set eco_input $flow_dir/eco_input_$round
read_db $eco_input/final.odb
source $platform/setRC.tcl

# sign-off parasitics
# They are read before the constraints, since the port budgets count from the clock arrivals
# that the SDC measures when it is read.
set parasitics $eco_input/signoff/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

proc report_figures {label} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set ends [sta::find_path_ends "NULL" {} "NULL" 0 [sta::find_scenes $corner] $side 1 1 1 0 \
        [expr {-$sta::float_inf}] $sta::float_inf 0 {} [expr {$side eq "max"}] [expr {$side eq "min"}] \
        [expr {$side eq "max"}] [expr {$side eq "min"}] 0 0]
      set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
      puts "eco $label $corner $side slack_ns [format %.3f [expr {$slack * 1e9}]]"
    }
  }
  puts "eco $label tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]\
    hold_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]"
  set report $::reports/${::stage}_eco_checks_$label.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report
  set counts {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      dict set counts $check 0
    } elseif {[string match *VIOLATED* $line]} {
      dict incr counts $check
    }
  }
  close $in
  puts "eco $label pins_over $counts"
}

proc overloaded_drivers {report} {
  report_check_types -violators -max_slew -max_capacitance > $report
  set drivers {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {![string match *VIOLATED* $line]} continue
    set pin [sta::find_pin [lindex $line 0]]
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        dict set drivers [$iterm getId] [list $iterm $pin]
      }
    }
  }
  close $in
  return [dict values $drivers]
}

proc next_size {master} {
  set next ""
  if {[$master isBlock] || ![regexp {^(.*)_\d+$} [$master getName] -> family]} {
    return $next
  }
  foreach other [[$master getLib] getMasters] {
    if {![regexp "^${family}_\\d+\$" [$other getName]] || [$other getWidth] <= [$master getWidth]
        || [$other getName] in $::dont_use} continue
    if {$next eq "" || [$other getWidth] < [$next getWidth]} {
      set next $other
    }
  }
  return $next
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# clock gates behind the tree
# The tree builder balances the branches behind clock gates against the free ones only
# coarsely: the statistics counters behind their gates were clocked 0.9 ns before the registers
# that feed them. A delay cell in front of each such gate's clock pin brings its registers to
# within 0.25 ns of the mean arrival.
proc clock_pin_arrival {iterm} {
  set name [string map {[ \[ ] \]} [[$iterm getInst] getName]]
  get_property [get_pins $name/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_pin_arrival $iterm]}]
  }
  expr {$sum / max(1, [llength $iterms])}
}

proc balance_clock_gates {tolerance} {
  set block [ord::get_db_block]
  set registers {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    } elseif {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers [$inst findITerm CLK]
    }
  }
  set mean [mean_arrival $registers]
  set inserted 0
  foreach gate $gates {
    for {set round 0} {$round < 4} {incr round} {
      set behind [gated_registers $gate]
      if {![llength $behind]} break
      set lead [expr {$mean - [mean_arrival $behind]}]
      if {$lead < $tolerance} break
      set cell [expr {$lead > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      set clock_pin [string map {[ \[ ] \]} [$gate getName]]/CLK
      insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pin] \
        -buffer_name gate_delay_$inserted -net_name gate_delay_net_$inserted
      incr inserted
    }
  }
  puts [format "balance_clock_gates: mean %.3f ns, %d delay cells" $mean $inserted]
}

report_figures before
set block [ord::get_db_block]
set before_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_pins [net_pins]

# repair
# The incremental global route holds back the same shares as the global-route stage.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.5
global_route -start_incremental

# parasitics of changed nets
# The global routes restored from a routed database miss some pins (RSZ-0074), so the repair
# estimates from placement. A net keeps its extracted parasitics until the repair changes it,
# and is then estimated from its Steiner tree.
est::set_parasitics_src placement

# drivers over their limits
# Long nets here carry up to three times the capacitance per micron that the Steiner estimate
# gives, mostly coupling, so repair_design sees their violations but finds no buffer to add.
# Their drivers are sized up one step a round instead, judged on the extracted parasitics, and
# a driver with no larger size gets a buffer beside it.
set dbu [$block getDbUnitsPerMicron]
set driver_buffers 0
for {set round 0} {$round < 6} {incr round} {
  set drivers [overloaded_drivers $reports/${stage}_eco_drivers.rpt]
  puts "eco drivers round $round [llength $drivers]"
  if {![llength $drivers]} break
  foreach driver $drivers {
    lassign $driver iterm pin
    set next [next_size [[$iterm getInst] getMaster]]
    if {$next ne ""} {
      [$iterm getInst] swapMaster $next
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
      -buffer_name eco_drive_$driver_buffers -net_name eco_drive_net_$driver_buffers \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr driver_buffers
  }
}

# clock fanout
# The tree builder left a clock buffer with more loads than the library's limit of 8, and
# repair_design leaves clock nets alone. A copy beside it, on the same input, takes the eastern
# half of the loads, so that both halves keep the same delay.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} continue
  set root [$driver getInst]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set copy [odb::dbInst_create $block [$root getMaster] [$root getName]_split]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  $copy_net setNonDefaultRule [$net getNonDefaultRule]
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set loads [lsort -integer -index 0 $loads]
  foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$root getLocation] x y
  $copy setLocation [expr {$x + [[$root getMaster] getWidth]}] $y
  $copy setPlacementStatus PLACED
  puts "eco clock split [$net getName] [llength $loads]"
}

# clock gates
balance_clock_gates 0.25
report_figures gates

# port buffers
# Every port that switches meets a buffer of its own. The flow's buffering skipped the ports
# that scan added, those under case analysis and a few outputs.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu + 2}]
set core_right [expr {double([$core xMax]) / $dbu - 2}]
set core_bottom [expr {double([$core yMin]) / $dbu + 2}]
set core_top [expr {double([$core yMax]) / $dbu - 2}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set location [list [expr {min(max($x, $core_left), $core_right)}] [expr {min(max($y, $core_bottom), $core_top)}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {[ \[ ] \]} [$net getName]]] \
    -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers -location $location
  incr port_buffers
}
puts "eco port buffers $port_buffers"

# latch clocks
# A lockup latch hangs on whatever clock net was nearest when the chains were stitched, which
# can be a trunk far from its driver. A buffer beside the latch sharpens its clock edge.
set latch_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} continue
  set pin [get_pins [$inst getName]/GATE_N]
  if {[get_property $pin slew_max] < 0.2} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name eco_latch_clock_$latch_buffers \
    -net_name eco_latch_clock_net_$latch_buffers -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr latch_buffers
}
puts "eco latch clock buffers $latch_buffers"
report_figures ports

# slew, capacitance and fanout
# The margins cover the nets that the repair changes, whose wires are estimated.
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_figures design

# setup at the slow corner
# The margin leaves room for the nets that are routed again, whose extracted wires come out
# slower than their estimate. Buffers are kept, since removing one merges two global routes,
# which stops the router (GRT-0703) on routes restored from a routed database. No buffers are
# added either: on estimated wires the repair strung 30 small rebuffer cells into one path,
# which missed by 1.6 ns once routed.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -skip_buffer_removal \
  -skip_buffering -verbose
report_figures setup

# hold at both corners
# Scan is left free, so that the shift paths get hold repair too. The margin covers the
# typical corner, which this session does not load.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_figures hold

# changed cells
# Unchanged cells are locked, so that legalisation moves only new and resized ones.
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_masters $name]} {
    incr added
  } elseif {[lindex [dict get $before_masters $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $before_masters] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco cells added $added resized $resized removed $removed"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of changed nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name]
      && [dict get $before_masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
    dict set changed $name 1
  }
}

# nets with router markers
# The router can leave a net that crosses an SRAM with a wrong-way Metal5 jog across the
# SRAM's supply straps. Every signal net named in its markers is routed again.
set markers [open $reports/$previous.rpt]
while {[gets $markers line] >= 0} {
  foreach {found name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed $name 1
    }
  }
}
close $markers

set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco nets routed again $destroyed"

global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# detailed route
# Each route stops after 8 iterations. Changed nets that cross an SRAM leave about 200 markers
# there (shorts with its Metal4 pins and Metal5 straps), which later iterations, at 3 minutes
# each, did not lower.
detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_end_iter 8 -verbose 1
write_db $flow_dir/${stage}_eco_routed.odb

# antennas left by routing
set rounds 0
while {[set antenna_nets [check_antennas]] && $rounds < 2} {
  puts "eco antenna round $rounds nets $antenna_nets"
  repair_antennas
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_end_iter 8 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/${stage}_antennas.rpt

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $flow_dir/${stage}_eco.odb
