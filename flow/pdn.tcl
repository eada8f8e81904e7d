source flow/setup.tcl
read_db $flow_dir/4_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]

proc on_grid {value} {
  expr {round($value / 0.005) * 0.005}
}

# supplies
# VDDARRAY! feeds the SRAM arrays from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes
# Starting values, to be set from the measured power and drop. The supply pins lie under the
# chip's TopMetal2 trunks, VDD at 0.05, 0.25, 0.45, 0.65 and 0.85 of the die width and VSS
# 0.1 further east. The TopMetal1 straps divide the trunk pitch into an odd number of parts,
# so that every trunk has a strap of its net below it.
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 20.0
set metal5_offset 8.0
set metal5_spacing 8.0
set topmetal1_width 6.0
set topmetal1_parts 5
set trunk_pitch [expr {0.2 * $die_width}]
set topmetal1_pitch [on_grid [expr {$trunk_pitch / $topmetal1_parts}]]
set row_strap_width 2.4
set row_strap_rows 12

# pdngen measures the offset from the core edge to the first strap's centre. The pattern starts
# at its first place inside the core, which puts a VDD strap in the west strip and a VSS strap
# at the west ends of the channels.
set core_left [expr {double([$core xMin]) / $dbu}]
set topmetal1_offset [on_grid [expr {fmod(0.05 * $die_width - $core_left, $topmetal1_pitch)}]]
set topmetal1_spacing [on_grid [expr {$topmetal1_pitch / 2 - $topmetal1_width - 0.0025}]]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset $topmetal1_offset -spacing $topmetal1_spacing -starts_with POWER -extend_to_boundary

# strip straps
# The bus strips between the core edge and the SRAM columns lie outside the regular straps, so
# each gets a VDD and a VSS strap of its own. Without them the strips' rails were fed only
# along the rows from the channels, and dropped 20 mV at the peak workload.
set sram_left [expr {double([$core xMax]) / $dbu}]
set sram_right [expr {double([$core xMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set sram_left [expr {min($sram_left, double([$box xMin]) / $dbu)}]
  set sram_right [expr {max($sram_right, double([$box xMax]) / $dbu)}]
}
set west_strip [expr {($core_left + $sram_left) / 2}]
set east_strip [expr {($sram_right + double([$core xMax]) / $dbu) / 2}]
set strip_spacing 4.0
set strip_offset [on_grid [expr {$west_strip - $core_left - ($topmetal1_width + $strip_spacing) / 2}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch [on_grid [expr {$east_strip - $west_strip}]] -offset $strip_offset -spacing $strip_spacing \
  -starts_with POWER -extend_to_boundary

# spine ends
# The spine's rows end at the SRAM halos. Where a net's last strap stands more than half a pitch
# short of that end, the rails beyond it hang on a single via stack, so that net gets a strap at
# the row end.
set middle [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set spine_left $middle
set spine_right $middle
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$left > $sram_left && $left < $middle} {
    set spine_left [expr {min($spine_left, $left)}]
  }
  if {$right < $sram_right && $right > $middle} {
    set spine_right [expr {max($spine_right, $right)}]
  }
}
foreach {row_end inward} [list $spine_left 1 $spine_right -1] {
  foreach {net phase} {VDD 0.0 VSS 0.5} {
    set first [expr {$core_left + $topmetal1_offset + $phase * $topmetal1_pitch}]
    set steps [expr {($row_end - $first) / $topmetal1_pitch}]
    set steps [expr {$inward > 0 ? ceil($steps) : floor($steps)}]
    if {abs($first + $steps * $topmetal1_pitch - $row_end) <= $topmetal1_pitch / 2} continue
    set center [expr {$row_end + $inward * (0.5 + $topmetal1_width / 2)}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -nets $net \
      -offset [on_grid [expr {$center - $core_left}]] -pitch $topmetal1_pitch -number_of_straps 1 \
      -extend_to_boundary
  }
}

# row straps
# Metal5 straps across the rows join the TopMetal1 straps. Without them only the rails carried
# the current from the straps under the trunks to the others, which took Metal1 in the channels
# to 0.94 of its derated current density limit on run r2. Each strap is centred in a row, so that
# it clears the rails' via stacks.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set row_strap_pitch [on_grid [expr {$row_strap_rows * $row_height}]]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# sram pin edges
# A strap in the row beside an SRAM's pin edge left 0.69 um of Metal5 between itself and the
# edge, where no track keeps its spacing to both, and routes after the repair put signal wires
# there (r10). A strap 4.47 um off the edge took 7 of the 17 Metal5 tracks of the GCells along
# the pin edge at a channel's mouth, where global routing overflowed (r16). Straps therefore
# move into the channel a row at a time until they clear the 20 um band along the pin edge
# that holds the cells serving the pins. That gap also holds a track whatever the track's
# phase: the strap's spacing, a wire, the least spacing and a pitch.
set metal5 [[$block getTech] findLayer Metal5]
set track_clearance [expr {([$metal5 getSpacing [expr {round($row_strap_width * $dbu)}] [$core dx]] \
  + [$metal5 getWidth] + [$metal5 getSpacing] + [$metal5 getPitch]) / double($dbu)}]
set row_strap_clearance [expr {max(20.0, $track_clearance)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set pin_y [expr {$pin_y + $y}]
    incr pins
  }
  set pin_y [expr {$pin_y / $pins}]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    lappend pin_edges [list [expr {double([$box yMin]) / $dbu}] -1]
  } else {
    lappend pin_edges [list [expr {double([$box yMax]) / $dbu}] 1]
  }
}

set row_straps 0
set moved_straps 0
foreach {net phase} {VDD 0 VSS 6} {
  for {set row $phase} {($row + 0.5) * $row_height < double([$core dy]) / $dbu} {incr row $row_strap_rows} {
    set strap_row $row
    foreach edge $pin_edges {
      lassign $edge edge_y outward
      while 1 {
        set center [expr {$core_bottom + ($strap_row + 0.5) * $row_height}]
        set gap [expr {$outward * ($center - $edge_y) - $row_strap_width / 2}]
        if {$gap < 0 || $gap >= $row_strap_clearance} break
        incr strap_row $outward
      }
    }

    # pdngen takes a single strap only where its offset and width fit in the core, so the strap
    # of the top row moves a row down.
    while {($strap_row + 0.5) * $row_height + $row_strap_width > double([$core dy]) / $dbu} {
      incr strap_row -1
    }
    if {$strap_row != $row} {
      incr moved_straps
    }
    add_pdn_stripe -grid core -layer Metal5 -width $row_strap_width -nets $net \
      -offset [on_grid [expr {($strap_row + 0.5) * $row_height}]] -pitch $row_strap_pitch -number_of_straps 1
    incr row_straps
  }
}
puts "pdn: $row_straps row straps, $moved_straps moved clear of an SRAM pin edge, clearance [format %.2f $row_strap_clearance] um"
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# Metal5 straps cross the SRAMs' upright Metal4 supply pins and meet the TopMetal1 straps. The
# pattern starts 7 um into the SRAM from its pin edge, where at 3 um its first strap took Metal5
# from the wires that run along the pin edge at a channel's mouth.
# They stay over the SRAMs, since they do not follow the rows, and across the rows pdngen leaves
# the rails next to each of them without a via to TopMetal1 (PDN-0178, PDN-0179).
# pdngen counts the pattern from the SRAM's lower edge in both orientations. Six pairs reached
# 0.22 um past the upper edge, which is the pin edge of a mirrored SRAM (r18), so the pattern
# stops at five pairs: 7 um to 99 um from the lower edge, 19.78 um clear of the upper one.
set metal5_pairs 5
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing $metal5_spacing -number_of_straps $metal5_pairs
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# channel mouths
# Where a channel between two SRAMs of a column opens to the spine or a strip, a TopMetal1 strap
# over the column edge dropped a via stack to every rail of the channel. Each stack's Metal2 to
# Metal5 pads took tracks from the wires that enter the channel there, and the global-route probe
# overflowed at that edge on every grid tried (r16 to r19). Within 10 um of the column edge
# inside a channel's height, the rails' via stacks are taken out (trial p8); the rails there are
# fed along the row from the next stacks.
source flow/pdn_mouths.tcl
clear_channel_mouths $block $sram
# supply pins
# The straps under the trunks are the block's supply pins, along the full height.
set topmetal1 [[$block getTech] findLayer TopMetal1]
foreach {net_name first} [list VDD 0.05 VSS 0.15] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  # pdngen leaves pin shapes where every strap meets the die's edge. The chip feeds only the
  # straps under its trunks, so those shapes are taken out and the drop is judged from these.
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $topmetal1} continue
      set center [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu / $die_width}]
      set trunk [expr {($center - $first) / 0.2}]
      if {abs($trunk - round($trunk)) * $trunk_pitch > $topmetal1_width} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  if {$pins != 5} {
    error "pdn: $net_name has $pins pins under the trunks instead of 5"
  }
}


write_db $flow_dir/5_pdn.odb
