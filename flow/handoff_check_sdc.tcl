source flow/handoff_corners.tcl
set mode $::env(MODE)
set corners $::env(CORNERS)
set checked $handoff/current_fw_$mode.sdc
set failures {}

# The constraints are read as the chip reads them, on the netlist with the parasitics of every
# corner. Any warning or error of the timer on the way is a fault.
define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
utl::redirectStringBegin
set read_failed [catch {
  read_verilog $handoff/current_fw.v
  link_design current_fw
  foreach corner $corners {
    read_spef -corner $corner $handoff/current_fw_$corner.spef
  }
  read_sdc $checked
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
} message]
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures [string trim $line]
  }
}
if {$read_failed} {
  error "check_sdc: FAIL $checked: [join [concat [list $message] $failures] {; }]"
}

# clocks
# Every clock of the source constraints is there with its period, propagated, and no other.
set clock_file [open constraints/current_fw_clocks.sdc]
set expected_clocks {}
foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } [read $clock_file]] {
  dict set expected_clocks $name $period
}
close $clock_file
if {![dict size $expected_clocks]} {
  error "check_sdc: no clocks in constraints/current_fw_clocks.sdc"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
dict for {name period} $expected_clocks {
  if {$name ni $clocks} {
    lappend failures "no clock $name"
    continue
  }
  set clock [get_clocks $name]
  if {abs([get_property $clock period] - $period) > 1e-4} {
    lappend failures "$name has a period of [get_property $clock period] ns instead of $period ns"
  }
  if {![get_property $clock is_propagated]} {
    lappend failures "$name is ideal"
  }
}
foreach name $clocks {
  if {![dict exists $expected_clocks $name]} {
    lappend failures "clock $name is not in the source constraints"
  }
}

# case analysis
# The mode's source constraints set the constants, and each pin that they name must hold its value.
set mode_file [open constraints/current_fw_$mode.sdc]
set mode_text [read $mode_file]
close $mode_file
set cases [regexp -all -inline -line {^set_case_analysis ([01]) \[(get_ports|get_pins) ([^\]]+)\]} $mode_text]
if {[llength $cases] / 4 != [regexp -all -line {^\s*set_case_analysis} $mode_text]} {
  error "check_sdc: a set_case_analysis of constraints/current_fw_$mode.sdc is not understood"
}
set held 0
foreach {line value command pattern} $cases {
  set objects [$command {*}$pattern]
  if {![llength $objects]} {
    lappend failures "no $command $pattern"
  }
  foreach object $objects {
    set pin [expr {$command eq "get_ports" ? [sta::get_port_pin $object] : $object}]
    set found [sta::pin_case_logic_value $pin]
    if {$found ne $value} {
      lappend failures "[get_full_name $object] is $found instead of $value"
    } else {
      incr held
    }
  }
}

puts "check_sdc: $mode, clocks [lsort $clocks], $held pins held by case analysis"
if {[llength $failures]} {
  error "check_sdc: FAIL $checked: [join [lrange $failures 0 9] {; }]"
}
puts "check_sdc: PASS $checked"
