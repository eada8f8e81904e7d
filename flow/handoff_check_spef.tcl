source flow/handoff_corners.tcl
set corner $::env(CORNER)
define_corners $corner
read_corner_liberty $corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_verilog $handoff/current_fw.v
link_design current_fw
read_spef $handoff/current_fw_$corner.spef
read_sdc $handoff/current_fw_func.sdc

# annotation
# Only the clock tree's dummy loads, whose outputs are left open, may go without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set failures {}
set open_outputs 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[[get_pins $name] net] ne "NULL"} {
    lappend failures $name
  } else {
    incr open_outputs
  }
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
  lappend failures "partially annotated drivers"
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

puts "check_spef: [llength $failures] drivers without parasitics, $open_outputs open outputs"
if {[llength $failures]} {
  error "check_spef: FAIL $corner: [join [lrange $failures 0 9] {, }]"
}
puts "check_spef: PASS $corner"
