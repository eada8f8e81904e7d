package require json

# The drop of each run is scaled to the larger of the two powers and held to the sign-off's bar.
lassign $argv peak_run msgrate_run
set failures 0

proc fail {message} {
  puts "power_modes: FAIL $message"
  incr ::failures
}

proc stop {message} {
  puts "power_modes: FAIL $message"
  exit 1
}

# power and drop of each run
set runs [list test=peak $peak_run test=msgrate $msgrate_run]
set nets {}
set largest 0.0
foreach {workload run} $runs {
  if {$run eq "" || ![file exists $run/report.json]} {
    stop "the $workload run has no report.json ($run)"
  }
  set stream [open $run/report.json]
  set report [json::json2dict [read $stream]]
  close $stream

  foreach check {power ir} {
    if {![dict exists $report checks $check status]} {
      stop "$run/report.json has no $check check"
    }
  }
  if {[dict get $report checks power status] ne "pass"} {
    stop "the power check of $run did not pass"
  }
  if {[dict get $report checks ir status] ni {pass fail}} {
    stop "the ir check of $run did not finish"
  }

  set run_workload ""
  foreach item [dict get $report checks power items] {
    regexp {on the run ([^,]+),} [dict get $item text] -> run_workload
  }
  if {$run_workload ne $workload} {
    stop "$run ran '$run_workload', not $workload"
  }
  set power($workload) [dict get $report checks power figures power_mw value]
  set largest [expr {max($largest, $power($workload))}]

  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> net]} continue
    if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\)} [dict get $item text] -> value bar]} {
      stop "$run: $name not understood: [dict get $item text]"
    }
    set drop($workload,$net) $value
    set limit($net) $bar
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
if {![llength $nets]} {
  stop "no drop/NET item in either run"
}

# side by side
puts [format "power_modes: %-13s %9s  %-22s %s" run power_mw "drop % ([join $nets {, }])" \
  [format "at %.1f mW" $largest]]
foreach {workload run} $runs {
  set measured {}
  set scaled {}
  foreach net $nets {
    if {![info exists drop($workload,$net)]} {
      stop "the $workload run has no drop on $net"
    }
    set at_largest [expr {$drop($workload,$net) * $largest / $power($workload)}]
    lappend measured [format %.3f $drop($workload,$net)]
    lappend scaled [format %.3f $at_largest]
    if {$at_largest > $limit($net)} {
      lappend over [format "%s %s drop %.3f %% at %.1f mW, over %s %%" \
        $workload $net $at_largest $largest $limit($net)]
    }
  }
  puts [format "power_modes: %-13s %9.1f  %-22s %s" $workload $power($workload) [join $measured {, }] \
    [join $scaled {, }]]
}

if {[info exists over]} {
  foreach line $over {
    fail $line
  }
  exit 1
}
puts [format "power_modes: PASS both runs within the drop limit at %.1f mW" $largest]
