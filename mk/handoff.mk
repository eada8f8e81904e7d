.PHONY: handoff handoff-fails

# hand-off views
# The routed layout is taken as it stands and the flow is not run. Spelled in full, its folder
# matches none of the flow's rules, whose stage digests would rebuild a layout made from older
# sources.
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
SIGNOFF_REPORT ?= build/signoff/$(notdir $(FLOW_DIR))/report.json
handoff_layout := $(abspath $(FLOW_DIR))
handoff_sram_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist
handoff_corners := slow $(if $(wildcard $(handoff_sram_lib)_typ_1p20V_25C.lib),typ) fast
handoff_modes := func mbist shift
handoff_views := $(addprefix $(HANDOFF_DIR)/current_fw,.gds .lef .v _pg.v \
	$(foreach corner,$(handoff_corners),_$(corner).spef _$(corner).lib) $(foreach mode,$(handoff_modes),_$(mode).sdc))
handoff_checks := $(addprefix $(HANDOFF_DIR)/logs/check_,lef.log liberty.log $(foreach corner,$(handoff_corners),spef_$(corner).log))

# $(1) script, $(2) log, $(3) variables. A failed step removes its output.
define handoff_run
	FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(3) openroad -threads $(THREADS) -no_init -exit \
	  flow/handoff_$(1).tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(2).log || { rm -f $@; exit 1; }
endef

handoff: $(handoff_views) $(handoff_checks) $(HANDOFF_DIR)/current_fw_power.txt
	ls -l $(handoff_views) $(HANDOFF_DIR)/current_fw_power.txt

$(HANDOFF_DIR)/logs:
	mkdir -p $@

$(HANDOFF_DIR)/current_fw.gds: $(handoff_layout)/final.gds | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/current_fw.lef: $(handoff_layout)/final.odb flow/handoff_abstract.tcl | $(HANDOFF_DIR)/logs
	$(call handoff_run,abstract,abstract)

$(HANDOFF_DIR)/current_fw.v $(HANDOFF_DIR)/current_fw_pg.v &: $(handoff_layout)/final.odb \
  flow/handoff_netlist.tcl | $(HANDOFF_DIR)/logs
	$(call handoff_run,netlist,netlist)

$(HANDOFF_DIR)/current_fw_%.spef: $(handoff_layout)/final.odb flow/handoff_corners.tcl flow/handoff_spef.tcl \
  | $(HANDOFF_DIR)/logs
	$(call handoff_run,spef,spef_$*,CORNER=$*)

# The mode's constraints are read on the routed layout at every corner, with its parasitics.
$(HANDOFF_DIR)/current_fw_%.sdc: constraints/current_fw_%.sdc constraints/current_fw_clocks.sdc \
  $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/current_fw_$(corner).spef) flow/handoff_corners.tcl \
  flow/handoff_sdc.tcl
	$(call handoff_run,sdc,sdc_$*,CORNERS="$(handoff_corners)" MODE=$*)

# The timing models are made in the functional mode, without the inputs' driving cell, since
# write_timing_model would count the clock ports' driving cell into every arc.
$(HANDOFF_DIR)/model/func.sdc: $(HANDOFF_DIR)/current_fw_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

$(HANDOFF_DIR)/current_fw_%.lib: $(HANDOFF_DIR)/current_fw_%.spef $(HANDOFF_DIR)/model/func.sdc \
  flow/handoff_corners.tcl flow/handoff_liberty.tcl
	$(call handoff_run,liberty,liberty_$*,CORNER=$* MODEL_SDC=$(HANDOFF_DIR)/model/func.sdc)

# read-back checks
$(HANDOFF_DIR)/logs/check_lef.log: $(HANDOFF_DIR)/current_fw.lef flow/handoff_check_lef.tcl
	$(call handoff_run,check_lef,check_lef)

$(HANDOFF_DIR)/logs/check_liberty.log: $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/current_fw_$(corner).lib) \
  flow/handoff_check_liberty.tcl
	$(call handoff_run,check_liberty,check_liberty,CORNERS="$(handoff_corners)")

$(HANDOFF_DIR)/logs/check_spef_%.log: $(HANDOFF_DIR)/current_fw_%.spef $(HANDOFF_DIR)/current_fw.v \
  $(HANDOFF_DIR)/current_fw_func.sdc flow/handoff_corners.tcl flow/handoff_check_spef.tcl
	$(call handoff_run,check_spef,check_spef_$*,CORNER=$*)

# The power figure is read again on every run, so that a removed report is noticed.
$(HANDOFF_DIR)/current_fw_power.txt: FORCE | $(HANDOFF_DIR)/logs
	$(call handoff_run,power,power,SIGNOFF_REPORT=$(SIGNOFF_REPORT))

# Each check fails on a damaged copy: the abstract without its VDD pin, the slow timing model
# handed in as the fast one, the parasitics without one net, and a missing sign-off report.
handoff_broken := $(HANDOFF_DIR)/broken
handoff_broken_run = FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(handoff_broken) $(2) openroad -threads $(THREADS) -no_init -exit \
	flow/handoff_$(1).tcl > $(handoff_broken)/logs/$(1).log 2>&1

handoff-fails: $(handoff_views)
	rm -rf $(handoff_broken)
	mkdir -p $(handoff_broken)/logs
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_DIR)/current_fw.lef > $(handoff_broken)/current_fw.lef
	! $(call handoff_broken_run,check_lef)
	grep 'check_lef: FAIL' $(handoff_broken)/logs/check_lef.log
	for corner in $(handoff_corners); do ln -s $(abspath $(HANDOFF_DIR))/current_fw_$$corner.lib $(handoff_broken); done
	ln -sf $(abspath $(HANDOFF_DIR))/current_fw_slow.lib $(handoff_broken)/current_fw_fast.lib
	! $(call handoff_broken_run,check_liberty,CORNERS="$(handoff_corners)")
	grep 'check_liberty: FAIL.*not above the faster corner' $(handoff_broken)/logs/check_liberty.log
	ln -s $(abspath $(HANDOFF_DIR))/current_fw.v $(abspath $(HANDOFF_DIR))/current_fw_func.sdc $(handoff_broken)
	awk '/^\*D_NET/ && !cut { skip = 1; cut = 1 } !skip; /^\*END/ { skip = 0 }' \
	  $(HANDOFF_DIR)/current_fw_slow.spef > $(handoff_broken)/current_fw_slow.spef
	! $(call handoff_broken_run,check_spef,CORNER=slow)
	grep 'check_spef: FAIL' $(handoff_broken)/logs/check_spef.log
	! $(call handoff_broken_run,power,SIGNOFF_REPORT=$(handoff_broken)/report.json)
	grep 'handoff_power: no sign-off report' $(handoff_broken)/logs/power.log
	test ! -e $(handoff_broken)/current_fw_power.txt
	@echo 'handoff-fails: PASS each check failed on its damaged copy'
