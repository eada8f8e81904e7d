set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

# cell density under the clock wiring
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# spare islands
# A spare whose output drives a net is one that a fix uses. It and its nets are drawn in a colour
# of their own.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set used 1
    }
  }
  if {!$used} {
    gui::highlight_inst [$inst getName] 1
    continue
  }
  gui::highlight_inst [$inst getName] 3
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]]} {
      gui::highlight_net [$net getName] 3
    }
  }
}

# The first image of a session comes out empty (GUI-0078), so the picture is saved twice.
set resolution [expr {[lindex $area 2] / 800}]
save_image -area $area -resolution $resolution $flow_dir/$stage.png
save_image -area $area -resolution $resolution $flow_dir/$stage.png
exit
