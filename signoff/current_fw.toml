include = "signoff/current_fw.limits.toml"
design = "design.json"
patience = 4

# The flow folder is build/flow unless a run names another (-D flow=build/NAME).
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/current_fw_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/current_fw_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/current_fw_shift.sdc"]
