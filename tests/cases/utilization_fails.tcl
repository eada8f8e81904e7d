read_db $::env(CHECKED_DB)
set block [ord::get_db_block]

# every standard cell placed twice
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set copy [odb::dbInst_create $block $master copy_[incr copies]]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
}
set broken $::env(CASE_DIR)/doubled_cells.odb
file mkdir $::env(CASE_DIR)
write_db $broken

# the check must fail on it
set status [catch {
  exec env CHECKED_DB=$broken openroad -no_init -exit -threads 1 scripts/utilization.tcl
} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {!$status || ![regexp {utilization: FAIL ([0-9.]+) % of the core} $output -> utilization_pct]} {
  puts "utilization_fails: FAIL the check passed a core with every cell doubled"
  exit 1
}
puts "utilization_fails: PASS the check caught $copies added cells at $utilization_pct %"
