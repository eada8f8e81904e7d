source flow/handoff_corners.tcl
set netlist $::env(NETLIST)
set checked $handoff/$netlist.v
set with_supply [expr {$netlist eq "current_fw_pg"}]
set failures {}

# The routed database goes into a database of its own, beside the netlist's.
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $flow_dir/final.odb
set reference [[$reference_db getChip] getBlock]

# netlist, as the chip reads it
define_corners slow
read_corner_liberty slow
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
utl::redirectStringBegin
set read_failed [catch {
  read_verilog $checked
  link_design current_fw
} message]
set messages [utl::redirectStringEnd]
if {$read_failed} {
  puts -nonewline $messages
  error "check_netlist: FAIL $checked: $message"
}
set block [ord::get_db_block]

# supply pins of the kit's cells and the SRAM
set supplies {}
set supply_pins {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$master getName] [$mterm getName] [$mterm getSigType]
        dict set supply_pins [$mterm getName] 1
      }
    }
  }
}

# messages
# The timer knows no supply pins, so in the netlist with supplies it reports each one as a port
# that it cannot find, up to its message limit. Every other message is a fault.
foreach line [split $messages \n] {
  if {![regexp {^\[(WARNING|ERROR)} $line]} continue
  if {$with_supply && [regexp {^\[WARNING STA-0201\] (.* port (\S+) not found\.|message limit .*)$} $line -> text pin]
      && ($pin eq "" || [dict exists $supply_pins $pin])} {
    continue
  }
  lappend failures [string trim $line]
}

# ports
# The supply ports are in the netlist with supplies alone, and there as inout.
set supply_ports {}
set expected_ports {}
foreach bterm [$reference getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
    if {!$with_supply} continue
  }
  dict set expected_ports [$bterm getName] [$bterm getIoType]
}
set read_ports {}
foreach bterm [$block getBTerms] {
  dict set read_ports [$bterm getName] [$bterm getIoType]
}
dict for {name direction} $expected_ports {
  if {![dict exists $read_ports $name]} {
    lappend failures "no port $name"
  } elseif {$name ni $supply_ports && [dict get $read_ports $name] ne $direction} {
    lappend failures "$name is [dict get $read_ports $name] instead of $direction"
  }
}
dict for {name direction} $read_ports {
  if {![dict exists $expected_ports $name]} {
    lappend failures "port $name is not in final.odb"
  }
}

# instances
set insts [$block getInsts]
if {[llength $insts] != [llength [$reference getInsts]]} {
  lappend failures "[llength $insts] instances, final.odb [llength [$reference getInsts]]"
}
foreach inst $insts {
  set twin [$reference findInst [$inst getName]]
  if {$twin eq "NULL"} {
    lappend failures "instance [$inst getName] is not in final.odb"
  } elseif {[[$twin getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend failures "[$inst getName] is [[$inst getMaster] getName], [[$twin getMaster] getName] in final.odb"
  }
}

# signal nets
# A net is known by the pins and ports that it joins, since a net driven straight to a port
# takes the port's name in the netlist.
proc net_members {net} {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  lsort $members
}
set reference_nets {}
foreach net [$reference getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set reference_nets [net_members $net] 1
}
set nets 0
set unmatched 0
foreach net [$block getNets] {
  set members [net_members $net]
  if {[$net getSigType] in {POWER GROUND} || ![llength $members]} continue
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] in $supply_ports} continue
  incr nets
  if {![dict exists $reference_nets $members]} {
    incr unmatched
    if {$unmatched <= 5} {
      lappend failures "net [$net getName] joins [lrange $members 0 3] unlike any net of final.odb"
    }
  }
}
if {$nets != [dict size $reference_nets]} {
  lappend failures "$nets signal nets, final.odb [dict size $reference_nets]"
}

# supply connections
# The linked design drops the supply pins, so they are read from the text. Each instance must
# connect every power pin of its cell to VDD and every ground pin to VSS.
set supplied 0
if {$with_supply} {
  set stream [open $checked]
  set inst ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^ (\S+) (\\\S+ |\S+) \(} $line -> master name]} {
      set inst [string trimright [string trimleft $name \\] " "]
      set pins {}
    }
    if {$inst eq ""} continue
    foreach {connection pin net} [regexp -all -inline {\.(\\\S+ |\w+)\s*\(([^()]*)\)} $line] {
      dict set pins [string trimright [string trimleft $pin \\] " "] [string trim $net]
    }
    if {![string match *\;* $line]} continue
    if {![dict exists $supplies $master]} {
      lappend failures "$inst is a $master, a cell without supply pins"
    } else {
      dict for {pin type} [dict get $supplies $master] {
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $wanted} {
          lappend failures "$inst has $pin on [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : {nothing}}]"
        }
      }
    }
    incr supplied
    set inst ""
  }
  close $stream
  if {$supplied != [llength [$reference getInsts]]} {
    lappend failures "$supplied instances with supply pins, final.odb [llength [$reference getInsts]]"
  }
}

puts [format "check_netlist: %d instances, %d ports, %d signal nets, %d of them unlike final.odb" \
  [llength $insts] [dict size $read_ports] $nets $unmatched]
if {$with_supply} {
  puts "check_netlist: $supplied instances with their supply pins on VDD and VSS"
}
if {[llength $failures]} {
  error "check_netlist: FAIL $checked: [join [lrange $failures 0 9] {; }]"
}
puts "check_netlist: PASS $checked"
