source flow/setup.tcl
read_db $::env(CHECKED_DB)
set corner $::env(CORNER)
set spef [lindex [glob $::env(SIGNOFF_RUN)/parasitics/${corner}_*.spef] 0]
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc
set side [expr {$corner eq "slow" ? "max" : "min"}]

# decision path
# _091956_ forms (request | no_return) & ~order_ok in release 1.2's netlist, and release 1.3's fix
# turns its picks off when the session ID is 0x0000 (flow/spare_eco.tcl).
set gate [get_cells _091956_]
if {![llength $gate]} {
  puts "eco_paths: FAIL no cell _091956_ in $::env(CHECKED_DB)"
  exit 1
}
puts "eco_paths: decision path through _091956_/Y, $side, $corner"
report_checks -through [get_pins _091956_/Y] -path_delay $side -corner $corner -fields {slew cap fanout} \
  -digits 3 -format full_clock_expanded

# paths through the spares that the fix uses
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "eco_paths: [llength $used] spare outputs in use"
if {[llength $used]} {
  report_checks -through $used -path_delay $side -corner $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
  report_checks -through $used -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 3
}
