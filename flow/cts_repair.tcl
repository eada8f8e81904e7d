source flow/setup.tcl
source flow/repair.tcl
read_db $flow_dir/10_cts.odb
source flow/rc.tcl
read_sdc constraints/current_fw_func.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tck port skew in shift
# The shift session before this one (flow/shift_room.tcl) measured each register's room under
# the tck port register skew bar on the tree as built, at the corners of this session. Every later
# delay in front of a register's clock pin lies behind the clock muxes, so it delays the register
# alike in func and in shift: the room left is the room measured less the rise of the register's
# func latency since the tree was built. A register whose latency is not found has no room.
source $flow_dir/10_cts_shift_room.tcl
set latencies_built [register_latencies {clk_fw clk_bus tck}]
proc cts_shift_room {} {
  set now [register_latencies {clk_fw clk_bus tck}]
  set room {}
  dict for {pin corners} $::shift_room_built {
    dict for {corner value} $corners {
      if {[dict exists $now $pin $corner] && [dict exists $::latencies_built $pin $corner]} {
        set rise [expr {[dict get $now $pin $corner] - [dict get $::latencies_built $pin $corner]}]
        dict set room $pin $corner [expr {$value - $rise}]
      } else {
        dict set room $pin $corner 0.0
      }
    }
  }
  return $room
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# clk_fw tree
# The tree's nets are found from the clock mux down through buffers and clock gates, with the
# latest arrival at the slow corner of each buffer output and of each register clock pin.
# Branches behind a clock gate are no candidates for the SRAMs.
set root [sta::sta_to_db_pin [get_pins -of_objects [get_cells -hierarchical *clk_fw_mux*] -filter "direction==output"]]
set branches {}
set registers {}
set nets [list [$root getNet] 1]
while {[llength $nets]} {
  set nets [lassign $nets net free]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend nets [[$inst findITerm X] getNet] $free
    } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
      lappend nets [[$inst findITerm GCLK] getNet] 0
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [arrival $iterm]
    }
  }
  if {$free && $loads < 8} {
    lappend branches [list $net $driver [arrival $driver]]
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

# sram clocks
# Each SRAM is clocked 0.8 ns before the registers that feed it, which meets its input hold and
# gives the time to the read path. A buffer beside its clock pins takes the clock from a branch
# that arrives 0.05 to 0.6 ns before that. The nearest six are tried in turn until one gives
# the SRAM its lead within 0.05 ns, else the closest is kept.
set lead 0.8
set target [expr {$mean - $lead}]
set sram_buffer [$db findMaster sg13g2_buf_8]
set report [open $reports/11_sram_clocks.rpt w]
puts $report [format "register_mean_ns %.3f" $mean]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set pin [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set candidates {}
  foreach branch $branches {
    lassign $branch net driver time
    if {$time < $target - 0.6 || $time > $target - 0.05} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  if {![llength $candidates]} {
    error "cts repair: no free branch of clk_fw arrives 0.05 to 0.6 ns before [format %.3f $target] ns"
  }

  # The buffer stands in the channel, 8 um off the SRAM's pin edge.
  set offset [expr {8 * $dbu}]
  if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  [$inst findITerm A_CLK] connect $clock_net
  [$inst findITerm A_BIST_CLK] connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs($target - [arrival [$inst findITerm A_CLK]])}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
    [$buffer findITerm A] disconnect
    if {$best_error < 0.05} break
  }
  [$buffer findITerm A] connect $best
  set branches [lsearch -all -inline -not -exact -index 0 $branches $best]
  estimate_parasitics -placement
  set time [arrival [$inst findITerm A_CLK]]
  puts $report [format "%s branch %s arrival_ns %.3f lead_ns %.3f" [$inst getName] [$best getName] \
    $time [expr {$mean - $time}]]
  incr index
}
close $report
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc
estimate_parasitics -placement

# clock gates
# Run p4 left the statistics counters behind their gates 0.5 ns short of setup after global
# route, the registers that feed them being clocked later. Within 0.25 ns, run r6 still had them
# 0.29 ns before the mean and 1.2 ns short after global route, so the bound is 0.1 ns.
balance_clock_gates 0.1
estimate_parasitics -placement

# setup repair
# The margin stands for the detours round the SRAMs, as at placement.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 50 -verbose

# rebuffer chains
# Taking the chains out and sizing again took the trial layout after its tree from -1.26 ns
# to +0.05 ns.
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_passes 50 -skip_buffering -verbose

# useful skew
# In run p6 the flow context's start offsets, a 32-bit subtraction that synthesis maps as a
# ripple chain, stayed 0.3 to 0.45 ns short after every repair, while the paths from them had
# 0.34 to 0.59 ns to spare. On p6's tree this took the worst slack from -0.449 to -0.311 ns.
delay_late_registers 3 0 cts_shift_room
estimate_parasitics -placement

# hold repair
# Scan is left free, so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_dir/11_cts_repair.odb
