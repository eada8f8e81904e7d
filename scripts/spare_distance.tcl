# A register should find an island within 150 um, of the order of the longest wire a metal fix
# can add without a repeater at 133 MHz.
set limit_um 150.0
set failures 0

proc fail {message} {
  puts "spare_distance: FAIL $message"
  incr ::failures
}

proc stop {message} {
  puts "spare_distance: FAIL $message"
  exit 1
}

if {![info exists ::env(CHECKED_DB)] || ![file exists $::env(CHECKED_DB)]} {
  stop "no database to check"
}
read_db $::env(CHECKED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# island mixes, by kind and master family
# An island with a multiplexer is a full one, any other a small one.
set mixes {
  full {
    inv_0 sg13g2_inv
    inv_1 sg13g2_inv
    nand2 sg13g2_nand2
    nor2 sg13g2_nor2
    a21oi sg13g2_a21oi
    mux2 sg13g2_mux2
    xor2 sg13g2_xor2
    buf2 sg13g2_buf
    buf8 sg13g2_buf
    flop sg13g2_sdfrbpq
  }
  small {
    inv_0 sg13g2_inv
    nand2 sg13g2_nand2
    nor2 sg13g2_nor2
    buf2 sg13g2_buf
    flop sg13g2_sdfrbpq
  }
}
set mix [dict get $mixes full]

source [file join [file dirname [info script]] spare_places.tcl]

# islands and registers
set registers {}
set gates 0
set used_gates 0
set ties 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match spare_* $name]} {
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      lappend registers [list {*}[centre $inst] $name]
    }
    continue
  }
  if {![regexp {^spare_(\d+)_(\w+)$} $name -> island kind]} {
    fail "$name does not parse as spare_<island>_<kind>"
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  lappend members($island) [centre $inst]
  if {[regexp {^tie(lo_\d+|hi)$} $kind]} {
    if {![string match sg13g2_tie* [$master getName]]} {
      fail "$name is a [$master getName], not a tie cell"
    }
    incr ties
    continue
  }
  if {![dict exists $mix $kind]} {
    fail "$name is of no kind in the mix"
    continue
  }
  if {![regexp "^[dict get $mix $kind]_\\d+\$" [$master getName]]} {
    fail "$name is a [$master getName], not a [dict get $mix $kind]"
    continue
  }
  dict set found $island $kind 1
  incr gates

  # A spare that a fix uses drives a net and has no input left on a tie cell.
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      set used 1
    }
  }
  if {$used} {
    incr used_gates
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] eq "OUTPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] of a used spare is unconnected"
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          fail "$name/[[$iterm getMTerm] getName] of a used spare is still tied"
        }
      }
    }
    continue
  }

  # inputs from tie cells, the flop's clock from a clock net, outputs free
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        fail "$pin drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      fail "$pin is unconnected"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {($driver eq "" && ![llength [$net getBTerms]]) || ($driver ne "" && [string match sg13g2_tie* [$driver getName]])} {
        fail "$pin is on [$net getName], which no clock drives"
      }
    } elseif {$driver eq "" || ![string match sg13g2_tie* [$driver getName]]} {
      fail "$pin is not driven by a tie cell"
    }
  }
}
if {![array size members]} {
  stop "no spare island in $::env(CHECKED_DB)"
}
if {![llength $registers]} {
  stop "no register in $::env(CHECKED_DB)"
}

# positions
set islands {}
set full_islands {}
foreach island [lsort -dictionary [array names members]] {
  set island_kind [expr {[dict exists $found $island mux2] ? "full" : "small"}]
  set island_mix [dict get $mixes $island_kind]
  foreach {kind family} $island_mix {
    if {![dict exists $found $island $kind]} {
      fail "$island_kind island $island lacks its $kind"
    }
  }
  foreach kind [dict keys [dict get $found $island]] {
    if {![dict exists $island_mix $kind]} {
      fail "$island_kind island $island holds a $kind"
    }
  }
  lappend islands [list {*}[centroid $members($island)] $island]
  if {$island_kind eq "full"} {
    lappend full_islands [lindex $islands end]
  }
}
if {![llength $full_islands]} {
  fail "no full island"
}

# nearest island of each register
set worst -1.0
foreach register $registers {
  lassign $register x y name
  set best Inf
  foreach island $islands {
    set distance [expr {hypot([lindex $island 0] - $x, [lindex $island 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $island
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_register $name
    set worst_island $nearest
  }
}
set worst_um [expr {$worst / $dbu}]

# nearest full island, for a fix that needs a multiplexer, an XOR or a strong driver
set worst_full -1.0
foreach register $registers {
  lassign $register x y name
  set best Inf
  foreach island $full_islands {
    set best [expr {min($best, hypot([lindex $island 0] - $x, [lindex $island 1] - $y))}]
  }
  if {$best > $worst_full} {
    set worst_full $best
    set worst_full_register $name
  }
}

lassign $worst_island island_x island_y island
puts [format "spare_distance: %d islands, %d spare gates, %d of them used by a fix, %d tie cells, %d registers" \
  [llength $islands] $gates $used_gates $ties [llength $registers]]
puts [format "spare_distance: worst %.1f um from %s to island %s at (%.2f, %.2f)" $worst_um \
  $worst_register $island [expr {$island_x / $dbu}] [expr {$island_y / $dbu}]]
puts [format "spare_distance: %d full islands, worst %.1f um from %s to a full island" \
  [llength $full_islands] [expr {$worst_full / $dbu}] $worst_full_register]
if {$worst_um > $limit_um} {
  fail [format "worst distance %.1f um, over %.0f um" $worst_um $limit_um]
}
if {$failures} {
  exit 1
}
puts [format "spare_distance: PASS worst distance %.1f um, at most %.0f um" $worst_um $limit_um]
