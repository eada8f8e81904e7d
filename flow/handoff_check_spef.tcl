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
# Only the clock tree's dummy loads, whose outputs are left open, and tie cells whose net has no
# load left, since a metal fix took their spares' inputs, may go without parasitics: a net of one
# pin has no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set failures {}
set open_outputs 0
set unloaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    # an input port, whose net has loads
    lappend failures $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    incr open_outputs
  } elseif {[llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]
            && [string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend unloaded $name
  } else {
    lappend failures $name
  }
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
  lappend failures "partially annotated drivers"
}

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

puts "check_spef: [llength $failures] drivers without parasitics, $open_outputs open outputs,\
  [llength $unloaded] tie cells without a load[expr {[llength $unloaded] ? " ([join $unloaded {, }])" : ""}]"
if {[llength $failures]} {
  error "check_spef: FAIL $corner: [join [lrange $failures 0 9] {, }]"
}
puts "check_spef: PASS $corner"
