package require json
set handoff $::env(HANDOFF_DIR)
set report_path $::env(SIGNOFF_REPORT)
set msgrate_path $::env(MSGRATE_REPORT)
set density_path $::env(CURRENT_DENSITY_LOG)

proc stop {message} {
  error "handoff_power: $message"
}

# The grid was sized from the sign-off's power figures, so a view set without them is incomplete.
# Every figure is read from the runs' own output, and a missing one stops the step.
proc read_run {path} {
  if {![file exists $path]} {
    stop "no sign-off report $path"
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  foreach check {power ir} {
    if {![dict exists $report checks $check status] || [dict get $report checks $check status] ni {pass fail}} {
      stop "$path has no finished $check check"
    }
  }
  set figures [dict get $report checks power figures]
  if {![dict exists $figures power_mw value]} {
    stop "$path has no power_mw, so the power check did not run"
  }
  set run [dict create report $path]
  foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw} {
    if {![dict exists $figures $name value]} {
      stop "$path has no $name"
    }
    dict set run $name [dict get $figures $name value]
  }

  # workload, mode, corner and window
  foreach item [dict get $report checks power items] {
    regexp {on the run ([^,]+), mode ([^,]+), corner (\S+)$} [dict get $item text] -> workload mode corner
  }
  foreach note [dict get $report checks power notes] {
    regexp {^activity is counted from ([0-9.]+) to ([0-9.]+) ns} $note -> from to
  }
  foreach name {workload mode corner from to} {
    if {![info exists $name]} {
      stop "$path does not give the power run's $name"
    }
    dict set run $name [set $name]
  }

  # worst static drop of each rail at the run's power
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> net]} {
      if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.*)$} [dict get $item text] -> \
        percent limit millivolts place]} {
        stop "$path: drop/$net not understood: [dict get $item text]"
      }
      dict set run drop $net [list $percent $limit $place]
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $run drop $net]} {
      stop "$path has no drop on $net"
    }
  }

  # supply of the drop analysis
  set ir_log [file dirname $path]/ir/VDD.log
  if {![file exists $ir_log]} {
    stop "no $ir_log"
  }
  set stream [open $ir_log]
  set found [regexp -line {^Supply voltage\s*:\s*(\S+) V} [read $stream] -> volts]
  close $stream
  if {!$found || $volts <= 0} {
    stop "$ir_log gives no supply voltage"
  }
  dict set run volts $volts
  return $run
}

set peak [read_run $report_path]
set msgrate [read_run $msgrate_path]
foreach name {mode corner volts} {
  if {[dict get $peak $name] ne [dict get $msgrate $name]} {
    stop "the runs differ in $name: [dict get $peak $name] and [dict get $msgrate $name]"
  }
}
set largest [expr {max([dict get $peak power_mw], [dict get $msgrate power_mw])}]

# current density
# The per-layer table of scripts/current_density.tcl, with currents scaled to the margin times
# the larger power. A table for other powers than the reports' is stale.
if {![file exists $density_path]} {
  stop "no current density output $density_path"
}
set stream [open $density_path]
set density_text [read $stream]
close $stream
set margin ""
foreach {line workload power scale} [regexp -all -inline -line \
  {^current_density: (\S+) at ([0-9.]+) mW, currents scaled by ([0-9.]+)$} $density_text] {
  foreach run [list $peak $msgrate] {
    if {[dict get $run workload] eq $workload && abs([dict get $run power_mw] - $power) > 0.05} {
      stop "$density_path has $workload at $power mW, the report [dict get $run power_mw] mW"
    }
  }
  if {$margin eq "" || $scale < $margin} {
    set margin $scale
  }
}
set layers {}
foreach {line layer ratio current amount unit place net workload} [regexp -all -inline -line \
  {^current_density: (?:FAIL )?(\S+)\s+([0-9.]+)\s+([0-9.]+) mA over ([0-9.]+) (um|cuts) at (\([^)]*\)) on (\S+), (\S+)$} \
  $density_text] {
  dict set layers $layer [list $ratio $current $amount $unit $place $net $workload]
}
if {$margin eq "" || ![llength $layers] || ![regexp -line {^current_density: (PASS|\d+ layers over)} $density_text]} {
  stop "$density_path holds no finished current density table"
}
set worst_layer ""
dict for {layer figures} $layers {
  if {$worst_layer eq "" || [lindex $figures 0] > [lindex [dict get $layers $worst_layer] 0]} {
    set worst_layer $layer
  }
}

# Static drop is linear in the current, so each run's drop is scaled to the margin times the
# larger power.
set worst_drop ""
foreach run [list $peak $msgrate] {
  foreach net {VDD VSS} {
    lassign [dict get $run drop $net] percent limit place
    set scaled [expr {$percent * $margin * $largest / [dict get $run power_mw]}]
    if {$worst_drop eq "" || $scaled > [lindex $worst_drop 0]} {
      set worst_drop [list $scaled $net [dict get $run workload] [expr {$limit * $margin}]]
    }
  }
}

# power figure file
set volts [dict get $peak volts]
set lines [list \
  [list workload [dict get $peak workload]] \
  [list mode [dict get $peak mode]] \
  [list corner [dict get $peak corner]] \
  [list from_ns [dict get $peak from]] \
  [list to_ns [dict get $peak to]] \
  [list supply_v [format %.3f $volts]]]
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw} {
  lappend lines [list $name [format %.3f [dict get $peak $name]]]
}
set current [expr {[dict get $peak power_mw] / $volts}]
lappend lines [list vdd_current_ma [format %.3f $current]] [list vss_current_ma [format %.3f $current]]
foreach net {VDD VSS} {
  lassign [dict get $peak drop $net] percent limit place
  lappend lines [list [string tolower $net]_drop_mv [format %.3f [expr {$percent / 100 * $volts * 1000}]]]
  lappend lines [list [string tolower $net]_drop_pct [format %.4f $percent]]
}
lappend lines \
  [list msgrate_workload [dict get $msgrate workload]] \
  [list msgrate_from_ns [dict get $msgrate from]] \
  [list msgrate_to_ns [dict get $msgrate to]] \
  [list msgrate_power_mw [format %.3f [dict get $msgrate power_mw]]] \
  [list msgrate_current_ma [format %.3f [expr {[dict get $msgrate power_mw] / $volts}]]]
foreach net {VDD VSS} {
  lassign [dict get $msgrate drop $net] percent
  lappend lines [list msgrate_[string tolower $net]_drop_mv [format %.3f [expr {$percent / 100 * $volts * 1000}]]]
}
lassign $worst_drop scaled net workload limit
lappend lines \
  [list margin [format %.3f $margin]] \
  [list margin_current_ma [format %.3f [expr {$margin * $largest / $volts}]]] \
  [list margin_drop_mv [format %.3f [expr {$scaled / 100 * $volts * 1000}]]] \
  [list margin_drop_pct [format %.4f $scaled]] \
  [list margin_drop_limit_pct [format %.2f $limit]] \
  [list margin_drop_of "$net $workload"]
lassign [dict get $layers $worst_layer] ratio current amount unit place net workload
lappend lines \
  [list current_density [format %.3f $ratio]] \
  [list current_density_of "$worst_layer $current mA over $amount $unit at $place on $net, $workload"]
dict for {layer figures} $layers {
  lappend lines [list current_density_$layer [format %.3f [lindex $figures 0]]]
}
lappend lines [list report [dict get $peak report]] [list msgrate_report [dict get $msgrate report]] \
  [list current_density_log $density_path]

set power [open $handoff/current_fw_power.txt w]
foreach line $lines {
  puts $power [join $line " "]
}
close $power
puts "handoff_power: [llength $lines] figures written to $handoff/current_fw_power.txt"
