# diodes at the SRAMs
# check_antennas sees neither the SRAM's own pin wires, which take up to two fifths of the ratio
# on an input, nor that a driver protects a gate only from the metal layer that joins it. Every
# SRAM input therefore gets a diode beside its pin, and every gate that an SRAM output drives
# gets one beside it, before any net is routed. A tie cell that drives an input alone is moved
# beside the pin instead, since its own diffusion then joins the net on the lowest layers.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set diode_count 0

proc add_sram_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master [format "sram_diode_%d" $diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diode_count
}

set inputs 0
set sinks 0
set ties 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set box [$sram getBBox]
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

    # inputs, in the row beyond the pin edge
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {$y < [expr {([$box yMin] + [$box yMax]) / 2}]} {
        set y [expr {[$box yMin] - $diode_height}]
      } else {
        set y [$box yMax]
      }
      set x [expr {$x - $diode_width / 2}]
      set tie NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          set tie [$iterm getInst]
        }
      }
      if {$tie ne "NULL" && [llength [$net getITerms]] == 2} {
        $tie setLocation $x $y
        incr ties
      } else {
        add_sram_diode $net $x $y
        incr inputs
      }
      continue
    }

    # gates on the outputs, at the gate
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $sram || ![$sink isInputSignal]} continue
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
      lassign [$inst getLocation] x y
      add_sram_diode $net $x $y
      incr sinks
    }
  }
}
puts "sram diodes: $inputs at inputs, $sinks at gates on outputs, $ties tie cells moved to their inputs"

detailed_placement
check_placement -verbose
global_connect
