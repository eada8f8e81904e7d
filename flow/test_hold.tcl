source flow/setup.tcl
read_db $flow_dir/11_cts_repair.odb
source flow/rc.tcl
set mode $::env(MODE)

# In shift mode tck clocks every register, so the TAP's own branch meets the trees behind the
# clock muxes, and the scan paths and port budgets keep their hold checks.
set ::clock_tree_built 1
read_sdc constraints/current_fw_$mode.sdc
set_propagated_clock [all_clocks]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
estimate_parasitics -placement
report_worst_slack -min -digits 3

# hold repair
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# legal placement
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/11_cts_repair.odb
