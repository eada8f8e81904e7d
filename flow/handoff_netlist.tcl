set flow_dir $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)
read_db $flow_dir/final.odb

write_verilog $handoff/current_fw.v
write_verilog -include_pwr_gnd $handoff/current_fw_pg.v
