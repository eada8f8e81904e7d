source flow/handoff_corners.tcl
set corner $::env(CORNER)

# Only this corner is loaded. With several, the fast model took the slow corner's clock-to-output
# times.
define_corners $corner
read_corner_liberty $corner
read_db $flow_dir/final.odb
read_spef $handoff/current_fw_$corner.spef
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name current_fw_$corner -cell_name current_fw $handoff/current_fw_$corner.lib
