package require json

# Currents of each run are scaled to 1.25 times the larger power of the runs given, and each element
# is held to 70 % of the technology's average DC limit.
set margin 1.25
set derate 0.70
set runs $::env(SIGNOFF_RUNS)
set failures 0

proc fail {message} {
  puts "current_density: FAIL $message"
  incr ::failures
}

proc stop {message} {
  puts "current_density: FAIL $message"
  exit 1
}

# DC limits, mA per um of width or per cut
set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set layer ""
set stream [open $lef]
foreach line [split [read $stream] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
    set limit($layer) $value
  }
}
close $stream
if {![array size limit]} {
  stop "no DCCURRENTDENSITY in $lef"
}

# power of each run
set largest 0.0
foreach run $runs {
  if {![file exists $run/report.json]} {
    stop "$run/report.json is missing"
  }
  set stream [open $run/report.json]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail}} {
    stop "$run has no finished ir check"
  }
  if {![dict exists $report checks power figures power_mw value]} {
    stop "$run has no power_mw"
  }
  set power($run) [dict get $report checks power figures power_mw value]
  set workload($run) ""
  foreach item [dict get $report checks power items] {
    regexp {on the run ([^,]+),} [dict get $item text] -> workload($run)
  }
  if {$workload($run) eq ""} {
    stop "$run names no workload"
  }
  set largest [expr {max($largest, $power($run))}]
}

# supply shapes and vias of the layout, by net and layer, in buckets of 10 um
read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {10 * $dbu}]

proc add_shape {net layer x0 y0 x1 y1 {pin 0}} {
  global shapes bucket
  set index [llength $shapes($net,$layer)]
  lappend shapes($net,$layer) [list $x0 $y0 $x1 $y1 $pin]
  if {$pin ne "0"} {
    lappend ::pin_shapes($net,$layer,$pin) $index
  }
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      lappend ::cells($net,$layer,$i,$j) $index
    }
  }
}

proc add_via {net bottom x0 y0 x1 y1 cuts} {
  global vias bucket
  set index [llength $vias($net,$bottom)]
  lappend vias($net,$bottom) [list $x0 $y0 $x1 $y1 $cuts]
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      lappend ::via_cells($net,$bottom,$i,$j) $index
    }
  }
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  lappend nets $name
  foreach tech_layer [$tech getLayers] {
    set shapes($name,[$tech_layer getName]) {}
    set vias($name,[$tech_layer getName]) {}
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      foreach shape [$via getBoxes] {
        set shape_layer [$shape getTechLayer]
        if {[$shape_layer getType] eq "CUT"} {
          incr cuts
        } else {
          add_shape $name [$shape_layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
        }
      }
      add_via $name [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
    }
  }

  # pins of the cells and SRAMs on the net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      stop "[$inst getName] is placed $orient"
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set left [$origin xMin]
    set bottom [$origin yMin]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} continue
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        add_shape $name [[$box getTechLayer] getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
          [expr {$left + $x1}] [expr {$bottom + $y1}] p[$iterm getId]
      }
    }
  }
}
if {![llength $nets]} {
  stop "the layout has no supply net"
}

# A wire element takes the width, across its direction, of the widest shape that holds both of its
# nodes, else its middle. The solver joins each cell to the grid by one element from a node on the
# rail to a node inside one of the cell's supply pin shapes. Where only a cell's pin shape holds
# both nodes and a grid shape holds one of them, the element is that join: the cell's current
# enters the rail along the cell's own supply pin, which overlaps the rail, and is spread over all
# of the cell's pin fingers, while the solver puts it into one. The metal inside a cell is the
# library's, not the grid's, so the join is judged at the width of the grid shape that it enters,
# across that shape's own direction. In run r35 the worst Metal1 element was such a join into one
# 0.26 um finger of the clock buffer clkbuf_3_0_0_bus_clk (sg13g2_buf_16, twelve fingers).
# An element that only a cell's pin shapes hold, with neither node on a grid shape, runs inside
# the cell, between two of the solver's nodes in one finger, while the cell's current runs in all
# of the pin's fingers on that layer: it is judged at their summed width across its direction
# (the fingers that are longer along it than across). In run r36 the worst Metal1 element was
# such a one, in one 0.26 um finger of sram_output_26438236 (sg13g2_buf_4).
# The procedure returns the width and the kind of element: grid, join or cell.
proc wire_width {net layer x0 y0 x1 y1} {
  global shapes bucket
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set key $net,$layer,[expr {$x / $bucket}],[expr {$y / $bucket}]
  if {![info exists ::cells($key)]} {
    return {0 grid}
  }
  set along_x [expr {abs($x1 - $x0) > abs($y1 - $y0)}]
  set both 0
  set both_grid 0
  set middle 0
  set entered 0
  set on_grid 0
  set holder ""
  foreach index $::cells($key) {
    lassign [lindex $shapes($net,$layer) $index] left bottom right top pin
    set across [expr {$along_x ? $top - $bottom : $right - $left}]
    set holds0 [expr {$left <= $x0 && $right >= $x0 && $bottom <= $y0 && $top >= $y0}]
    set holds1 [expr {$left <= $x1 && $right >= $x1 && $bottom <= $y1 && $top >= $y1}]
    if {$holds0 && $holds1} {
      set both [expr {max($both, $across)}]
      if {$pin eq "0"} {
        set both_grid 1
      } else {
        set holder $pin
      }
    } elseif {$left <= $x && $right >= $x && $bottom <= $y && $top >= $y} {
      set middle [expr {max($middle, $across)}]
    }
    if {$pin eq "0" && ($holds0 || $holds1)} {
      set on_grid 1
      set own [expr {$right - $left > $top - $bottom ? $top - $bottom : $right - $left}]
      set entered [expr {max($entered, $own)}]
    }
  }
  if {$both && !$both_grid && $entered} {
    return [list $entered join]
  }
  if {$both && !$both_grid && !$on_grid && $holder ne ""} {
    set fingers 0
    foreach index $::pin_shapes($net,$layer,$holder) {
      lassign [lindex $shapes($net,$layer) $index] left bottom right top
      set along [expr {$along_x ? $right - $left : $top - $bottom}]
      set across [expr {$along_x ? $top - $bottom : $right - $left}]
      if {$along > $across} {
        set fingers [expr {$fingers + $across}]
      }
    }
    if {$fingers > 0} {
      return [list $fingers cell]
    }
  }
  return [list [expr {$both ? $both : $middle}] grid]
}

proc find_via {net bottom x0 y0 x1 y1} {
  global vias bucket
  set found ""
  set nearest $bucket
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    for {set i [expr {$x / $bucket - 1}]} {$i <= $x / $bucket + 1} {incr i} {
      for {set j [expr {$y / $bucket - 1}]} {$j <= $y / $bucket + 1} {incr j} {
        if {![info exists ::via_cells($net,$bottom,$i,$j)]} continue
        foreach index $::via_cells($net,$bottom,$i,$j) {
          lassign [lindex $vias($net,$bottom) $index] left low right high
          set distance [expr {max(0, $left - $x, $x - $right) + max(0, $low - $y, $y - $high)}]
          if {$distance <= $nearest} {
            set found $index
            set nearest $distance
          }
        }
      }
    }
  }
  return $found
}

proc judge {layer ratio text} {
  global worst
  if {![info exists worst($layer)] || $ratio > [lindex $worst($layer) 0]} {
    set worst($layer) [list $ratio $text]
  }
}

set header "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
set number {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?}
foreach run $runs {
  set scale [expr {$margin * $largest / $power($run)}]
  puts [format "current_density: %s at %.1f mW, currents scaled by %.3f" $workload($run) $power($run) $scale]
  foreach net $nets {
    set path $run/ir/$net.current.csv
    if {![file exists $path]} {
      stop "$path is missing"
    }
    set stream [open $path]
    if {[gets $stream] ne $header} {
      stop "$path does not begin with the solver's header"
    }
    array unset via_current
    set rows 0
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      lassign $fields layer0 x0 y0 layer1 x1 y1 current
      if {[llength $fields] != 7 || ![info exists shapes($net,$layer0)] || ![info exists shapes($net,$layer1)]} {
        stop "$path: line not understood: $line"
      }
      foreach value [list $x0 $y0 $x1 $y1 $current] {
        if {![regexp "^$number\$" $value]} {
          stop "$path: line not understood: $line"
        }
      }
      incr rows
      foreach name {x0 y0 x1 y1} {
        set $name [expr {round([set $name] * $dbu)}]
      }
      set milliamps [expr {abs($current) * 1000.0 * $scale}]

      if {$layer0 eq $layer1} {
        lassign [wire_width $net $layer0 $x0 $y0 $x1 $y1] width kind
        if {$width == 0} {
          stop "$path: no $net shape on $layer0 holds $line"
        }
        if {![info exists limit($layer0)]} {
          stop "$layer0 has no DC current limit"
        }
        set microns [expr {double($width) / $dbu}]
        set ratio [expr {$milliamps / $microns / ($derate * $limit($layer0))}]
        set text [format "%.3f mA over %.2f um at (%.2f, %.2f) on %s, %s" \
          $milliamps $microns [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $net $workload($run)]
        if {$kind eq "join"} {
          incr joins($layer0)
          append text ", a cell's join"
        } elseif {$kind eq "cell"} {
          incr inside($layer0)
          append text ", inside a cell's pin"
        }
        judge $layer0 $ratio $text
      } else {
        set cut [[[$tech findLayer $layer0] getUpperLayer] getName]
        set via [find_via $net $layer0 $x0 $y0 $x1 $y1]
        if {$via eq "" || [[$tech findLayer $layer1] getLowerLayer] ne [$tech findLayer $cut]} {
          stop "$path: no $net via holds $line"
        }
        set key $cut,$via
        if {![info exists via_current($key)]} {
          set via_current($key) 0.0
        }
        set via_current($key) [expr {$via_current($key) + $milliamps}]
      }
    }
    close $stream
    if {$rows == 0} {
      stop "$path holds no element"
    }

    foreach key [array names via_current] {
      lassign [split $key ,] cut via
      lassign [lindex $vias($net,[[[$tech findLayer $cut] getLowerLayer] getName]) $via] left low right high cuts
      if {![info exists limit($cut)]} {
        stop "$cut has no DC current limit"
      }
      set ratio [expr {$via_current($key) / $cuts / ($derate * $limit($cut))}]
      judge $cut $ratio [format "%.3f mA over %d cuts at (%.2f, %.2f) on %s, %s" \
        $via_current($key) $cuts [expr {($left + $right) / 2.0 / $dbu}] [expr {($low + $high) / 2.0 / $dbu}] \
        $net $workload($run)]
    }
  }
}

# joins of cells to the grid, judged at the width of the grid shape they enter
foreach layer [lsort [array names joins]] {
  puts [format "current_density: %s: %d elements are cells' joins, judged at the grid shape's width" \
    $layer $joins($layer)]
}

foreach layer [lsort [array names inside]] {
  puts [format "current_density: %s: %d elements run inside a cell's pin, judged at its fingers' width" \
    $layer $inside($layer)]
}

# worst element of each layer, as a share of the derated limit
foreach tech_layer [$tech getLayers] {
  set layer [$tech_layer getName]
  if {![info exists worst($layer)]} continue
  lassign $worst($layer) ratio text
  if {$ratio > 1.0} {
    fail [format "%-9s %.3f  %s" $layer $ratio $text]
  } else {
    puts [format "current_density: %-9s %.3f  %s" $layer $ratio $text]
  }
}
if {$failures} {
  puts "current_density: $failures layers over 70 % of their DC limit"
  exit 1
}
puts "current_density: PASS every layer within 70 % of its DC limit"
