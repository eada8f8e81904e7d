# The core is sized for 50 % at the floorplan, and this check holds the routed core to ten points
# more, 60 %, for scan, the clock tree, repair, the port buffers and the spare islands.
set limit_pct 60.0

read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0} {
  puts "utilization: FAIL the database has no core area"
  exit 1
}

# cells without fill, and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  puts "utilization: FAIL the database holds no standard cells"
  exit 1
}

set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: cells %d, %.0f um2" $cells $cell_area]
puts [format "utilization: macros %d, %.0f um2" $macros $macro_area]
puts [format "utilization: core %.0f um2" $core_area]
if {$utilization_pct > $limit_pct} {
  puts [format "utilization: FAIL %.2f %% of the core, over the %.1f %% planned for the routed core" $utilization_pct $limit_pct]
  exit 1
}
puts [format "utilization: PASS %.2f %% of the core, at most %.1f %% planned for the routed core" $utilization_pct $limit_pct]
