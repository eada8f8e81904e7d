source flow/setup.tcl
read_db $flow_dir/7_scan_chains.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set notes {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds [$inst getName]"
  }
}

# island mixes
# A full island serves a fix that needs a multiplexer, an XOR or a strong driver. A small island,
# placed only to bring every register near a spare, holds the gates of the commonest fixes and a
# register. A master missing from the platform gives way to the nearest drive of its family.
set mixes {
  full {
    inv_0 sg13g2_inv_2
    inv_1 sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    a21oi sg13g2_a21oi_1
    mux2 sg13g2_mux2_1
    xor2 sg13g2_xor2_1
    buf2 sg13g2_buf_2
    buf8 sg13g2_buf_8
    flop sg13g2_sdfrbpq_1
  }
  small {
    inv_0 sg13g2_inv_2
    nand2 sg13g2_nand2_2
    nor2 sg13g2_nor2_2
    buf2 sg13g2_buf_2
    flop sg13g2_sdfrbpq_1
  }
}
set available {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    lappend available [$master getName]
  }
}
set masters {}
dict for {island_kind mix} $mixes {
  foreach {kind name} $mix {
    if {$name ni $available} {
      regexp {^(.*)_(\d+)$} $name -> family drive
      set choices {}
      foreach other $available {
        if {[regexp {^(.*)_(\d+)$} $other -> other_family other_drive] && $other_family eq $family} {
          lappend choices [list [expr {abs($other_drive - $drive)}] $other]
        }
      }
      if {![llength $choices]} {
        error "spares: no $family cell in the platform"
      }
      set substitute [lindex [lsort -integer -index 0 $choices] 0 1]
      lappend notes "$name is not in the platform LEF, $substitute is used"
      set name $substitute
    }
    dict set masters $island_kind $kind [$db findMaster $name]
  }
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
if {$tie_low eq "NULL" || $tie_high eq "NULL"} {
  error "spares: no sg13g2_tielo or sg13g2_tiehi in the platform"
}

# tied inputs
# A tie cell drives at most 8 pins, the Liberty fanout limit. The flop's reset is tied high and
# its clock joins a clock tree, every other input is tied low.
set fanout 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach island_kind [dict keys $mixes] {
  set pins {}
  dict for {kind master} [dict get $masters $island_kind] {
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$kind eq "flop" && $pin in {CLK RESET_B}} continue
      lappend pins [list $kind $pin]
    }
  }
  dict set low_pins $island_kind $pins
  set ties [expr {([llength $pins] + $fanout - 1) / $fanout}]
  dict set low_ties $island_kind $ties

  # two lines of cells
  # Cells go to the shorter line, widest first.
  set parts {}
  dict for {kind master} [dict get $masters $island_kind] {
    lappend parts [list $kind [$master getWidth]]
  }
  for {set tie 0} {$tie < $ties} {incr tie} {
    lappend parts [list tielo_$tie [$tie_low getWidth]]
  }
  if {[dict exists $masters $island_kind flop]} {
    lappend parts [list tiehi [$tie_high getWidth]]
  }
  set lines {{} {}}
  set line_widths {0 0}
  foreach part [lsort -integer -decreasing -index 1 $parts] {
    set line [expr {[lindex $line_widths 1] < [lindex $line_widths 0]}]
    lset lines $line end+1 [lindex $part 0]
    lset line_widths $line [expr {[lindex $line_widths $line] + [lindex $part 1]}]
  }
  dict set island_lines $island_kind $lines
  dict set island_line_widths $island_kind $line_widths
  dict set island_widths $island_kind [dict create {*}[join $parts]]
}

# free row intervals
# Rows stop short of the SRAM halos already. Any overlap left with an SRAM, its halo or a hard
# blockage is cut out.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow {0 0 0 0}
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend obstacles [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
    [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intervals {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} continue
  set free [list [list [expr {max([$box xMin], [$core xMin])}] [expr {min([$box xMax], [$core xMax])}]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
    set next {}
    foreach span $free {
      lassign $span low high
      if {$left > $low} {
        lappend next [list $low [expr {min($high, $left)}]]
      }
      if {$right < $high} {
        lappend next [list [expr {max($low, $right)}] $high]
      }
    }
    set free $next
  }
  foreach span $free {
    lappend intervals [list {*}$span [$box yMin] [$row getOrient] [$box xMin] [$row getSpacing]]
  }
}

proc find_spot {x y width skip} {
  set best ""
  set index -1
  foreach interval $::intervals {
    incr index
    lassign $interval low high bottom orient origin site
    if {$high - $low < $width || $index in $skip} continue
    set left [expr {min(max(round($x - $width / 2.0), $low), $high - $width)}]
    set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
    if {$left + $width > $high} {
      set left [expr {$left - $site}]
    }
    if {$left < $low} continue
    set distance [expr {hypot($left + $width / 2.0 - $x, $bottom + $::row_height / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $index $left $bottom $orient]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free row near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
  }
  return $best
}

# An island lands on the free rows nearest its centre, one line below and one above. Its
# position is then the mean of its cells' centres.
proc land {island_kind x y} {
  set line_widths [dict get $::island_line_widths $island_kind]
  set widths [dict get $::island_widths $island_kind]
  set first [find_spot $x [expr {$y - $::row_height / 2.0}] [lindex $line_widths 0] {}]
  set second [find_spot $x [expr {$y + $::row_height / 2.0}] [lindex $line_widths 1] [list [lindex $first 0]]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach spot [list $first $second] kinds [dict get $::island_lines $island_kind] {
    lassign $spot index left bottom
    foreach kind $kinds {
      set width [dict get $widths $kind]
      set sum_x [expr {$sum_x + $left + $width / 2.0}]
      set sum_y [expr {$sum_y + $bottom + $::row_height / 2.0}]
      set left [expr {$left + $width}]
      incr count
    }
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $first $second $island_kind
}

# logic cells, registers and clocks
# Cells of the control units weigh twice. Synthesis flattened most combinational cells to names
# such as _53648_, so only the named cells of a unit carry its weight. Buffers are left out of
# the logic count, since repair adds and removes them from run to run.
set control {u_front.u_parser u_front.u_flow_ctx u_back.u_verdict u_back.u_session u_back.u_pending}
set clock_nets {}
foreach mux {u_clk_fw_mux.u_cell u_clk_bus_mux.u_cell} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "spares: no clock mux $mux"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend clock_nets [$iterm getNet]
    }
  }
}
set buffers {}
set logic 0
set total_weight 0
set cells {}
set registers {}
set clocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* $name]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set weight 1
  foreach unit $control {
    if {[string first $unit. [$inst getName]] == 0} {
      set weight 2
      lappend unit_cells($unit) [list $x $y]
    }
  }
  lappend cells [list $x $y $weight]
  incr total_weight $weight
  if {![dict exists $buffers $name]} {
    dict set buffers $name [get_property [lindex [get_lib_cells */$name] 0] is_buffer]
  }
  if {![dict get $buffers $name]} {
    incr logic
  }
  if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    lappend registers [list $x $y]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] in $clock_nets} {
      lappend clocked [list $x $y [$clock getNet]]
    }
  }
}
foreach unit $control {
  if {![info exists unit_cells($unit)]} {
    error "spares: no cell under $unit"
  }
}
if {![llength $clocked]} {
  error "spares: no register on [lmap net $clock_nets {$net getName}]"
}

# tiles of about 200 um
set columns [expr {max(1, round(double([$core dx]) / (200 * $dbu)))}]
set tile_rows [expr {max(1, round(double([$core dy]) / (200 * $dbu)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set tile_weight {}
set tile_cells {}
foreach cell $cells {
  lassign $cell x y weight
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set tile_row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict incr tile_weight $column,$tile_row $weight
  dict lappend tile_cells $column,$tile_row $cell
}

# Each slice is cut across its longer spread into parts of equal weight.
proc slices {cells count} {
  if {$count == 1} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach cell $cells {
      lassign $cell x y weight
      set sum_x [expr {$sum_x + $x * $weight}]
      set sum_y [expr {$sum_y + $y * $weight}]
      incr total $weight
    }
    return [list [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]]
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set cells [lsort -real -index $axis $cells]
  set total 0
  foreach cell $cells {
    incr total [lindex $cell 2]
  }
  set lower [expr {$count / 2}]
  set share [expr {double($total) * $lower / $count}]
  set sum 0
  set split 0
  foreach cell $cells {
    incr sum [lindex $cell 2]
    if {$sum >= $share} break
    incr split
  }
  set split [expr {min(max($split, $lower - 1), [llength $cells] - ($count - $lower) - 1)}]
  concat [slices [lrange $cells 0 $split] $lower] [slices [lrange $cells [expr {$split + 1}] end] [expr {$count - $lower}]]
}

proc proportional {count} {
  set quota {}
  set given 0
  set remainders {}
  dict for {tile weight} $::tile_weight {
    set exact [expr {double($count) * $weight / $::total_weight}]
    dict set quota $tile [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list [expr {$exact - int($exact)}] $tile]
  }
  foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$count - $given - 1}]] {
    dict incr quota [lindex $item 1]
  }
  set islands {}
  dict for {tile number} $quota {
    if {$number == 0} continue
    foreach centre [slices [dict get $::tile_cells $tile] $number] {
      lappend islands [list {*}[land full {*}$centre] a]
    }
  }
  return $islands
}

# The farthest register outside the covering radius gets a small island until none is left. The
# spare cells stay where they land (FIRM), and the radius leaves 20 um of the check's 150 um to
# the moves of the bus registers, held where global placement left them until detailed
# placement: in run r36's placement, bus_out[36] moved 15.1 um and its island, then still free
# to move, 6.6 um, which took them 150.3 um apart at a radius of 130 um.
set radius [expr {130 * $dbu}]
proc cover {islands} {
  set nearest {}
  foreach register $::registers {
    lassign $register x y
    set best Inf
    foreach island $islands {
      set best [expr {min($best, hypot([lindex $island 0] - $x, [lindex $island 1] - $y))}]
    }
    lappend nearest $best
  }
  set added {}
  while 1 {
    set farthest [tcl::mathfunc::max {*}$nearest]
    if {$farthest <= $::radius} break
    lassign [lindex $::registers [lsearch -exact -real $nearest $farthest]] x y
    set island [list {*}[land small $x $y] c]
    lassign $island island_x island_y
    if {hypot($island_x - $x, $island_y - $y) > $::radius} {
      error "spares: no island lands within the radius of ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lappend added $island
    set nearest [lmap distance $nearest register $::registers {
      expr {min($distance, hypot($island_x - [lindex $register 0], $island_y - [lindex $register 1]))}
    }]
  }
  return $added
}

# channel islands
# The pin edge of each SRAM is the edge nearest the mean of its signal pins.
set channel_islands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr pins
  }
  if {!$pins} {
    error "spares: [$inst getName] has no signal pin"
  }
  set pin_x [expr {$sum_x / $pins}]
  set pin_y [expr {$sum_y / $pins}]
  set box [$inst getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set offset [expr {10 * $dbu}]
  set edges [list \
    [list [expr {$pin_y - [$box yMin]}] $middle_x [expr {[$box yMin] - $offset}] south] \
    [list [expr {[$box yMax] - $pin_y}] $middle_x [expr {[$box yMax] + $offset}] north] \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $offset}] $middle_y west] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $offset}] $middle_y east]]
  lassign [lindex [lsort -real -index 0 $edges] 0] gap x y edge
  lappend channel_islands [list {*}[land full $x $y] b "channel $edge of [$inst getName]"]
}

# island count
# Full islands go where the logic is, in proportion to its weight, and small ones fill in for
# coverage. The proportional share is the largest whose spare gates, with the channel and
# coverage islands that it leaves, stay within 1.3 % of the logic cells.
set full_gates [dict size [dict get $masters full]]
set small_gates [dict size [dict get $masters small]]
set limit [expr {round(0.013 * $logic)}]
set chosen ""
set trials {}
for {set count [expr {$limit / $full_gates - [llength $channel_islands]}]} {$count >= 0} {incr count -1} {
  set proportional_islands [proportional $count]
  set coverage_islands [cover [concat $proportional_islands $channel_islands]]
  set total [expr {($count + [llength $channel_islands]) * $full_gates + [llength $coverage_islands] * $small_gates}]
  lappend trials "trial proportional $count coverage [llength $coverage_islands] spare_gates $total"
  if {$total <= $limit} {
    set chosen [list $proportional_islands $coverage_islands]
    break
  }
}
if {$chosen eq ""} {
  error "spares: no proportional share keeps the spare gates within $limit"
}
lassign $chosen proportional_islands coverage_islands
set islands [concat $proportional_islands $channel_islands $coverage_islands]

# cells
set spare_cells {}
set tie_cells {}
set spare_nets {}
set report [open $reports/7_spares.rpt w]
puts $report [format "%-6s %9s %9s  %-6s  %-6s  %-9s  %s" island x_um y_um kind source clock near]
set index 0
foreach island $islands {
  lassign $island x y first second island_kind source label
  set prefix [format spare_%02d $index]
  set cell {}
  dict for {kind master} [dict get $masters $island_kind] {
    dict set cell $kind [odb::dbInst_create $block $master ${prefix}_$kind]
  }
  set ties [dict get $low_ties $island_kind]
  for {set tie 0} {$tie < $ties} {incr tie} {
    dict set cell tielo_$tie [odb::dbInst_create $block $tie_low ${prefix}_tielo_$tie]
  }

  # ties
  set pins [dict get $low_pins $island_kind]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_low_$tie]
    [[dict get $cell tielo_$tie] findITerm L_LO] connect $net
    foreach pin [lrange $pins [expr {$tie * $fanout}] [expr {($tie + 1) * $fanout - 1}]] {
      [[dict get $cell [lindex $pin 0]] findITerm [lindex $pin 1]] connect $net
    }
    lappend spare_nets $net
  }

  # The flop joins the clock net of the nearest register behind a clock mux.
  set clock ""
  if {[dict exists $cell flop]} {
    dict set cell tiehi [odb::dbInst_create $block $tie_high ${prefix}_tiehi]
    set net [odb::dbNet_create $block ${prefix}_high]
    [[dict get $cell tiehi] findITerm L_HI] connect $net
    [[dict get $cell flop] findITerm RESET_B] connect $net
    lappend spare_nets $net
    foreach register $clocked {
      lassign $register register_x register_y net
      set distance [expr {hypot($register_x - $x, $register_y - $y)}]
      if {$clock eq "" || $distance < $clock_distance} {
        set clock $net
        set clock_distance $distance
      }
    }
    [[dict get $cell flop] findITerm CLK] connect $clock
  }

  # placement
  set widths [dict get $island_widths $island_kind]
  foreach spot [list $first $second] kinds [dict get $island_lines $island_kind] {
    lassign $spot interval left bottom orient
    foreach kind $kinds {
      set inst [dict get $cell $kind]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      set left [expr {$left + [dict get $widths $kind]}]
    }
  }
  dict for {kind inst} $cell {
    if {[string match tie* $kind]} {
      lappend tie_cells $inst
    } else {
      lappend spare_cells $inst
    }
  }

  if {$source ne "b"} {
    set label ""
    foreach unit $control {
      foreach point $unit_cells($unit) {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$label eq "" || $distance < $label_distance} {
          set label $unit
          set label_distance $distance
        }
      }
    }
    set label [format "%s %.0f um" $label [expr {$label_distance / $dbu}]]
  }
  puts $report [format "%-6s %9.2f %9.2f  %-6s  %-6s  %-9s  %s" [format %02d $index] [expr {$x / $dbu}] \
    [expr {$y / $dbu}] $island_kind $source [expr {$clock eq "" ? "-" : [$clock getName]}] $label]
  incr index
}

# Supplies are joined first, since global_connect passes over dont_touch cells. The tree builder
# stops at a dont_touch flop (ODB-0370), so the flops are left free. Every spare and tie cell is
# FIRM, so that legalization moves the logic round the islands and not the islands.
global_connect
foreach inst [concat $spare_cells $tie_cells] {
  $inst setPlacementStatus FIRM
  if {[[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# report
puts $report ""
puts $report "islands [llength $islands]"
foreach source {a b c} {
  puts $report "islands_$source [llength [lsearch -all -index 5 $islands $source]]"
}
puts $report "limit $limit"
puts $report [join $trials \n]
puts $report "tiles $columns x $tile_rows"
set counts {}
foreach inst [concat $spare_cells $tie_cells] {
  dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
  puts $report "master $name [dict get $counts $name]"
}
set percent [expr {100.0 * [llength $spare_cells] / $logic}]
puts $report "spare_gates [llength $spare_cells]"
puts $report "tie_cells [llength $tie_cells]"
puts $report "logic_cells $logic"
puts $report [format "spare_percent %.2f" $percent]
foreach note $notes {
  puts $report "note $note"
}
close $report
puts [format "spares: %d islands (%d proportional, %d channel, %d coverage), %d spare gates, %.2f %% of %d logic cells" \
  [llength $islands] [llength $proportional_islands] [llength $channel_islands] [llength $coverage_islands] \
  [llength $spare_cells] $percent $logic]

write_db $flow_dir/7_spares.odb
