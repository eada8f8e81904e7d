source flow/setup.tcl
read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "bist_compare: FAIL $message"
  incr ::failures
}

# fail flags
# Each SRAM's sticky fail flag must see the BIST controller only through registers beside it,
# so that no compare path crosses the die within one clock. The controller's clear is the one
# exception, since it reaches the flag through a single gate.
set flags {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {\.bist_fail(\$|\s|$)} [$inst getName]]} {
    lappend flags [$inst getName]
  }
}
if {[llength $flags] != 12} {
  fail "found [llength $flags] BIST fail flags, not 12"
}

foreach flag $flags {
  set starts [get_fanin -to [get_pins -of_objects [get_cells $flag] -filter "direction==input"] \
    -startpoints_only -only_cells]
  set names {}
  foreach start $starts {
    lappend names [get_full_name $start]
  }
  set names [lsort -unique $names]
  set local [regsub {\.bist_fail.*} $flag {}]
  if {![llength [lsearch -all -inline -glob $names "$local.*"]]} {
    fail "$flag has no register of its own SRAM group in its fan-in"
  }
  foreach name $names {
    if {[string match u_mbist.* $name] && ![string match u_mbist.bist_clear* $name]} {
      fail "$flag is reached from $name within one clock"
    }
  }
}

if {$failures} {
  exit 1
}
puts "bist_compare: PASS [llength $flags] fail flags, each fed from registers beside its SRAM"
