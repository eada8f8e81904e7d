source flow/setup.tcl
read_db $flow_dir/9_place_repair.odb
source $platform/setRC.tcl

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
# Liberty's fanout limit of 8 binds the clock nets too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -repair_clock_nets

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
    set branch [odb::dbNet_create $block $name]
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

# legal placement
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/10_cts.odb
