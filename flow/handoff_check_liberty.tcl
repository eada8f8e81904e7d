set flow_dir $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
set corners $::env(CORNERS)
read_db $flow_dir/final.odb
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
set failures {}

# The arcs are read from the text as write_timing_model lays it out, since OpenSTA's Tcl arc
# objects crash on this model. Each gives the first value of its first table.
proc arcs {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach chunk [lrange [split [string map [list "pin(\"" \x01] $text] \x01] 1 end] {
    set pin [string range $chunk 0 [string first \" $chunk]-1]
    foreach {timing related type table} [regexp -all -inline \
      {related_pin : "([^"]+)";\s*timing_type : (\w+);\s*\w+\(\w+\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.]+)} $chunk] {
      dict set found "$pin $related $type" $table
    }
  }
  return $found
}

# Each view is read as the chip reads it, and holds every port of the block.
foreach corner $corners {
  set path $handoff/current_fw_$corner.lib
  read_liberty $path
  set arcs($corner) [arcs $path]
  set file [open $path]
  set pins [regexp -all -inline {pin\("([^"]+)"\)} [read $file]]
  close $file
  set pins [lmap {group pin} $pins {set pin}]
  foreach port $ports {
    if {$port ni $pins} {
      lappend failures "$corner has no pin $port"
    }
  }
}

# arcs of a few ports
# The fast view must give the fastest clock to output. With several corners in one session the
# model took the slow corner's instead.
set sampled {
  {s_axis_tvalid clk_fw setup_rising}
  {s_axis_tvalid clk_fw hold_rising}
  {bus_in[0] clk_bus setup_rising}
  {bus_in[0] clk_bus hold_rising}
  {m_axis_tvalid clk_fw rising_edge}
  {verdict_valid clk_fw rising_edge}
  {bus_out[0] clk_bus rising_edge}
}
set columns "%-40s[string repeat { %10s} [llength $corners]]"
puts [format $columns arc {*}$corners]
foreach arc $sampled {
  set values {}
  foreach corner $corners {
    if {![dict exists $arcs($corner) $arc]} {
      lappend failures "$corner has no arc $arc"
      lappend values -
    } else {
      lappend values [dict get $arcs($corner) $arc]
    }
  }
  puts [format $columns $arc {*}$values]
}
foreach arc $sampled {
  if {[lindex $arc 2] ne "rising_edge"} continue
  set last ""
  foreach corner [lreverse $corners] {
    if {![dict exists $arcs($corner) $arc]} continue
    set value [dict get $arcs($corner) $arc]
    if {$last ne "" && $value <= $last} {
      lappend failures "$arc is $value ns at $corner, not above the faster corner's $last ns"
    }
    set last $value
  }
}

if {[llength $failures]} {
  error "check_liberty: FAIL [join $failures {; }]"
}
puts "check_liberty: PASS [llength $ports] pins and the sampled arcs at $corners"
