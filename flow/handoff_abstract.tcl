set flow_dir $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
read_db $flow_dir/final.odb

# Every layer that the block uses, Metal1 to TopMetal1, is obstructed over the whole die.
# TopMetal2 stays free for the chip's supply trunks.
write_abstract_lef -bloat_occupied_layers $handoff/current_fw.lef
