source flow/setup.tcl
set eco_dir $flow_dir/eco
file mkdir $eco_dir

# start
# The fix is made on release 1.2's routed layout and on no other, since the gates it changes are
# found in that netlist.
set start_def $flow_dir/base/final.def
set digest_file [open eco/release_1_2_final_def.sha256]
set expected [lindex [read $digest_file] 0]
close $digest_file
set actual [lindex [exec sha256sum $start_def] 0]
if {$actual ne $expected} {
  error "spare_taps: $start_def has the digest $actual, not release 1.2's $expected"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_def $start_def
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "spare_taps: [$inst getName] has no output"
}

# session bits
# The zero test reads the issued operation's session ID, which is taken into the deciding
# register and, with the test's result, into session_given at the same edge. Each bit is taken
# from the net of its value with the most setup slack, the register's own or that of a buffer
# behind it. A tap is routed again whole, so a net whose wiring reaches Via4 or above is passed
# over, which would change the masks above Metal4.
#
# A bit listed in branch_bits is taken among up to two buffers or inverters behind the register,
# an inverted one through a spare inverter, keeps its wiring whatever its layers, and reaches its
# new load by a branch from its driver (flow/spare_route.py). So is a bit none of whose nets of
# its value is wired below Via4: in release 1.2's layout, issued[8], whose register's own net
# reaches Metal5 and has no buffer behind it. Release 1.3's fix lists no other: the list served
# a tap on the deciding register's bit 15 in trials e4e to e4i (run record e4).
set branch_bits {}

proc upper_nets {def_file} {
  set upper {}
  set name ""
  set file [open $def_file]
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    if {[regexp {^    - (\S+)} $line -> name]} continue
    if {[regexp {(Metal5|TopMetal|Via4|TopVia)} $line]} {
      dict set upper $name 1
    }
  }
  close $file
  return $upper
}
set upper [upper_nets $start_def]
set upper_file [open $eco_dir/upper_nets.txt w]
puts $upper_file [join [lsort [dict keys $upper]] \n]
close $upper_file

# The extraction rewrites the wires without their patches, so this session writes no layout. Its
# result reaches the timer only through a SPEF, and its slack is used to rank the taps alone.
set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $eco_dir/taps.spef
read_spef -corner slow $eco_dir/taps.spef
report_parasitic_annotation
report_worst_slack -max -digits 3

proc slack_through {net} {
  set path [lindex [find_timing_paths -corner slow -path_delay max -through [get_nets [$net getName]]] 0]
  get_property $path slack
}

set bits {}
set bit_report {}
foreach inst [$block getInsts] {
  if {![regexp {^u_back\.u_lookup\.issued\\\[(\d+)\\\]\$_DFF} [$inst getName] -> bit] || $bit > 15} continue
  set net [[$inst findITerm Q] getNet]
  # A bit with no such net falls back to a branch.
  foreach branch [lsort -unique [list [expr {$bit in $branch_bits}] 1]] {
    set candidates {}
    if {$branch || ![dict exists $upper [$net getName]]} {
      lappend candidates [list $net true [slack_through $net] [llength [$net getITerms]]]
    }
    set front [list [list $net true]]
    for {set depth 0} {$depth < ($branch ? 2 : 1)} {incr depth} {
      set next {}
      foreach item $front {
        lassign $item source source_polarity
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} continue
          set master [[[$iterm getInst] getMaster] getName]
          if {[string match sg13g2_buf_* $master]} {
            set polarity $source_polarity
          } elseif {$branch && [string match sg13g2_inv_* $master]} {
            set polarity inverted
            if {$source_polarity eq "inverted"} {
              set polarity true
            }
          } else {
            continue
          }
          set copy [output_net [$iterm getInst]]
          lappend next [list $copy $polarity]
          if {!$branch && [dict exists $upper [$copy getName]]} continue
          set pins [expr {[llength [$copy getITerms]] + ($polarity eq "inverted")}]
          lappend candidates [list $copy $polarity [slack_through $copy] $pins]
        }
      }
      set front $next
    }
    if {[llength $candidates]} break
  }
  if {![llength $candidates]} {
    error "spare_taps: bit $bit has no net of its value"
  }
  set best [lindex $candidates 0]
  foreach candidate [lrange $candidates 1 end] {
    lassign $candidate copy polarity slack pins
    set best_slack [lindex $best 2]
    if {$slack > $best_slack} {
      set best $candidate
    }
  }
  lassign $best copy polarity slack pins
  set mode [expr {$branch ? "branch" : "rerouted"}]
  dict set bits $bit [list [$copy getName] $polarity $mode]
  lappend bit_report [format "bit %2d %-22s %-8s %-8s slack %.3f ns, %d pins" $bit [$copy getName] $polarity $mode $slack $pins]
}
if {[dict size $bits] != 16} {
  error "spare_taps: [dict size $bits] session bits found, expected 16"
}

set taps [open $eco_dir/taps.txt w]
dict for {bit tap} $bits {
  puts $taps "$bit [join $tap " "]"
}
close $taps
set report [open $reports/eco_taps.rpt w]
puts $report [join [lsort -dictionary $bit_report] \n]
close $report
