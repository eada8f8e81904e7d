# rebuffer chains
# repair_timing can string dozens of small rebuffer cells on a side path and then fail on it.
# Buffers of such a chain, whose driver or only load is another rebuffer cell, are removed.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set linked 0
    foreach iterm [concat [$input getITerms] [$output getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match rebuffer* [$other getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  puts "remove_rebuffer_chains: [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}
