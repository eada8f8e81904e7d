# The current density check on broken copies of a run's current files: each copy changes the
# current of one element, and the check must fail on that element.
set run $::env(RUN)

# Copies the run's report and current files into CASE_DIR/NAME, with the current of the first
# element of NET that MATCH accepts (a command given the seven fields) set to AMPS, runs the
# check on the copy and returns the element's place and the check's output, with its status.
proc plant {name net match amps} {
  set broken $::env(CASE_DIR)/$name
  file delete -force $broken
  file mkdir $broken/ir
  file copy $::run/report.json $broken/report.json
  foreach path [glob $::run/ir/*.current.csv] {
    file copy $path $broken/ir/[file tail $path]
  }
  set input [open $::run/ir/$net.current.csv]
  set copy [open $broken/ir/$net.current.csv w]
  puts $copy [gets $input]
  set planted ""
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    if {$planted eq "" && [{*}$match $fields]} {
      set planted [format "(%.2f, %.2f)" [lindex $fields 1] [lindex $fields 2]]
      set line [join [lreplace $fields 6 6 $amps] ,]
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
  return [list $planted $status $output]
}

proc place_pattern {planted} {
  string map {( \\( ) \\) . \\.} $planted
}

# one TopMetal1 element of VDD at 1 A
proc topmetal1 {fields} {
  expr {[lindex $fields 0] eq "TopMetal1" && [lindex $fields 3] eq "TopMetal1"}
}
lassign [plant current_density VDD topmetal1 1.000e+00] planted status output
if {!$status || ![regexp "current_density: FAIL TopMetal1 \[^\n\]* at [place_pattern $planted] on VDD" $output]} {
  puts "current_density_fails: FAIL the check passed 1 A on TopMetal1 at $planted"
  exit 1
}
puts "current_density_fails: PASS the check caught 1 A on TopMetal1 at $planted"

# one Metal1 element of VSS that joins a cell to its rail, at 10 mA
# The check judges such an element at the rail's width; 10 mA over a rail of 0.44 um is far over
# the bar.
proc metal1_join {fields} {
  expr {[lindex $fields 0] eq "Metal1" && [lindex $fields 3] eq "Metal1" && [lindex $fields 2] != [lindex $fields 5]}
}
lassign [plant current_density_join VSS metal1_join 1.000e-02] planted status output
if {!$status || ![regexp "current_density: FAIL Metal1 \[^\n\]* at [place_pattern $planted] on VSS, \[^\n\]*, a cell's join" $output]} {
  puts "current_density_fails: FAIL the check passed 10 mA on a cell's Metal1 join at $planted"
  exit 1
}
puts "current_density_fails: PASS the check caught 10 mA on a cell's Metal1 join at $planted"
