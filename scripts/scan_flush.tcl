set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set scan_dir $::env(SCAN_DIR)

proc fail {message} {
  puts "scan_flush: FAIL $message"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers, delay cells and inverters are passed through on the chain and on the clock, and the
# inverters are counted.
proc through {cell} {
  if {![regexp {^sg13g2_(buf|dly\w*|inv)_} [[$cell getMaster] getName] -> kind]} {
    return ""
  }
  list [pin_net $cell A] [expr {$kind eq "inv"}]
}

# clock tree of a clock pin's net: the first cell that is not a buffer or an inverter, and
# whether the clock arrives inverted
set trees {}
proc clock_tree {net} {
  set start $net
  if {[dict exists $::trees $start]} {
    return [dict get $::trees $start]
  }
  set inverted 0
  set root unconnected
  while {$net ne "NULL"} {
    set cell [driver $net]
    if {[llength [$net getBTerms]] || $cell eq ""} {
      set root [$net getName]
      break
    }
    set step [through $cell]
    if {$step eq ""} {
      set root [$cell getName]
      # The tree builder copies a clock mux as clone_N_NAME, one copy for each part of its tree
      # (the bus clock mux in run r22). A copy passes the same clocks as NAME in every mode, so
      # its registers share NAME's root.
      if {[regexp {^clone_\d+_(.+)$} $root -> original]} {
        set source [[ord::get_db_block] findInst $original]
        if {$source ne "NULL" && [$source getMaster] eq [$cell getMaster]} {
          set root $original
        }
      }
      break
    }
    lassign $step net inversion
    set inverted [expr {$inverted ^ $inversion}]
  }
  dict set ::trees $start [list $root $inverted]
  list $root $inverted
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_verilog $::env(NETLIST)
link_design current_fw
set block [ord::get_db_block]

# Verilog keeps instances and nets in one name space, so simulators and Yosys reject an instance
# named like a net. The simulated copy gets the instance renamed.
set clashes 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    incr clashes
    $inst rename [$inst getName]_cell
  }
}
if {$clashes} {
  fail "$clashes instances have the name of a net, which is not legal Verilog"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    lappend scan_flops [$inst getName]
  }
}
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
if {![llength $chains] || ![llength $scan_flops]} {
  fail "no scan_out ports or no scan flops in $::env(NETLIST)"
}

# chains from scan_out back to scan_in
set plusargs {}
set chained {}
foreach chain $chains {
  set cells {}
  set inverted 0
  set source ""
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  while {$source eq ""} {
    set cell [expr {$net eq "NULL" ? "" : [driver $net]}]
    if {$net eq "NULL"} {
      set source "no net"
    } elseif {[llength $cells] > [llength $scan_flops]} {
      set source "a loop"
    } elseif {[set port [lsearch -inline -regexp [lmap bterm [$net getBTerms] {$bterm getName}] {^scan_in\[}]] ne ""} {
      set source $port
    } elseif {$cell eq ""} {
      set source "the undriven net [$net getName]"
    } elseif {[$cell findITerm SCD] ne "NULL"} {
      set cells [linsert $cells 0 $cell]
      set net [pin_net $cell SCD]
    } elseif {[$cell findITerm GATE_N] ne "NULL" || [$cell findITerm GATE] ne "NULL"} {
      set cells [linsert $cells 0 $cell]
      set net [pin_net $cell D]
    } elseif {[set step [through $cell]] ne ""} {
      lassign $step net inversion
      set inverted [expr {$inverted ^ $inversion}]
    } else {
      set source "[[$cell getMaster] getName] [$cell getName]"
    }
  }
  if {$source ne "scan_in\[$chain\]"} {
    set first [expr {[llength $cells] ? [[lindex $cells 0] getName] : "scan_out\[$chain\]"}]
    fail "chain $chain does not reach scan_in\[$chain\]: $first takes its scan data from $source"
  }

  # lockup latches
  # A rising-edge flop that feeds a flop on another clock tree does so through a latch that is
  # transparent while the launching clock is low. The latch passes the bit within the same
  # cycle, so the chain's length in shift cycles is its number of flops.
  set flops 0
  set lockups 0
  set stages {}
  set previous ""
  foreach cell $cells {
    set name [$cell getName]
    if {[$cell findITerm SCD] eq "NULL"} {
      incr lockups
      set enable [clock_tree [pin_net $cell [expr {[$cell findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE"}]]]
      if {[$cell findITerm GATE_N] eq "NULL"} {
        lset enable 1 [expr {![lindex $enable 1]}]
      }
      if {$previous eq "" || [$previous findITerm SCD] eq "NULL"} {
        fail "chain $chain: lockup $name does not follow a flop"
      } elseif {$enable ne [clock_tree [pin_net $previous CLK]]} {
        fail "chain $chain: lockup $name is not open while the clock of [$previous getName] is low"
      }
      set previous $cell
      continue
    }
    incr flops
    dict incr chained $name
    if {[regexp {sync\.first\$} $name]} {
      lappend stages "$name (flop $flops)"
    }
    set tree [clock_tree [pin_net $cell CLK]]
    if {[lindex $tree 1]} {
      fail "chain $chain: $name is clocked on the falling edge"
    }
    if {$previous ne "" && [$previous findITerm SCD] ne "NULL"
        && [lindex [clock_tree [pin_net $previous CLK]] 0] ne [lindex $tree 0]} {
      fail "chain $chain: no lockup between [$previous getName] ([lindex [clock_tree [pin_net $previous CLK]] 0]) and $name ([lindex $tree 0])"
    }
    set previous $cell
  }

  # A synchronizer's first stage may only feed its second stage.
  set last [expr {$previous eq "" ? "" : [$previous getName]}]
  if {[regexp {sync\.first\$} $last]} {
    fail "chain $chain ends on the synchronizer first stage $last"
  }

  set first [expr {[llength $cells] ? [[lindex $cells 0] getName] : ""}]
  puts [format "chain %d: %d flops, %d lockups, %d shift cycles%s, first %s, last %s" $chain $flops \
    $lockups $flops [expr {$inverted ? ", inverted" : ""}] $first $last]
  foreach stage $stages {
    puts "chain $chain: synchronizer first stage $stage"
  }
  lappend plusargs "+length$chain=$flops" "+inverted$chain=$inverted"
}

# coverage
# Spare flops (spare_*) stay out of the chains, which leaves their outputs unloaded. A spare flop
# that a metal fix has put to use, with its D off the tie net, stays out of the chains too, and
# is named here as a functional flop that no chain reaches.
set missing 0
set spares 0
set used_spares {}
foreach name $scan_flops {
  if {[string match spare_* $name]} {
    incr spares
    if {[dict exists $chained $name]} {
      fail "the spare $name is in a chain"
    }
    set d [pin_net [[ord::get_db_block] findInst $name] D]
    if {$d ne "NULL" && ![regexp {^spare_\d+_low} [$d getName]]} {
      lappend used_spares $name
    }
  } elseif {![dict exists $chained $name]} {
    incr missing
  } elseif {[dict get $chained $name] > 1} {
    fail "$name is in more than one chain"
  }
}
set functional [expr {[llength $scan_flops] - $spares}]
if {$missing} {
  fail "$missing of $functional scan flops are in no chain"
}
puts "scan_flush: [llength $chains] chains, [expr {$functional - $missing}] of $functional scan flops, $spares spare flops"
puts "scan_flush: [llength $used_spares] spare flops in functional use outside the chains[expr {[llength $used_spares] ? ": [join $used_spares {, }]" : ""}]"

file mkdir $scan_dir
write_verilog $scan_dir/flush.v.new
set file [open $scan_dir/lengths.args w]
puts $file [join $plusargs \n]
close $file
