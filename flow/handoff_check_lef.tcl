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

# supply straps
# VDD and VSS each have five straps on TopMetal1 over the full height of the die.
foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  set straps 0
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMin] == 0 && [$box yMax] == [$die dy]} {
          incr straps
        }
      }
    }
  }
  if {$straps != 5} {
    lappend failures "$net_name has $straps straps on TopMetal1 instead of 5"
  }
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
if {[llength $failures]} {
  error "check_lef: FAIL $checked: [join $failures {; }]"
}
puts "check_lef: PASS $checked"
