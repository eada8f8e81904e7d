# copy with a spare that drives a net while its inputs are still tied
read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
file mkdir $::env(CASE_DIR)
set gate ""
set load ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(nand2|inv_0)$} [$inst getName] -> kind]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$output getNet] ne "NULL"} continue
  if {$kind eq "nand2" && $gate eq ""} {
    set gate $inst
  } elseif {$kind eq "inv_0" && $load eq ""} {
    set load $inst
  }
}
if {$gate eq "" || $load eq ""} {
  puts "spare_distance_fails: FAIL no free spare NAND and inverter in $::env(CHECKED_DB)"
  exit 1
}
$gate setDoNotTouch 0
$load setDoNotTouch 0
set net [odb::dbNet_create $block spare_distance_case]
[$gate findITerm Y] connect $net
set input [$load findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $net
set broken $::env(CASE_DIR)/spare_used_tied.odb
write_db $broken
set status [catch {
  exec env CHECKED_DB=$broken openroad -no_init -exit -threads 1 scripts/spare_distance.tcl
} output]
regsub {\nchild process exited abnormally$} $output {} output
if {!$status || ![regexp "spare_distance: FAIL [$gate getName]/A of a used spare is still tied" $output]} {
  puts $output
  puts "spare_distance_fails: FAIL the check passed [$gate getName] driving a net with its inputs tied"
  exit 1
}
puts "spare_distance_fails: PASS the check caught [$gate getName] driving a net with its inputs tied"
