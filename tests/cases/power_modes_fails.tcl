package require json

# Each case runs the power and drop check on a broken copy of the two runs' reports and wants it to
# fail in the expected way. Every case runs; the script fails if any case let the check pass.
lassign $argv peak_run msgrate_run case_dir
set broken $case_dir/power_modes
file delete -force $broken
file mkdir $broken/peak $broken/msgrate
set misses {}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

proc run_check {} {
  set status [catch {exec tclsh scripts/power_modes.tcl $::broken/peak $::broken/msgrate} output]
  regsub {\nchild process exited abnormally$} $output {} output
  puts $output
  return [list $status $output]
}

# msgrate's report with its power set to a new figure
set pattern {("power_mw": \{\s*"value": )([0-9.eE+-]+)}
set msgrate_report [read_text $msgrate_run/report.json]
if {![regexp $pattern $msgrate_report -> prefix msgrate_power]} {
  puts "power_modes_fails: FAIL $msgrate_run/report.json has no power_mw to change"
  exit 1
}
proc broken_msgrate {power} {
  regsub $::pattern $::msgrate_report "\\1$power" report
  write_text $::broken/msgrate/report.json $report
}
file copy $peak_run/report.json $broken/peak/report.json

# case 1: msgrate power tripled
set tripled [expr {3.0 * $msgrate_power}]
broken_msgrate $tripled
lassign [run_check] status output
if {!$status || ![regexp [format {FAIL test=peak \S+ drop [0-9.]+ %% at %.1f mW} $tripled] $output]} {
  puts "power_modes_fails: FAIL the check passed a msgrate power of $tripled mW"
  lappend misses tripled
}

# case 2: msgrate power at twice the figure at which the peak run's worst drop, scaled to it, meets
# its bar. The figure follows the peak run's own drop, so a better grid does not make this case pass.
set peak_report [json::json2dict [read_text $peak_run/report.json]]
set peak_power [dict get $peak_report checks power figures power_mw value]
set raised 0.0
foreach item [dict get $peak_report checks ir items] {
  if {![regexp {^drop/} [dict get $item name]]} continue
  if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\)} [dict get $item text] -> value bar]} {
    puts "power_modes_fails: FAIL [dict get $item name] not understood: [dict get $item text]"
    exit 1
  }
  if {$value > 0} {
    set raised [expr {max($raised, 2.0 * $peak_power * $bar / $value)}]
  }
}
if {$raised == 0.0} {
  puts "power_modes_fails: FAIL $peak_run/report.json has no drop to scale"
  exit 1
}
broken_msgrate $raised
lassign [run_check] status output
if {!$status || ![regexp [format {FAIL test=peak \S+ drop [0-9.]+ %% at %.1f mW} $raised] $output]} {
  puts "power_modes_fails: FAIL the check passed a msgrate power of $raised mW"
  lappend misses raised
}

# case 3: msgrate report missing
file delete $broken/msgrate/report.json
lassign [run_check] status output
if {!$status || ![string match "*test=msgrate run has no report.json*" $output]} {
  puts "power_modes_fails: FAIL the check passed without the msgrate report"
  lappend misses missing
}

if {[llength $misses]} {
  puts "power_modes_fails: FAIL [llength $misses] of 3 cases passed the check: [join $misses {, }]"
  exit 1
}
puts "power_modes_fails: PASS the check caught a tripled and a raised msgrate power and a missing report"
