# The scenes that setup.tcl defines belong to the func mode, and mbist and shift get scenes of
# their own below, so that one session times all three modes.
set_mode func
source flow/setup.tcl
source flow/repair.tcl
source flow/route_markers.tcl

# rounds
# Each round reads the routed database of the one before it, with sign-off's parasitics.
set round $::env(ECO_ROUND)
set stage [expr {13 + $round}]
set previous [expr {$round == 1 ? "13_route_drc" : "[expr {$stage - 1}]_route_drc"}]
set eco_input $flow_dir/eco_input_$round
read_db $eco_input/final.odb

# sign-off parasitics
# They are read before the constraints, since the port budgets count from the clock arrivals
# that the SDC measures when it is read.
set parasitics $eco_input/signoff/parasitics
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef

# modes
# The scenes of a corner share its extracted parasitics. The port-budget procedure refuses a
# second input delay with a reference pin on a port, whatever its mode, so its record is cleared
# before each test mode is read. Each mode keeps its own delays, and none is replaced.
set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc
set modes {func mbist shift}
foreach mode {mbist shift} {
  set_mode $mode
  foreach corner {slow fast} {
    set libraries [lmap lib [get_libs *_${corner}_*] {get_name $lib}]
    define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $corner
  }
  set ::clock_arrival::referenced {}
  read_sdc constraints/current_fw_$mode.sdc
}
set_mode func

# wire parasitics
# The estimator keeps them for each scene, so they are set once every scene exists. Each scene
# writes its estimate of a changed net into the parasitics it shares with the other modes, so the
# scenes of a corner must estimate alike. rc.tcl sets the scenes slow and fast, and each of its
# settings for a corner is repeated for that corner's scenes in the test modes.
proc every_mode {command args} {
  set at [lsearch -exact $args -corner]
  if {$at < 0} {
    return [$command {*}$args]
  }
  foreach scene [get_scenes *[lindex $args $at+1]] {
    $command {*}[lreplace $args $at+1 $at+1 $scene]
  }
}
foreach command {set_layer_rc set_wire_rc} {
  rename $command mode_$command
  interp alias {} $command {} every_mode mode_$command
}
source flow/rc.tcl
foreach command {set_layer_rc set_wire_rc} {
  interp alias {} $command {}
  rename mode_$command $command
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $dont_use
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# figures
# Worst slack of each mode and corner, total negative slack over all of them, and the pins over
# their slew, capacitance and fanout limits. A pin can be listed once for each mode, and is
# counted once. The worst setup slack of each mode is returned.
proc report_figures {label} {
  set setup {}
  foreach mode $::modes {
    foreach scene [get_scenes -modes $mode] {
      set corner [lindex [split $scene _] end]
      foreach side {max min} {
        with_output_to_variable summary [list report_checks -scenes $scene -path_delay $side \
          -format slack_only -digits 3]
        set worst ""
        foreach {found slack} [regexp -all -inline -line {\s(-?\d+\.\d+)$} $summary] {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        puts "eco $label $mode $corner $side slack_ns $worst"
        if {$side eq "max" && $worst ne ""} {
          dict lappend setup $mode $worst
        }
      }
    }
  }
  with_output_to_variable tns {report_tns -max -digits 3}
  with_output_to_variable hold_tns {report_tns -min -digits 3}
  puts "eco $label tns_ns [lindex $tns end] hold_tns_ns [lindex $hold_tns end]"
  set report $::reports/${::stage}_eco_checks_$label.rpt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $report
  set over {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      dict set over $check {}
    } elseif {[string match *VIOLATED* $line]} {
      dict set over $check [lindex $line 0] 1
    }
  }
  close $in
  puts "eco $label pins_over [dict map {check pins} $over {dict size $pins}]"
  return [dict map {mode slacks} $setup {tcl::mathfunc::min {*}$slacks}]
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
# The tree stage balances them to within 0.25 ns. In run r6 that left the statistics counters
# 0.29 ns before the mean arrival and 0.47 ns before the register that feeds their adders, and
# 1.0 ns short of setup after the tree, so this round brings them to within 0.1 ns.
balance_clock_gates 0.1
report_figures gates

# unbuffered ports
# Ports are buffered where the cells are placed, so none should be listed here. A port counts as
# buffered when its net meets buffers and inverters only, antenna diodes aside.
set unbuffered [lmap port [unbuffered_ports] {get_name $port}]
set report [open $reports/${stage}_eco_ports.rpt w]
puts $report [join $unbuffered \n]
close $report
puts "eco unbuffered ports [llength $unbuffered]"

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
report_figures latches

# slew, capacitance and fanout
# The margins cover the nets that the repair changes, whose wires are estimated.
repair_design -slew_margin 10 -cap_margin 10 -verbose
split_fanout eco_$::env(ECO_ROUND)
report_figures design

# setup
# The margin leaves room for the nets that are routed again, whose extracted wires come out
# slower than their estimate. Buffers are kept, since removing one merges two global routes,
# which stops the router (GRT-0703) on routes restored from a routed database. No buffers are
# added either: on estimated wires the repair strung 30 small rebuffer cells into one path,
# which missed by 1.6 ns once routed. Nor are the inputs of a gate swapped: the gain of a swap is
# judged on the old wires, and in run r22 the second, third and fourth rounds each swapped one
# gate on the same SRAM address path, whose routes took it from +0.067 ns on the estimate to
# -0.006, -0.041 and -0.006 ns.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -skip_buffer_removal \
  -skip_buffering -skip_pin_swap -verbose

# useful skew
# As in the tree stage, here on the extracted parasitics, where a buffer delays a clock pin by
# about 0.1 ns, up to 0.05 ns of slack. On run p6's second round the registers still short of
# setup had 0.55 to 3.0 ns to spare at their outputs, and 21 buffers at 7 registers took the
# worst slack from -0.419 to +0.005 ns. The room under the tck port register skew bar is measured
# in this session's shift scenes before each round.
delay_late_registers 6 0.05 {shift_clock_room shift_*} 0
set setup_before [report_figures setup]

# hold in every mode
# The margin covers the typical corner, which this session does not load, and the port budgets,
# which sign-off counts from a register chosen for each corner alone. repair_timing keeps setup
# as it inserts hold cells. A mode whose worst setup slack still falls below zero, or below its
# value before the pass where that is lower, is reported for the sign-off to judge, since a
# stopped round would leave the routed database without its repair.
set setup_floor 0.0
repair_timing -hold -hold_margin 0.05 -verbose
set setup_after [report_figures hold]
foreach mode $modes {
  set bound [expr {min([dict get $setup_before $mode], $setup_floor)}]
  if {[dict get $setup_after $mode] < $bound} {
    puts "eco: WARNING hold repair took the $mode setup slack to [dict get $setup_after $mode] ns,\
      below $bound ns"
  }
}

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
foreach name [marker_nets $reports/$previous.rpt] {
  dict set changed $name 1
}
puts "eco nets routed again [destroy_wires [dict keys $changed]]"

# A round changes a few hundred nets, and an overflow that they leave is handed to the detailed
# router rather than stopping the round, which would leave the routed database without its
# repair. Run r7 stopped so at the incremental route after the global-route stage's repair.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt

# detailed route
# Each route stops after 8 iterations. Changed nets that cross an SRAM leave about 200 markers
# there (shorts with its Metal4 pins and Metal5 straps), which later iterations, at 3 minutes
# each, did not lower.
detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_end_iter 8 -verbose 1

# antennas left by routing
set rounds 0
while {[set antenna_nets [check_antennas]] && $rounds < 2} {
  puts "eco antenna round $rounds nets $antenna_nets"
  repair_antennas
  detailed_route -output_drc $reports/${stage}_route_drc.rpt -droute_end_iter 8 -verbose 1
  incr rounds
}

check_antennas -report_file $reports/${stage}_antennas.rpt

# Markers that this route leaves and the fill are taken on by eco_markers.tcl, in a session of
# its own.
write_db $flow_dir/${stage}_eco_routed.odb
