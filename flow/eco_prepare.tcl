source flow/setup.tcl
set round $::env(ECO_ROUND)
if {$round == 1} {
  read_db $flow_dir/13_detail_route.odb
} else {
  read_db $flow_dir/[expr {12 + $round}]_eco.odb
}

# net names shared with an instance
# The clock tree stage named the nets of its split buffers after the buffers. In the extracted
# SPEF both names then map to one string, and its reader leaves such nets without parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "eco_prepare: $renamed nets renamed"

write_db $flow_dir/eco_input_$round/final.odb
