set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set flow_dir $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
proc read_corner_liberty {corner} {
  global platform sram_dir sram
  switch $corner {
    slow {
      read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
    }
    typ {
      read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty -corner typ $sram_dir/lib/${sram}_typ_1p20V_25C.lib
    }
    fast {
      read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      read_liberty -corner fast $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
    }
    default {
      error "handoff: no corner $corner"
    }
  }
}
