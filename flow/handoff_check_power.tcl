set checked $::env(HANDOFF_DIR)/current_fw_power.txt
set failures {}

set text_fields {workload mode corner msgrate_workload margin_drop_of current_density_of report msgrate_report
  current_density_log}
set number_fields {from_ns to_ns supply_v power_mw internal_power_mw switching_power_mw leakage_power_mw
  macro_power_mw vdd_current_ma vss_current_ma vdd_drop_mv vdd_drop_pct vss_drop_mv vss_drop_pct msgrate_from_ns
  msgrate_to_ns msgrate_power_mw msgrate_current_ma msgrate_vdd_drop_mv msgrate_vss_drop_mv margin margin_current_ma
  margin_drop_mv margin_drop_pct margin_drop_limit_pct current_density}

if {![file exists $checked]} {
  error "check_power: FAIL no $checked"
}
set stream [open $checked]
set figures {}
set lines 0
while {[gets $stream line] >= 0} {
  incr lines
  if {![regexp {^(\w+) (.+)$} $line -> name value]} {
    lappend failures "line $lines not understood: $line"
  } elseif {[dict exists $figures $name]} {
    lappend failures "$name given twice"
  } else {
    dict set figures $name $value
  }
}
close $stream

# fields
foreach name [concat $text_fields $number_fields] {
  if {![dict exists $figures $name]} {
    lappend failures "no $name"
  }
}
foreach name $number_fields {
  if {[dict exists $figures $name] && ![string is double -strict [dict get $figures $name]]} {
    lappend failures "$name is not a number: [dict get $figures $name]"
  }
}
set layers 0
dict for {name value} $figures {
  if {[regexp {^current_density_(?!of$|log$)} $name]} {
    incr layers
    if {![string is double -strict $value]} {
      lappend failures "$name is not a number: $value"
    }
  }
}
if {!$layers} {
  lappend failures "no current density of any layer"
}

# The grid and the trunks are sized for 1.25 times the larger power of the two runs.
if {![llength $failures]} {
  foreach name {power_mw supply_v vdd_current_ma vss_current_ma msgrate_power_mw} {
    if {[dict get $figures $name] <= 0} {
      lappend failures "$name is [dict get $figures $name]"
    }
  }
  if {abs([dict get $figures margin] - 1.25) > 1e-6} {
    lappend failures "margin [dict get $figures margin] instead of 1.25"
  }
  if {[dict get $figures to_ns] <= [dict get $figures from_ns]} {
    lappend failures "window from [dict get $figures from_ns] to [dict get $figures to_ns] ns"
  }
  set current [expr {[dict get $figures power_mw] / [dict get $figures supply_v]}]
  if {abs([dict get $figures vdd_current_ma] - $current) > 0.01} {
    lappend failures "vdd_current_ma [dict get $figures vdd_current_ma] against $current from the power"
  }
}

puts "check_power: [dict size $figures] figures, $layers layers of current density"
if {[llength $failures]} {
  error "check_power: FAIL $checked: [join $failures {; }]"
}
puts "check_power: PASS $checked"
