lassign $argv peak_run msgrate_run case_dir
set broken $case_dir/power_modes
file delete -force $broken
file mkdir $broken/peak $broken/msgrate

# msgrate power tripled
file copy $peak_run/report.json $broken/peak/report.json
set stream [open $msgrate_run/report.json]
set report [read $stream]
close $stream
set pattern {("power_mw": \{\s*"value": )([0-9.eE+-]+)}
if {![regexp $pattern $report -> prefix power]} {
  puts "power_modes_fails: FAIL $msgrate_run/report.json has no power_mw to change"
  exit 1
}
set tripled [expr {3.0 * $power}]
regsub $pattern $report "\\1$tripled" report
set stream [open $broken/msgrate/report.json w]
puts -nonewline $stream $report
close $stream

set status [catch {exec tclsh scripts/power_modes.tcl $broken/peak $broken/msgrate} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {!$status || ![regexp [format {FAIL test=peak \S+ drop [0-9.]+ %% at %.1f mW} $tripled] $output]} {
  puts "power_modes_fails: FAIL the check passed a msgrate power of $tripled mW"
  exit 1
}

# msgrate report missing
file delete $broken/msgrate/report.json
set status [catch {exec tclsh scripts/power_modes.tcl $broken/peak $broken/msgrate} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {!$status || ![string match "*test=msgrate run has no report.json*" $output]} {
  puts "power_modes_fails: FAIL the check passed without the msgrate report"
  exit 1
}
puts "power_modes_fails: PASS the check caught a tripled msgrate power and a missing report"
