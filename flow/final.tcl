source flow/setup.tcl
read_db $flow_dir/19_eco.odb

# supplies of the fill and every added cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
