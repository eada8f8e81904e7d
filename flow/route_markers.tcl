# signal nets named in a router marker report
proc marker_nets {report} {
  set names {}
  set markers [open $report]
  while {[gets $markers line] >= 0} {
    foreach {found name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names $name 1
      }
    }
  }
  close $markers
  return [dict keys $names]
}

proc destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# gaps between a signal and a supply shape
# Each marker whose sources include a supply net gets an obstruction over its gap, reaching
# along the gap's long side, so that no net is routed into that gap again.
proc strap_gap_obstructions {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set made {}
  set supply 0
  set markers [open $report]
  while {[gets $markers line] >= 0} {
    if {[string match *srcs:* $line]} {
      set supply 0
      foreach {found name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial]} {
          set supply 1
        }
      }
    } elseif {$supply && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      lassign [lmap value [list $x0 $y0 $x1 $y1 $reach] {expr {round($value * $dbu)}}] x0 y0 x1 y1 r
      if {$x1 - $x0 < $y1 - $y0} {
        set box [list $x0 [expr {$y0 - $r}] $x1 [expr {$y1 + $r}]]
      } else {
        set box [list [expr {$x0 - $r}] $y0 [expr {$x1 + $r}] $y1]
      }
      lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
    }
  }
  close $markers
  return $made
}
