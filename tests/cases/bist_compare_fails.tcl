read_db $::env(CHECKED_DB)
set block [ord::get_db_block]

proc find_register {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "bist_compare_fails: no register $pattern"
}

# one expected bit taken straight from the controller, past its register beside the SRAM
set local [find_register $block {u_back.u_policy.u_way_0.bist_expected\[0\]*}]
set source [find_register $block {u_mbist.read_pattern\[0\]*}]
set source_net [[$source findITerm Q] getNet]
set loads {}
foreach iterm [[[$local findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $source_net
}
set broken $::env(FLOW_DIR)/tests/bist_compare_bypassed.odb
file mkdir [file dirname $broken]
write_db $broken

# the check must fail on it
set status [catch {
  exec env CHECKED_DB=$broken openroad -no_init -exit scripts/bist_compare.tcl
} output]
puts $output
if {!$status || [string first "u_back.u_policy.u_way_0.bist_fail" $output] < 0
    || [string first "is reached from u_mbist.read_pattern" $output] < 0} {
  puts "bist_compare_fails: FAIL the check passed a compare fed across the die"
  exit 1
}
puts "bist_compare_fails: PASS the check caught the bypassed register of u_back.u_policy.u_way_0"
