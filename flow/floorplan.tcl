source flow/setup.tcl
read_db $results/1_synth.odb
source flow/rc.tcl
read_sdc constraints/current_fw_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc microns {value} {
  expr {round($value * $::dbu)}
}

# ties and mapper buffers
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers

# synthesized area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram} {
      lappend srams [$inst getName]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# die and core
# Fixed at the RTL freeze (floorplan notes): the frozen netlist's 665,946 um2 of cells and
# 1,118,166 um2 of SRAMs at 50.2 % of a 1.4:1 core of 4,657 sites by 421 rows, within a
# margin of 17.5 um rounded up to the site and row grid.
set site_width 0.48
set row_height 3.78
set core_width [expr {4657 * $site_width}]
set core_height [expr {421 * $row_height}]
set core_x [snap_up 17.5 $site_width]
set core_y [snap_up 17.5 $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks and layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
$block setMinRoutingLayer [[[$block getTech] findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[[$block getTech] findLayer TopMetal1] getRoutingLevel]

# sram columns
# The bus strips lie outside the two columns and the spine between them.
set strip [snap_up 45.0 $site_width]
set west_x [expr {$core_x + $strip}]
set east_x [expr {$core_x + $core_width - $strip - [snap_up $sram_width $site_width]}]
set spine [expr {$east_x - $west_x - $sram_width}]
if {$spine < 100.0} {
  error "floorplan: the spine between the SRAM columns is only $spine um"
}

# sram rows
# Each pair faces a channel of whole rows. Pairs stand back to back, their pitch rounded up to
# whole rows, so every channel starts on a row boundary.
set channel [expr {round(100.0 / $row_height) * $row_height}]
set pair_pitch [snap_up [expr {$channel + 2 * $sram_height + 15.0}] $row_height]
set gap [expr {$pair_pitch - $channel - 2 * $sram_height}]
set block_height [expr {2 * $pair_pitch + $channel + 2 * $sram_height}]
set bands [expr {$core_height - $block_height}]
if {$bands < 100.0} {
  error "floorplan: the SRAM rows leave only $bands um for the north and south bands"
}
# The ingress and header logic of the north band outgrows the south band's.
set south_share 0.4
set first_channel [expr {$core_y + [snap_up [expr {$bands * $south_share + $sram_height}] $row_height]}]

# sram placement
# row (south first), column, group, and the sorted group index of the pair's upper SRAM
set plan {
  0 west u_session 0
  0 east u_pending 0
  1 west u_policy 0
  1 east u_policy 2
  2 west u_flow_ctx 0
  2 east u_flow_ctx 2
}
set placed {}
set count 0
foreach {row column group first} $plan {
  set members [lsort -dictionary [lsearch -all -inline -regexp $srams "(^|\[./\])${group}\[./\]"]]
  set upper [lindex $members $first]
  set lower [lindex $members [expr {$first + 1}]]
  if {$upper eq "" || $lower eq ""} {
    error "floorplan: no SRAM pair $first of $group among $srams"
  }
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set face [expr {$first_channel + $row * $pair_pitch}]
  place_macro -macro_name $upper -location [list $x [expr {$face + $channel}]] -orientation R0
  place_macro -macro_name $lower -location [list $x [expr {$face - $sram_height}]] -orientation MX
  dict set placed $row $column [list $upper $lower]
  incr count 2
}
if {$count != [llength $srams]} {
  error "floorplan: the plan does not hold all [llength $srams] SRAMs"
}

# keep-outs
# Rows are cut 5 um around each SRAM. The gaps between pairs take no cells.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach column {west east} {
  for {set row 0} {$row < 2} {incr row} {
    set below [[$block findInst [lindex [dict get $placed $row $column] 0]] getBBox]
    set above [[$block findInst [lindex [dict get $placed [expr {$row + 1}] $column] 1]] getBBox]
    set halo_dbu [microns $halo]
    odb::dbBlockage_create $block [expr {[$below xMin] - $halo_dbu}] [$below yMax] \
      [expr {[$below xMax] + $halo_dbu}] [$above yMin]
  }
}

# report
set report [open $reports/2_floorplan.rpt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
puts $report [format "strip_um %.2f" $strip]
puts $report [format "spine_um %.2f" $spine]
puts $report [format "channel_um %.2f" $channel]
puts $report [format "gap_um %.2f" $gap]
puts $report [format "south_band_um %.2f" [expr {$first_channel - $sram_height - $core_y}]]
puts $report [format "north_band_um %.2f" [expr {$core_y + $core_height - ($first_channel + 2 * $pair_pitch + $channel + $sram_height)}]]
close $report

write_db $flow_dir/2_floorplan.odb
