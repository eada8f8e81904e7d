source flow/setup.tcl
source flow/repair.tcl
read_db $flow_dir/8_detail_place.odb
source $platform/setRC.tcl

# Scan stays under the SDC's case analysis, since free its test budgets would count as
# crossings into clk_fw that no mode has.
read_sdc constraints/current_fw_func.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# electrical and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -verbose

# rebuffer chains
# Taking the chains out and sizing again took the trial layout after its tree from -1.26 ns
# to +0.05 ns.
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 50 -skip_buffering -verbose

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect

write_db $flow_dir/9_place_repair.odb
