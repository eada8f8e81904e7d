package require json
set handoff $::env(HANDOFF_DIR)
set report_path $::env(SIGNOFF_REPORT)

# The grid was sized from the sign-off's power figure, so a view set without it is incomplete.
if {![file exists $report_path]} {
  error "handoff_power: no sign-off report $report_path"
}
set report_file [open $report_path]
set figures [dict get [json::json2dict [read $report_file]] figures]
close $report_file
if {![dict exists $figures power_mw]} {
  error "handoff_power: $report_path has no power_mw, so the power check did not run"
}

set power [open $handoff/current_fw_power.txt w]
puts $power [format "power_mw %.3f" [dict get $figures power_mw]]
foreach figure {internal_power_mw switching_power_mw leakage_power_mw macro_power_mw workload_ns} {
  if {[dict exists $figures $figure]} {
    puts $power [format "%s %.3f" $figure [dict get $figures $figure]]
  }
}
puts $power "report $report_path"
close $power
