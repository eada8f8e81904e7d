read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source scripts/spare_places.tcl

# islands and registers
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    lappend members($island) [centre $inst]
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    lappend registers [centre $inst]
  }
}
if {[array size members] < 2 || ![llength $registers]} {
  puts "spare_distance_fails: FAIL [array size members] islands and [llength $registers] registers in $::env(CHECKED_DB)"
  exit 1
}
set islands {}
foreach island [array names members] {
  lappend islands [list {*}[centroid $members($island)] $island]
}

# worst distance without each island
# A register falls back to its second nearest island when its nearest is removed.
foreach register $registers {
  lassign $register x y
  set first Inf
  set second Inf
  foreach island $islands {
    set distance [expr {hypot([lindex $island 0] - $x, [lindex $island 1] - $y)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set nearest [lindex $island 2]
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  if {![info exists kept($nearest)] || $first > $kept($nearest)} {
    set kept($nearest) $first
  }
  if {![info exists fallback($nearest)] || $second > $fallback($nearest)} {
    set fallback($nearest) $second
  }
}
set removed ""
foreach island [array names members] {
  set worst [expr {[info exists fallback($island)] ? $fallback($island) : 0.0}]
  foreach other [array names kept] {
    if {$other ne $island} {
      set worst [expr {max($worst, $kept($other))}]
    }
  }
  if {$removed eq "" || $worst > $raised} {
    set removed $island
    set raised $worst
  }
}

# copy without that island
# Its cells and nets are dont_touch, which odb enforces on removal too (ODB-0370, ODB-0372).
set nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_${removed}_*]
foreach name $nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_${removed}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach name $nets {
  odb::dbNet_destroy [$block findNet $name]
}
set broken $::env(CASE_DIR)/spare_island_removed.odb
file mkdir $::env(CASE_DIR)
write_db $broken
set expected [format %.1f [expr {$raised / $dbu}]]
puts "spare_distance_fails: island $removed removed, worst distance $expected um expected"

# the check must fail on it
set status [catch {
  exec env CHECKED_DB=$broken openroad -no_init -exit -threads 1 scripts/spare_distance.tcl
} output]
regsub {\nchild process exited abnormally$} $output {} output
puts $output
if {!$status || ![regexp {spare_distance: FAIL worst distance ([0-9.]+) um} $output -> distance_um]} {
  puts "spare_distance_fails: FAIL the check passed a copy without island $removed, worst $expected um"
  exit 1
}
puts "spare_distance_fails: PASS the check caught $distance_um um without island $removed"

