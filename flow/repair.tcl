# rebuffer chains
# repair_timing can string dozens of small rebuffer cells on a side path and then fail on it.
# Buffers in series with another rebuffer cell, driven by one or driving only one, are removed.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set linked 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set linked 1
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      set linked 1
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
