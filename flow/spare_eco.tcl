source flow/setup.tcl
set eco_dir $flow_dir/eco
file mkdir $eco_dir

set start_def $flow_dir/base/final.def
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_def $start_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "spare_eco: [$net getName] has no driver"
}

proc loads {net master pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin && [string match $master [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "spare_eco: [$inst getName] has no output"
}

proc one {what items} {
  if {[llength $items] != 1} {
    error "spare_eco: [llength $items] $what, expected one"
  }
  lindex $items 0
}

# gates of the session order decision
# The RTL decides (request | no_return) & (~order_ok | session_unset), where order_ok is the OR
# of pick & in_order over the request register and the two halves of the session table, and
# session_unset is ~session_given. session_given is a register loaded with the deciding register
# (when odd is 0) from issued.session != 0, so it is 1 when the deciding session ID is not 0x0000.
#
# Release 1.2's netlist has no order_ok net. The mapper folded (request | no_return) and the
# picks into three terms that meet in _091956_ (a21oi):
#   _091644_ (nand3)  ~(in_order[1] & ~client[8] & ~bypass), C is ~bypass
#   _091946_ (nand3b) ~(in_order[2] & client[8] & ~bypass), C is ~bypass
#   _091954_ (nand3)  ~(_091644_ & _091946_ & (request | no_return))
#   _091956_ (a21oi)  ~(bypass & in_order[0] | _091954_), A1 is bypass
# so _091956_ gives (request | no_return) & ~order_ok, which place25750 (buf_8) takes to the
# verdict and the table writes. The synthesis of release 1.3's RTL keeps order_ok and joins
# session_given to it in one nand2 (_092875_), and gives session_given a flop whose D is an
# a22oi that folds the enable (odd) into two nor4 over nand4 of the issued session bits.
# Forcing the three picks off when session_unset is 1 gives the same function here without a
# gate on the late path:
#   C of _091644_ and _091946_   ~bypass & ~session_unset  = nor2(bypass, session_unset)
#   A1 of _091956_               bypass & ~session_unset   = nor2(~bypass, session_unset)
# With every pick off, _091644_ and _091946_ give 1 and _091956_ gives request | no_return.
#
# session_given is a spare flop (sg13g2_sdfrbpq_1), whose clock pin is already on a leaf of the
# register tree. Its scan mux is the enable: SCE on odd, SCD on its own Q, so that it holds in
# the odd cycle and takes D when odd is 0, as the deciding register does. RESET_B goes on a net
# of the operation registers' reset. The zero test is an OR tree of nor2 and nand2 on the issued
# session bits; its root reaches D, and the flop stands by the picks, so that the long wire from
# the issued registers lies in the test's own cycle and only the register, an inverter and the
# picks' NOR gates lie ahead of the late gates.
set bypass [$block findNet u_back.u_session.bypass]
if {$bypass eq "NULL"} {
  error "spare_eco: no net u_back.u_session.bypass"
}
set bypass_gate [one "a21oi with A1 on bypass and an order term on B1" [lmap gate [loads $bypass sg13g2_a21oi_* A1] {
  set b1 [[$gate findITerm B1] getNet]
  if {![string match sg13g2_nand3_* [[[driver $b1] getMaster] getName]]} continue
  set gate
}]]
set order_gate [driver [[$bypass_gate findITerm B1] getNet]]
set inverted [output_net [one "inverter of bypass" [loads $bypass sg13g2_inv_* A]]]
set pick_gates {}
foreach pin {A B} {
  set term [driver [[$order_gate findITerm $pin] getNet]]
  if {[[$term findITerm C] getNet] ne $inverted} {
    error "spare_eco: [$term getName] does not take ~bypass on C"
  }
  lappend pick_gates $term
}
puts "spare_eco: bypass term [$bypass_gate getName], order term [$order_gate getName],\
  pick terms [lmap gate $pick_gates {$gate getName}], ~bypass [$inverted getName]"

# session bits, chosen by the session before
set taps {}
foreach line [split [string trim [read [open $eco_dir/taps.txt]]] \n] {
  lassign [split $line " "] bit name polarity mode
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "spare_eco: no net $name"
  }
  dict set taps $bit [list $net $polarity $mode]
}
if {[dict size $taps] != 16} {
  error "spare_eco: [dict size $taps] session bits in $eco_dir/taps.txt, expected 16"
}
set tap_nets {}
dict for {bit tap} $taps {
  if {[lindex $tap 2] eq "branch"} {
    lappend tap_nets [lindex $tap 0]
  }
}
set branches {}

# spares
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(inv|nand2|nor2|buf2|flop)(_\d+)?$} [$inst getName] -> island kind]} continue
  dict lappend spares $kind $inst
}
set used {}
set changed {}
set taken {}

proc net_point {net} {
  centre [driver $net]
}

proc take {kind points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  foreach inst [dict get $::spares $kind] {
    if {$inst in $::used} continue
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_eco: no $kind spare left"
  }
  lappend ::used $best
  return $best
}

# A spare's input leaves its tie net for a net of the fix.
proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {![regexp {^spare_\d+_(low|high)(_\d+)?$} [$tie getName]]} {
    error "spare_eco: [$inst getName]/$pin is on [$tie getName], not a tie net"
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::changed [$tie getName] $tie
  dict set ::changed [$net getName] $net
  if {$net in $::tap_nets} {
    lappend ::branches [list $net $inst $pin]
  }
}

proc drive {inst name} {
  set output [odb::dbNet_create $::block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  dict set ::changed $name $output
  return $output
}

proc gate {kind name inputs {points {}}} {
  if {![llength $points]} {
    set points [lmap net $inputs {net_point $net}]
  }
  set inst [take $kind $points]
  foreach pin {A B} net $inputs {
    if {$net eq ""} continue
    connect_input $inst $pin $net
  }
  set output [drive $inst $name]
  lappend ::taken [list $inst $inputs $output]
  return $output
}

proc pairs {nets} {
  set left $nets
  set paired {}
  while {[llength $left]} {
    set first [lindex [lsort -real -index 1 [lmap net $left {list $net [lindex [net_point $net] 0]}]] 0 0]
    set left [lsearch -all -inline -not -exact $left $first]
    lassign [net_point $first] x y
    set second [lindex [lsort -real -index 1 [lmap net $left {
      lassign [net_point $net] other_x other_y
      list $net [expr {hypot($other_x - $x, $other_y - $y)}]
    }]] 0 0]
    set left [lsearch -all -inline -not -exact $left $second]
    lappend paired [list $first $second]
  }
  return $paired
}

# zero test
# A bit taken from an inverter's output is inverted back by a spare beside that inverter.
set level {}
dict for {bit tap} $taps {
  lassign $tap net polarity mode
  if {$polarity eq "inverted"} {
    set net [gate inv u_back.u_lookup.session_bit_$bit [list $net]]
  }
  lappend level $net
}
# The test is 1 when the session ID is not 0x0000, the value of session_given.
set index 0
foreach pair [pairs $level] {
  lappend zero_pairs [gate nor2 u_back.u_lookup.session_zero_pair_$index $pair]
  incr index
}
set index 0
foreach pair [pairs $zero_pairs] {
  lappend nonzero_quads [gate nand2 u_back.u_lookup.session_nonzero_quad_$index $pair]
  incr index
}
set index 0
foreach pair [pairs $nonzero_quads] {
  lappend zero_octets [gate nor2 u_back.u_lookup.session_zero_octet_$index $pair]
  incr index
}
set nonzero [gate nand2 u_back.u_lookup.session_nonzero $zero_octets]

# session_given
# The flop nearest the picks' gates is taken, on the issued registers' clock, and its enable and
# reset come from the nets of odd and of the issued registers' reset nearest to it.
set pick_points [lmap term [concat $pick_gates $bypass_gate] {centre $term}]
set flop [take flop $pick_points]
set issued_register [$block findInst {u_back.u_lookup.issued\[0\]$_DFFE_PN0N_}]
if {$issued_register eq "NULL"} {
  error "spare_eco: no register u_back.u_lookup.issued\[0\]"
}

# nets of one value: the net and those behind buffers on it
proc buffered {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
      lappend found [output_net [$iterm getInst]]
    }
  }
  return $found
}

# the source of a net behind buffers
proc unbuffered {net} {
  while {[string match sg13g2_buf_* [[[driver $net] getMaster] getName]]} {
    set net [[[driver $net] findITerm A] getNet]
  }
  return $net
}

foreach pin {CLK RESET_B} {
  set ours [unbuffered [[$flop findITerm $pin] getNet]]
  set theirs [unbuffered [[$issued_register findITerm $pin] getNet]]
  if {$pin eq "CLK" && $ours ne $theirs} {
    error "spare_eco: [$flop getName] is clocked from [$ours getName], the issued registers from [$theirs getName]"
  }
}

# A net taken for a new load keeps within the library's fanout limit of 8 and is wired below
# Metal5. In run r28 the nearest net of odd had eight loads, and its ninth broke the limit.
set upper [split [string trim [read [open $eco_dir/upper_nets.txt]]] \n]
set max_fanout 8
proc nearest_net {nets inst} {
  lassign [centre $inst] x y
  set best ""
  foreach net $nets {
    if {[$net getName] in $::upper || [llength [$net getITerms]] - 1 >= $::max_fanout} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "spare_eco: no net wired below Metal5 for [$inst getName]"
  }
  return $best
}
set odd [$block findNet u_back.odd]
if {$odd eq "NULL"} {
  error "spare_eco: no net u_back.odd"
}
set enable [nearest_net [buffered $odd] $flop]
set reset [nearest_net [buffered [unbuffered [[$issued_register findITerm RESET_B] getNet]]] $flop]
# The root drives the flop's D directly across the 550 um between the islands. That wire lies in
# the test's own cycle, which has slack enough for it; a spare buffer beside the root, in trial
# e7a, met a held net at its output pin (run record r29).
set given_net u_back.u_lookup.session_given
connect_input $flop D $nonzero
connect_input $flop SCE $enable
connect_input $flop RESET_B $reset
set given [drive $flop $given_net]
connect_input $flop SCD $given
lappend taken [list $flop [list $nonzero $enable $reset $given] $given]
puts "spare_eco: session_given on [$flop getName], enable [$enable getName], reset [$reset getName]"

# picks
# The picks' gates and the inverter of session_given stand by the gates they feed.
set unset [gate inv u_back.u_lookup.session_unset [list $given] $pick_points]
set pick_low [gate nor2 u_back.u_session.pick_clear [list $bypass $unset] [lmap term $pick_gates {centre $term}]]
set pick_bypass [gate nor2 u_back.u_session.pick_bypass [list $inverted $unset] [list [centre $bypass_gate]]]
foreach term $pick_gates {
  set iterm [$term findITerm C]
  $iterm disconnect
  $iterm connect $pick_low
}
set iterm [$bypass_gate findITerm A1]
$iterm disconnect
$iterm connect $pick_bypass
dict set changed [$inverted getName] $inverted
dict set changed [$bypass getName] $bypass

# wiring of the changed nets
# Their wires are taken out here and routed again in a session of their own. A tap of the branch
# kind keeps its wiring, and a branch from its driver to the new load is routed instead, which
# leaves every other pin of the tap as release 1.2 reached it (flow/spare_taps.tcl).
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL" && $net ni $tap_nets} {
    odb::dbWire_destroy $wire
  }
}
set branch_file [open $eco_dir/branches.txt w]
foreach branch $branches {
  lassign $branch net inst pin
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  puts $branch_file "[$net getName] $driver [$inst getName] $pin"
}
close $branch_file

# report
set report [open $reports/eco_spares.rpt w]
puts $report [format "%-16s %6s %-16s %9s %9s  %-40s %s" spare island master x_um y_um net "joined cells (um)"]
foreach item $taken {
  lassign $item inst inputs output
  lassign [centre $inst] x y
  set joined {}
  foreach net $inputs {
    lassign [net_point $net] other_x other_y
    lappend joined [format "%s %.1f" [[driver $net] getName] [expr {hypot($other_x - $x, $other_y - $y) / $dbu}]]
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [centre [$iterm getInst]] other_x other_y
    lappend joined [format "%s %.1f" [[$iterm getInst] getName] [expr {hypot($other_x - $x, $other_y - $y) / $dbu}]]
  }
  puts $report [format "%-16s %6s %-16s %9.2f %9.2f  %-40s %s" [$inst getName] [lindex [split [$inst getName] _] 1] \
    [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$output getName] [join $joined ", "]]
}
puts $report ""
set kinds {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_([a-z0-9]+)(_\d+)?$} [$inst getName] -> kind] && ![regexp {^(tie|high|low)} $kind]} {
    dict incr kinds $kind
  }
}
set used_names [lmap inst $used {$inst getName}]
dict for {kind count} $kinds {
  set taken_count [llength [lsearch -all -regexp $used_names "^spare_\\d+_${kind}(_\\d+)?\$"]]
  puts $report [format "kind %-6s %4d spares, %2d used, %4d left" $kind $count $taken_count [expr {$count - $taken_count}]]
}
set islands [lsort -unique [lmap name $used_names {lindex [split $name _] 1}]]
puts $report "islands used [llength $islands]: $islands"
puts $report "gates [llength $taken]"
puts $report "nets [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $report "net $name"
}
close $report

set nets [open $eco_dir/nets.txt w]
puts $nets [join [lsort [dict keys $changed]] \n]
close $nets
write_def $eco_dir/netlist.def
puts "spare_eco: [llength $taken] spare gates, [dict size $changed] changed nets, [llength $branches] of them a tap with a branch"
