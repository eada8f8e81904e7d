set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set checked $::env(HANDOFF_DIR)/current_fw.lef
read_db $flow_dir/final.odb
set block [ord::get_db_block]

# The abstract goes into a database of its own, as the chip reads it.
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $platform/lef/sg13g2_tech.lef
set abstract_lib [odb::read_lef $abstract_db $checked]
if {$abstract_lib eq "NULL" || [set master [$abstract_lib findMaster current_fw]] eq "NULL"} {
  error "check_lef: $checked holds no current_fw"
}
set failures {}

# outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "size [$master getWidth] x [$master getHeight] instead of [$die dx] x [$die dy]"
}

# signal pins
# Each port is a pin of the same direction, with its shapes where the layout has them.
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $found
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend failures "$name is [$mterm getIoType] [$mterm getSigType] instead of [$bterm getIoType] [$bterm getSigType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    lappend expected {*}[shapes [$bpin getBoxes]]
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[shapes [$mpin getGeometry]]
  }
  if {[lsort $expected] ne [lsort $written]} {
    lappend failures "$name has [llength $written] shapes, the layout [llength $expected]"
  }
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr signal_pins
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend failures "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
}

# pin edges
# Each signal pin lies on its edge of the die, north and south on Metal2, west and east on Metal3.
set edges {
  north {Metal2 {clk_fw rst_fw_n s_axis_*}}
  south {Metal2 {m_axis_* verdict_* tck trst_n tms tdi tdo tdo_en test_mode scan_en scan_in* scan_out*}}
  west {Metal3 {clk_bus rst_bus_n bus_in*}}
  east {Metal3 {bus_out*}}
}
set on_edge {north 0 south 0 west 0 east 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set name [$mterm getName]
  set edge ""
  dict for {side rule} $edges {
    foreach pattern [lindex $rule 1] {
      if {[string match $pattern $name]} {
        set edge $side
        set layer [lindex $rule 0]
      }
    }
  }
  if {$edge eq ""} {
    lappend failures "$name has no edge"
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      switch $edge {
        north { set touches [expr {[$box yMax] == [$die dy]}] }
        south { set touches [expr {[$box yMin] == 0}] }
        west { set touches [expr {[$box xMin] == 0}] }
        east { set touches [expr {[$box xMax] == [$die dx]}] }
      }
      if {[[$box getTechLayer] getName] ne $layer || !$touches} {
        lappend failures "$name has a shape on [[$box getTechLayer] getName] off the $edge edge"
      }
    }
  }
  dict incr on_edge $edge
}

# supply straps
# VDD and VSS each have five straps on TopMetal1 over the full height of the die, centred under
# the chip's TopMetal2 trunks: VDD at 0.05, 0.25, 0.45, 0.65 and 0.85 of the die width, VSS 0.1
# further east. Strap offset and pitch are rounded to the 5 nm grid, so a centre can lie some
# tens of nm off its trunk, and 0.1 um is allowed.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tolerance [expr {$dbu / 10}]
foreach {net_name first} {VDD 0.05 VSS 0.15} {
  set trunks {}
  for {set index 0} {$index < 5} {incr index} {
    lappend trunks [expr {($first + 0.2 * $index) * [$die dx]}]
  }
  set mterm [$master findMTerm $net_name]
  set mpins [expr {$mterm eq "NULL" ? {} : [$mterm getMPins]}]
  set centres {}
  set others 0
  foreach mpin $mpins {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend failures "$net_name has a shape on [[$box getTechLayer] getName]"
        continue
      }
      if {[$box yMin] != 0 || [$box yMax] != [$die dy]} {
        incr others
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set nearest ""
      foreach trunk $trunks {
        if {$nearest eq "" || abs($trunk - $centre) < abs($nearest - $centre)} {
          set nearest $trunk
        }
      }
      if {$nearest eq "" || abs($nearest - $centre) > $tolerance} {
        lappend failures [format "%s strap at %.3f um is under no trunk" $net_name [expr {$centre / $dbu}]]
        continue
      }
      set trunks [lsearch -all -inline -exact -not $trunks $nearest]
      lappend centres [format %.3f [expr {$centre / $dbu}]]
    }
  }
  foreach trunk $trunks {
    lappend failures [format "no %s strap under the trunk at %.3f um" $net_name [expr {$trunk / $dbu}]]
  }
  if {[llength $centres] != 5} {
    lappend failures "$net_name has [llength $centres] straps under trunks instead of 5"
  }
  puts "check_lef: $net_name straps at [lsort -real $centres] um, $others shorter shapes on TopMetal1"
}

# obstructions
# Metal1 to TopMetal1 are obstructed over the whole die, TopMetal2 not at all.
set obstructed {}
foreach box [$master getObstructions] {
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
  if {[[$box getTechLayer] getName] eq "TopMetal2"} {
    lappend failures "an obstruction on TopMetal2"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obstructed} {
    lappend failures "$layer is not obstructed over the die"
  }
}

puts [format "check_lef: %d signal pins, %d supply pins, obstructions on %s" $signal_pins \
  [expr {[llength [$master getMTerms]] - $signal_pins}] [lsort -unique $obstructed]]
puts "check_lef: signal pins by edge $on_edge"
if {[llength $failures]} {
  error "check_lef: FAIL $checked: [join $failures {; }]"
}
puts "check_lef: PASS $checked"
