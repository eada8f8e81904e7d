source flow/setup.tcl
source flow/repair.tcl
read_db $flow_dir/9_place_repair.odb
source flow/rc.tcl

# The tree is built in shift mode, where tck reaches every register through the clock muxes, so
# that the builder matches the TAP's own branch to the trees behind the muxes.
read_sdc constraints/current_fw_shift.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# sram clocks off the tree
# The SRAM clock pins rejoin the tree on an earlier branch once it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
    [$inst findITerm A_CLK] disconnect
    [$inst findITerm A_BIST_CLK] disconnect
  }
}

# clock tree
# Liberty's fanout limit of 8 binds the clock nets too. Left to choose, the builder took
# sg13g2_buf_16 for almost every buffer (run r37: 73,166 um2 of them). A leaf drives at most eight
# registers within 60 um, which sg13g2_buf_4 serves, and the branches take sg13g2_buf_2 to
# sg13g2_buf_8; on r37's placement that built the tree 38,000 um2 smaller (trial t41), with the
# registers' mean insertion delay at the slow corner 3.055 ns against 2.860 ns.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 250 -repair_clock_nets

# clock fanout
# On a small tree the builder can hang 16 leaf buffers on the root. Such loads are split by
# place into groups of eight, each behind a buffer of its own at the group's centre.
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} continue
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lsort -integer -index 1 [lrange $loads $first [expr {$first + $size - 1}]]]
    set name [$net getName]_split_$split
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split buffers added where a clock net had more than eight loads"

# registers on long branch nets
# The builder hangs a few registers straight on upper branch nets that run up to 1,200 um to
# their leaf buffers (run r2: nine such nets after the tree, one register clock pin at 292 ps
# against 150). Registers on a clock net wider than 200 um get a leaf buffer of their own,
# one for each group within 60 um of each other, placed at the group's centre.
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set span_limit [expr {200 * [$block getDbUnitsPerMicron]}]
set group_size [expr {60 * [$block getDbUnitsPerMicron]}]
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  set registers {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential]} {
      lappend registers [list $x $y $iterm]
    }
  }
  if {![llength $registers] || [llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $span_limit} continue
  while {[llength $registers]} {
    lassign [lindex $registers 0] first_x first_y
    set group {}
    set rest {}
    foreach register $registers {
      lassign $register x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_size && [llength $group] < 8} {
        lappend group $register
      } else {
        lappend rest $register
      }
    }
    set registers $rest
    set name [$net getName]_leaf_$leaves
    set buffer [odb::dbInst_create $block $leaf_buffer $name]
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach register $group {
      lassign $register x y iterm
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr leaves
  }
}
puts "cts: $leaves leaf buffers added for registers on clock nets wider than 200 um"

# bus branch in shift mode
# In shift mode tck reaches the write bus registers through the bus clock mux, behind a tree
# built for their 320 registers, and the other registers through the clk_fw mux and the TAP's
# branch, behind trees built for about 15,000. The builder balances the two only coarsely: in
# run r22 the bus registers were clocked 1.52 ns before the mean of tck's port registers at the
# slow corner, against sign-off's window of 1.2 ns (3 % of tck's period with macros). Delay cells
# go between tck's branch and the mux's tck input, one at a time, until the bus registers' mean
# arrival at the slow corner comes within 0.15 ns of the other registers' mean. In functional
# and mbist mode the mux passes clk_bus, whose tree they leave as it is.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc shift_arrivals {muxes} {
  set bus {}
  set others {}
  set nets [lmap mux $muxes {[$mux findITerm X] getNet}]
  set behind {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set behind [$inst getName] 1
      } elseif {[$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set arrival [clock_pin_arrival $clock]
    if {![string is double -strict $arrival]} continue
    if {[dict exists $behind [$inst getName]]} {
      lappend bus $arrival
    } else {
      lappend others $arrival
    }
  }
  list [expr {[tcl::mathop::+ {*}$bus] / max(1, [llength $bus])}] [llength $bus] \
    [expr {[tcl::mathop::+ {*}$others] / max(1, [llength $others])}] [llength $others]
}
# The builder clones the mux, one copy for each half of the bus.
set bus_muxes {}
foreach inst [$block getInsts] {
  if {[string match *u_clk_bus_mux.u_cell [$inst getName]]} {
    lappend bus_muxes $inst
  }
}
if {![llength $bus_muxes]} {
  error "cts: no bus clock mux u_clk_bus_mux.u_cell"
}
set bus_delays 0
foreach mux $bus_muxes {
  set inserted 0
  while 1 {
    lassign [shift_arrivals [list $mux]] bus_mean bus_count other_mean other_count
    if {!$bus_count || !$other_count} {
      error "cts: no registers found behind [$mux getName] or elsewhere"
    }
    set lead [expr {$other_mean - $bus_mean}]
    puts [format "cts: shift, slow corner: %d registers behind %s at %.3f ns, %d others at %.3f ns, lead %.3f ns" \
      $bus_count [$mux getName] $bus_mean $other_count $other_mean $lead]
    if {$lead < 0.15 || $inserted >= 6} break
    set cell [expr {$lead > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$mux getName]/A1] \
      -buffer_name bus_shift_delay_$bus_delays -net_name bus_shift_delay_net_$bus_delays
    [[$mux findITerm A1] getNet] setSigType CLOCK
    estimate_parasitics -placement
    incr inserted
    incr bus_delays
  }
}
puts "cts: $bus_delays delay cells in front of the tck inputs of [llength $bus_muxes] bus clock muxes"

# legal placement
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/10_cts.odb
