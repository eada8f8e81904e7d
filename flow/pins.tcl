source flow/setup.tcl
read_db $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {![llength $matches]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# evenly spaced, in order, west to east or south to north
proc spread {names edge low high} {
  set pitch [expr {($high - $low) / [llength $names]}]
  set die $::die
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      north { set layer Metal2; set size {0.20 1.00}; set location [list $along [expr {[$die yMax] / $::dbu}]] }
      south { set layer Metal2; set size {0.20 1.00}; set location [list $along [expr {[$die yMin] / $::dbu}]] }
      west { set layer Metal3; set size {1.00 0.20}; set location [list [expr {[$die xMin] / $::dbu}] $along] }
      east { set layer Metal3; set size {1.00 0.20}; set location [list [expr {[$die xMax] / $::dbu}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $names
}

# spine and sram rows
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_low [$die xMin]
set spine_high [$die xMax]
set rows_low [$die yMax]
set rows_high [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
  set rows_low [expr {min($rows_low, [$box yMin])}]
  set rows_high [expr {max($rows_high, [$box yMax])}]
}
set spine_low [expr {$spine_low / $dbu}]
set spine_high [expr {$spine_high / $dbu}]
set rows_low [expr {$rows_low / $dbu}]
set rows_high [expr {$rows_high / $dbu}]

# edges
set north [ports {clk_fw rst_fw_n s_axis_*}]
set south [ports {m_axis_* verdict_* tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*}]
set west [ports {clk_bus rst_bus_n bus_in*}]
set east [ports {bus_out*}]
spread $north north $spine_low $spine_high
spread $south south $spine_low $spine_high
spread $west west $rows_low $rows_high
spread $east east $rows_low $rows_high

set placed [concat $north $south $west $east]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "pins: port [$bterm getName] has no edge"
  }
}

# bus registers
# The register on each bus pin stands in the strip, in the row of its pin, and keeps that place
# through placement. Left to the placer, both bus stages settle in the spine.
# A register beside a channel took its bus bit through both columns' channels, whose mouths
# carry the SRAMs' own wires, and the global-route probe overflowed there (r20). Those registers
# stand in a second slot of the strip, over the height of the nearer SRAM, so that every bit
# crosses the columns over the SRAMs on Metal5.
set core [$block getCoreArea]
set margin [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set channels {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach upper $macros {
  if {[$upper getOrient] ne "R0"} continue
  set top [$upper getBBox]
  foreach lower $macros {
    set bottom [$lower getBBox]
    if {[$bottom xMin] != [$top xMin] || [$bottom yMax] > [$top yMin]} continue
    if {[$top yMin] - [$bottom yMax] >= 150 * $dbu} continue
    lappend channels [list [$bottom yMax] [$top yMin]]
  }
}
set channels [lsort -unique $channels]

proc place_in_row {inst x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "pins: no row for [$inst getName] at $x $y"
}

set moved 0
foreach {pattern direction} {bus_in* INPUT bus_out* OUTPUT} {
  set beside {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set flops {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getIoType] eq $direction && [[[$iterm getInst] getMaster] isSequential]} {
        lappend flops [$iterm getInst]
      }
    }
    if {[llength $flops] != 1} {
      error "pins: [$bterm getName] has [llength $flops] registers"
    }
    set inst [lindex $flops 0]
    set width [[$inst getMaster] getWidth]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$direction eq "INPUT"} {
      set x [expr {[$core xMin] + $margin}]
      set second [expr {$x + $width + $margin}]
    } else {
      set x [expr {[$core xMax] - $margin - $width}]
      set second [expr {$x - $width - $margin}]
    }
    set channel ""
    foreach range $channels {
      lassign $range low high
      if {$y > $low && $y < $high} {
        set channel $range
      }
    }
    if {$channel eq ""} {
      place_in_row $inst $x $y
    } else {
      dict lappend beside $channel [list $y $inst $second]
    }
  }

  # each half of a channel's registers in order, a row apiece, outward from the channel's edge
  dict for {channel registers} $beside {
    lassign $channel low high
    set middle [expr {($low + $high) / 2}]
    set below {}
    set above {}
    foreach register $registers {
      if {[lindex $register 0] < $middle} {
        lappend below $register
      } else {
        lappend above $register
      }
    }
    set index 0
    foreach register [lsort -integer -decreasing -index 0 $below] {
      lassign $register - inst second
      place_in_row $inst $second [expr {round($low - ($index + 0.5) * $row_height)}]
      incr index
      incr moved
    }
    set index 0
    foreach register [lsort -integer -increasing -index 0 $above] {
      lassign $register - inst second
      place_in_row $inst $second [expr {round($high + ($index + 0.5) * $row_height)}]
      incr index
      incr moved
    }
  }
}
puts "pins: [llength $channels] channels, $moved bus registers moved over an SRAM's height"

write_db $flow_dir/3_pins.odb
