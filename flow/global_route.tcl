source flow/setup.tcl
read_db $flow_dir/11_cts_repair.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/current_fw_func.sdc

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/sram_diodes.tcl

# routing layers
# Metal2 and Metal3 keep room for pin access, which speeds detailed routing. The grown RTL has
# a quarter more wire than run f1's, and with 0.45, 0.35 and 0.1 its overflow at the SRAM
# column edges did not clear in 100 iterations.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.05
# Over an SRAM TopMetal1 is the only upright layer, and its wires need 3.28 um from one to the
# next on tracks 2.28 um apart, so only every other track can be used.
set_global_routing_layer_adjustment TopMetal1 0.5

# global route
# Congestion stops the flow here (GRT-0116), before detailed routing.
global_route -congestion_iterations 50 -congestion_report_file $reports/12_congestion.rpt -verbose

# repair on routed lengths
# Some nets pass around an SRAM, which the placement estimate does not see. Buffering is left to
# the earlier stages: here it strung 45 rebuffer cells after one ingress register in run p4,
# which then missed by 0.7 ns, and removing such chains in the incremental route crashed it.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 50 -skip_buffering -verbose

# hold on routed lengths
# Scan is left free, so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/12_congestion_repair.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/12_antennas.rpt

# fill
# Decap cells break M1.b, so the rows take plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $flow_dir/12_global_route.odb
