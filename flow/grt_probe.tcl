source flow/setup.tcl
read_db $flow_dir/11_cts_repair.odb

# the stage's diodes at the SRAMs
source flow/sram_diodes.tcl

set raise $::env(PROBE_RAISE)
set name $::env(PROBE_NAME)
set iterations [expr {[info exists ::env(PROBE_ITERATIONS)] ? $::env(PROBE_ITERATIONS) : 50}]

# the global-route stage's layers and adjustments (flow/global_route.tcl), each raised
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.05 Metal5 0.05 TopMetal1 0.5}
foreach {layer value} $adjustments {
  set_global_routing_layer_adjustment $layer [expr {$value + $raise}]
}

# The stage stops on overflow. The probe lets the router end, so that the overflow is counted.
global_route -congestion_iterations $iterations -allow_congestion \
  -congestion_report_file $reports/probe_${name}_congestion.rpt -verbose

# SRAM columns: the SRAMs west and east of the core's middle, each column's box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set columns [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  lappend srams [list $x0 $y0 $x1 $y1]
  set side [expr {$x0 < $middle ? "west" : "east"}]
  if {[dict exists $columns $side]} {
    lassign [dict get $columns $side] a0 b0 a1 b1
    set x0 [expr {min($x0, $a0)}]; set y0 [expr {min($y0, $b0)}]
    set x1 [expr {max($x1, $a1)}]; set y1 [expr {max($y1, $b1)}]
  }
  dict set columns $side [list $x0 $y0 $x1 $y1]
}
if {[dict size $columns] != 2} {
  error "grt_probe: found [dict size $columns] SRAM columns instead of 2"
}

# A column edge is the band of 50 um on either side of a column's west or east edge, over the
# column's height: the mouths of its channels and the cells along them.
set band 50.0
set edges {}
foreach side {west east} {
  lassign [dict get $columns $side] x0 y0 x1 y1
  foreach x [list $x0 $x1] {
    lappend edges [list "$side column at x = [format %.1f $x]" [expr {$x - $band}] $y0 [expr {$x + $band}] $y1]
  }
}

# usage at the column edges
# The router's congestion report lists only overflowed GCells, so usage and capacity are read from
# the GCell grid that it leaves in the database, layer by layer.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "grt_probe: global routing left no GCell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
set layers {}
foreach layer_name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend layers [[$block getTech] findLayer $layer_name]
}

proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

# GCells that an SRAM covers in part have little capacity left and read full, so only those clear
# of every SRAM count.
proc edge_usage {x0 y0 x1 y1} {
  global grid grid_x grid_y layers dbu step srams
  set worst [dict create]
  set sums [dict create]
  set full 0
  set gcells 0
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set gx [expr {double([lindex $grid_x $i]) / $dbu}]
    if {$gx + $step <= $x0 || $gx >= $x1} continue
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set gy [expr {double([lindex $grid_y $j]) / $dbu}]
      if {$gy + $step <= $y0 || $gy >= $y1} continue
      set clear 1
      foreach box $srams {
        lassign $box s0 t0 s1 t1
        if {$gx < $s1 && $gx + $step > $s0 && $gy < $t1 && $gy + $step > $t0} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      incr gcells
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $i $j]
        if {$capacity <= 0} continue
        set usage [$grid getUsage $layer $i $j]
        set name [$layer getName]
        if {![dict exists $sums $name]} {
          dict set sums $name {0 0}
        }
        lassign [dict get $sums $name] used offered
        dict set sums $name [list [expr {$used + $usage}] [expr {$offered + $capacity}]]
        set percent [expr {100.0 * $usage / $capacity}]
        if {$percent >= 100.0} {
          incr full
        }
        if {![dict exists $worst $name] || $percent > [lindex [dict get $worst $name] 0]} {
          dict set worst $name [list $percent "([format %.1f $gx], [format %.1f $gy])"]
        }
      }
    }
  }
  list $worst $sums $full $gcells
}

puts "grt_probe $name: adjustments raised by $raise"
foreach {layer value} $adjustments {
  puts "grt_probe $name: $layer adjustment [expr {$value + $raise}]"
}
set total_overflow 0
set overflowed {}
foreach layer $layers {
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$excess > 0} {
        set total_overflow [expr {$total_overflow + $excess}]
        lappend overflowed [list $excess [$layer getName] [um [lindex $grid_x $i]] [um [lindex $grid_y $j]]]
      }
    }
  }
}
set total_overflow [expr {round($total_overflow)}]
puts "grt_probe $name: overflow $total_overflow in [llength $overflowed] GCells"
foreach gcell [lrange [lsort -real -decreasing -index 0 $overflowed] 0 19] {
  lassign $gcell excess layer x y
  puts "grt_probe $name: overflow $excess on $layer in the GCell at ($x, $y)"
}
foreach edge $edges {
  lassign $edge label x0 y0 x1 y1
  lassign [edge_usage $x0 $y0 $x1 $y1] worst sums full gcells
  puts "grt_probe $name: $label, $gcells GCells clear of the SRAMs, $full layer GCells full"
  dict for {layer found} $worst {
    lassign $found percent at
    lassign [dict get $sums $layer] used offered
    puts [format "grt_probe %s: %s, %s usage %.1f %% in all, worst %.1f %% at %s" $name $label $layer \
      [expr {100.0 * $used / $offered}] $percent $at]
  }
}
if {$total_overflow > 0} {
  puts "grt_probe $name: FAIL overflow $total_overflow"
  exit 1
}
puts "grt_probe $name: PASS no overflow"
