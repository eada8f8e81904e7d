# Takes the supply via stacks out of the channel mouths: every via, and every Metal2 to Metal5
# pad of a via stack (a shape no taller than 1 um: the pads sit on the rails), of VDD and VSS whose centre lies
# within 10 um of an SRAM column's edge and between the two SRAMs of a channel. A channel is the
# space between an SRAM whose pins face down and the SRAM below it in the same column, less than
# 150 um apart.
proc clear_channel_mouths {block sram} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(10.0 * $dbu)}]
  set pad [expr {round(1.0 * $dbu)}]
  set nearest [expr {round(150.0 * $dbu)}]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient]]
  }
  set mouths {}
  foreach upper $boxes {
    lassign $upper x0 x1 bottom - orient
    if {$orient ne "R0"} continue
    foreach lower $boxes {
      lassign $lower a0 a1 - top
      if {$a0 != $x0 || $a1 != $x1 || $top > $bottom || $bottom - $top >= $nearest} continue
      foreach x [list $x0 $x1] {
        lappend mouths [list [expr {$x - $reach}] [expr {$x + $reach}] $top $bottom]
      }
    }
  }
  if {![llength $mouths]} {
    error "pdn: no channel mouth found"
  }

  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
          if {[$box getDY] > $pad} continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach mouth $mouths {
          lassign $mouth left right low high
          if {$x >= $left && $x <= $right && $y > $low && $y < $high} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
  puts "pdn: [llength $mouths] channel mouths, $removed via and pad shapes taken out"
  return $removed
}
