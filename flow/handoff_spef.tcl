source flow/handoff_corners.tcl
set corner $::env(CORNER)
read_db $flow_dir/final.odb

# via resistance
# The flow's set_layer_rc lowers the cut resistances in the database. Extraction takes them
# from there, so they are set back to the technology LEF's values.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set tech_text [regsub -all -line {#.*$} [read $tech_lef] ""]
close $tech_lef
foreach {layer_text name} [regexp -all -inline -line {^LAYER (\w+)$} $tech_text] {
  set layer [[ord::get_db_tech] findLayer $name]
  set body [lindex [regexp -inline "LAYER $name\n(.*?)\nEND $name" $tech_text] 1]
  if {[$layer getType] eq "CUT" && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
    $layer setResistance $ohms
  }
}

# extraction
# The platform's rules are nominal. The slow and fast corners take every capacitance times
# 1.12 and 0.88, the spread of the kit's other rule sets, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $handoff/current_fw_$corner.spef
