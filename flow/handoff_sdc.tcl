source flow/handoff_corners.tcl
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_corner_liberty $corner
}
read_db $flow_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff/current_fw_$corner.spef
}

# Port budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1
set mode $::env(MODE)
read_sdc constraints/current_fw_$mode.sdc

write_sdc -no_timestamp -digits 4 $handoff/current_fw_$mode.sdc
