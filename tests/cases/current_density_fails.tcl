# one TopMetal1 element of VDD at 1 A
set run $::env(RUN)
set broken $::env(CASE_DIR)/current_density
file delete -force $broken
file mkdir $broken/ir
file copy $run/report.json $broken/report.json
foreach path [glob $run/ir/*.current.csv] {
  file copy $path $broken/ir/[file tail $path]
}
set input [open $run/ir/VDD.current.csv]
set copy [open $broken/ir/VDD.current.csv w]
puts $copy [gets $input]
set planted ""
while {[gets $input line] >= 0} {
  set fields [split $line ,]
  if {$planted eq "" && [lindex $fields 0] eq "TopMetal1" && [lindex $fields 3] eq "TopMetal1"} {
    set planted [format "(%.2f, %.2f)" [lindex $fields 1] [lindex $fields 2]]
    set line [join [lreplace $fields 6 6 1.000e+00] ,]
  }
  puts $copy $line
}
close $input
close $copy

# the check must fail on it
set status [catch {
  exec env SIGNOFF_RUNS=$broken openroad -no_init -exit -threads 1 scripts/current_density.tcl
} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {!$status || ![regexp "current_density: FAIL TopMetal1 \[^\n\]* at [string map {( \\( ) \\) . \\.} $planted] on VDD" $output]} {
  puts "current_density_fails: FAIL the check passed 1 A on TopMetal1 at $planted"
  exit 1
}
puts "current_density_fails: PASS the check caught 1 A on TopMetal1 at $planted"

# one Metal1 element of VSS that joins a cell to its rail, at 10 mA
# The check judges such an element at the rail's width; 10 mA over a rail of 0.44 um is far over
# the bar.
set broken $::env(CASE_DIR)/current_density_join
file delete -force $broken
file mkdir $broken/ir
file copy $run/report.json $broken/report.json
foreach path [glob $run/ir/*.current.csv] {
  file copy $path $broken/ir/[file tail $path]
}
set input [open $run/ir/VSS.current.csv]
set copy [open $broken/ir/VSS.current.csv w]
puts $copy [gets $input]
set planted ""
while {[gets $input line] >= 0} {
  set fields [split $line ,]
  if {$planted eq "" && [lindex $fields 0] eq "Metal1" && [lindex $fields 3] eq "Metal1"
      && [lindex $fields 2] != [lindex $fields 5]} {
    set planted [format "(%.2f, %.2f)" [lindex $fields 1] [lindex $fields 2]]
    set line [join [lreplace $fields 6 6 1.000e-02] ,]
  }
  puts $copy $line
}
close $input
close $copy
set status [catch {
  exec env SIGNOFF_RUNS=$broken openroad -no_init -exit -threads 1 scripts/current_density.tcl
} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {!$status || ![regexp "current_density: FAIL Metal1 \[^\n\]* at [string map {( \\( ) \\) . \\.} $planted] on VSS, \[^\n\]*, a cell's join" $output]} {
  puts "current_density_fails: FAIL the check passed 10 mA on a cell's Metal1 join at $planted"
  exit 1
}
puts "current_density_fails: PASS the check caught 10 mA on a cell's Metal1 join at $planted"
