# rebuffer chains
# repair_timing can string dozens of small rebuffer cells on a side path and then fail on it.
# Buffers in series with another rebuffer cell, driven by one or driving only one, are removed.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set linked 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      set linked 1
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  puts "remove_rebuffer_chains: [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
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

# ports whose net meets a cell other than buffers and inverters, antenna diodes aside
proc unbuffered_ports {} {
  set block [ord::get_db_block]
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP}} continue
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# registers at ports
# Their clock arrivals are part of the port budgets, so they keep the tree's clock.
proc port_register {input output} {
  set clocks [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set ends [concat [get_fanin -to $input -startpoints_only] [get_fanout -from $output -endpoints_only]]
  foreach end $ends {
    if {![string match */* [get_full_name $end]] && [get_full_name $end] ni [lmap port $clocks {get_full_name $port}]} {
      return 1
    }
  }
  return 0
}

# clock latencies
# The latency of each register's clock pin, midway between early and late as sign-off counts it,
# from the clock-arrival procedures of the sign-off's SDC file, which the constraints source:
# {clock pin {corner ns}} for the clocks named, at the corners (scenes) that match the pattern.
proc register_latencies {clocks {corners *}} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni $clocks} continue
    dict for {pin times} $pins {
      dict for {corner time} $times {
        if {[string match $corners $corner]} {
          dict set found [sta::get_full_name $pin] $corner [sta::time_sta_ui $time]
        }
      }
    }
  }
  return $found
}

# tck port register skew in shift
# In shift, tck clocks every register through the clock muxes, and every scan flop is at a port
# (scan_en reaches them all), so sign-off holds each within 1.2 ns of their mean arrival at every
# corner: 3 % of the tck period, the bar of a block with macros. In a session that times the shift
# mode, this gives each register's room at each of the corners that match the pattern: the mean
# over the registers plus the bar, less the register's latency, {clock pin {corner ns}}.
set tck_port_skew 1.2
proc shift_clock_room {corners} {
  set latencies [register_latencies tck $corners]
  set sums {}
  dict for {pin times} $latencies {
    dict for {corner time} $times {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
  set room {}
  dict for {pin times} $latencies {
    dict for {corner time} $times {
      dict set room $pin $corner [expr {[dict get $means $corner] + $::tck_port_skew - $time}]
    }
  }
  dict for {corner mean} $means {
    puts [format "shift_clock_room: %s mean %.3f ns over %d registers" $corner $mean \
      [llength [dict get $sums $corner]]]
  }
  return $room
}

# The least room of a register over its corners; none for a register that tck does not reach in
# shift.
proc least_room {room pin} {
  if {![dict exists $room $pin]} {
    return ""
  }
  tcl::mathfunc::min {*}[dict values [dict get $room $pin]]
}

# useful skew
# A register that stays short of setup after repair, while the paths from its own output have
# time to spare, gets a later clock from buffers of its own in front of its clock pin, one a
# round, until its input has the slack given. A buffer takes 0.1 to 0.15 ns here, so the output
# side keeps about 0.15 ns. On a routed database the extracted parasitics stay, and the new nets
# are estimated as they change.
# The registers at ports of the func mode keep the tree's clock, since their arrivals are part of
# the port budgets. Every other register is at a tck port in shift, so room_command, called before
# each round, returns each register's room under the tck port register skew bar
# (shift_clock_room), and a register gets a buffer only while it has skew_buffer_room left at
# every corner: one buffer's delay at the slow corner, and 0.1 ns for the typical corner, which
# the flow does not time, for the mean over port registers that sign-off takes against the mean
# over every register here, and for the routing of the new nets. In run r38 the step without
# this bound delayed u_back.u_pending.request_enable[1] by nine buffers, 1.2078 ns from the mean
# in shift at the slow corner.
set skew_buffer_room 0.25
proc delay_late_registers {rounds target room_command {estimate 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set registers {}
  set held {}
  for {set round 0} {$round < $rounds} {incr round} {
    set late {}
    foreach cell [all_registers -edge_triggered] {
      set input [get_pins -of_objects $cell -filter "name==D"]
      set output [get_pins -of_objects $cell -filter "name==Q"]
      if {![llength $input] || ![llength $output]} continue
      if {[get_property $input slack_max] >= $target || [get_property $output slack_max] < 0.3} continue
      if {[port_register $input $output]} continue
      lappend late $cell
    }
    if {![llength $late]} break
    set room [{*}$room_command]
    set delayed 0
    foreach cell $late {
      set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
      set least [least_room $room [get_full_name $clock_pin]]
      if {$least ne "" && $least < $::skew_buffer_room} {
        dict set held [get_full_name $cell] $least
        continue
      }
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
        -buffer_name skew_buffer_$added -net_name skew_net_$added \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      dict incr registers [get_full_name $cell]
      incr added
      incr delayed
    }
    if {!$delayed} break
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "delay_late_registers: $added buffers at [dict size $registers] registers"
  dict for {name count} $registers {
    puts "delay_late_registers: $name $count"
  }
  dict for {name least} $held {
    puts [format "delay_late_registers: %s held, %.3f ns of room under the tck port skew bar" \
      $name $least]
  }
  set room [{*}$room_command]
  set worst ""
  dict for {pin corners} $room {
    set least [least_room $room $pin]
    if {$worst eq "" || $least < [lindex $worst 0]} {
      set worst [list $least $pin]
    }
  }
  if {$worst ne ""} {
    puts [format "delay_late_registers: least room under the tck port skew bar %.3f ns, %s" {*}$worst]
  }
}

# fanout
# repair_design can leave a net over the Liberty fanout limit of 8: run r35 kept scan_en's
# place36610/X at 9 SCE pins from global placement to GDS, through every repair and each repair
# round after routing, where the func mode holds scan_en by case analysis. Every driver still
# over the limit, in any mode loaded, hands the half of its loads farthest east (then north) to a
# new buffer at their centre, until none is over. A round that finds the same drivers again
# stops with a warning, for the sign-off's electrical check to judge.
proc split_fanout {label {buffer_cell sg13g2_buf_2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set seen {}
  for {set round 0} {$round < 4} {incr round} {
    with_output_to_variable report {report_check_types -violators -max_fanout}
    set drivers {}
    foreach line [split $report \n] {
      if {[string match *VIOLATED* $line]} {
        lappend drivers [lindex $line 0]
      }
    }
    if {![llength $drivers]} break
    if {$drivers eq $seen} {
      puts "split_fanout: WARNING $label: the drivers [join $drivers {, }] stay over the fanout limit"
      break
    }
    set seen $drivers
    foreach name $drivers {
      set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
      set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
      set moved [lrange $loads [expr {[llength $loads] / 2}] end]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load $moved {
        lassign $load x y inst mterm
        lappend pins [get_pins [string map {[ \[ ] \]} [$inst getName]]/$mterm]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $moved]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name split_fanout_${label}_$split -net_name split_fanout_${label}_net_$split \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
      puts "split_fanout: $label: $name, $count of [llength $loads] loads to split_fanout_${label}_$split"
      incr split
    }
  }
  puts "split_fanout: $label: $split buffers"
  return $split
}
