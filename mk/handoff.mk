.PHONY: handoff handoff-fails integration-figures

# hand-off views
# The routed layout is taken as it stands and the flow is not run. Spelled in full, its folder
# matches none of the flow's rules, whose stage digests would rebuild a layout made from older
# sources.
HANDOFF_DIR ?= $(FLOW_DIR)/handoff
SIGNOFF_OUT ?= build/signoff/$(notdir $(FLOW_DIR))
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
MSGRATE_REPORT ?= $(SIGNOFF_OUT)-msgrate/report.json
SCAN_TRACE ?= $(SIGNOFF_OUT)-checks/scan/trace.log
INTEGRATION_FIGURES ?= doc/integration_figures.rst
handoff_layout := $(abspath $(FLOW_DIR))
handoff_python := $(or $(PYTHON_EXE),python3)
handoff_sram := RM_IHPSG13_1P_256x64_c2_bm_bist
handoff_sram_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(handoff_sram)
handoff_corners := slow $(if $(wildcard $(handoff_sram_lib)_typ_1p20V_25C.lib),typ) fast
handoff_modes := func mbist shift
handoff_spefs := $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/current_fw_$(corner).spef)
handoff_views := $(addprefix $(HANDOFF_DIR)/current_fw,.gds .lef .v _pg.v \
	$(foreach corner,$(handoff_corners),_$(corner).spef _$(corner).lib) $(foreach mode,$(handoff_modes),_$(mode).sdc))
handoff_checks := $(addprefix $(HANDOFF_DIR)/logs/check_,gds.log lef.log netlist.log netlist_pg.log liberty.log \
	$(foreach corner,$(handoff_corners),spef_$(corner).log) $(foreach mode,$(handoff_modes),sdc_$(mode).log) power.log)

# $(1) script, $(2) log, $(3) variables. A failed step removes its output.
define handoff_run
	FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(3) openroad -threads $(THREADS) -no_init -exit \
	  flow/handoff_$(1).tcl 2>&1 | tee $(HANDOFF_DIR)/logs/$(2).log || { rm -f $@; exit 1; }
endef

handoff: $(handoff_views) $(handoff_checks) $(HANDOFF_DIR)/current_fw_power.txt
	ls -l $(handoff_views) $(HANDOFF_DIR)/current_fw_power.txt
	grep -h ': PASS' $(handoff_checks)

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
$(HANDOFF_DIR)/current_fw_%.sdc: constraints/current_fw_%.sdc constraints/current_fw_clocks.sdc $(handoff_spefs) \
  flow/handoff_corners.tcl flow/handoff_sdc.tcl
	$(call handoff_run,sdc,sdc_$*,CORNERS="$(handoff_corners)" MODE=$*)

# The timing models are made in the functional mode, without the inputs' driving cell, since
# write_timing_model would count the clock ports' driving cell into every arc.
$(HANDOFF_DIR)/model/func.sdc: $(HANDOFF_DIR)/current_fw_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@

$(HANDOFF_DIR)/current_fw_%.lib: $(HANDOFF_DIR)/current_fw_%.spef $(HANDOFF_DIR)/model/func.sdc \
  flow/handoff_corners.tcl flow/handoff_liberty.tcl
	$(call handoff_run,liberty,liberty_$*,CORNER=$* MODEL_SDC=$(HANDOFF_DIR)/model/func.sdc)

# current density
# A layer over its bar is a figure like any other, so the script's status is not taken here. The
# power step stops on output without the finished table of layers.
$(HANDOFF_DIR)/logs/current_density.log: $(handoff_layout)/final.odb $(SIGNOFF_REPORT) $(MSGRATE_REPORT) \
  scripts/current_density.tcl | $(HANDOFF_DIR)/logs
	CHECKED_DB=$(handoff_layout)/final.odb SIGNOFF_RUNS="$(patsubst %/,%,$(dir $(SIGNOFF_REPORT) $(MSGRATE_REPORT)))" \
	  openroad -no_init -exit -threads 1 scripts/current_density.tcl > $@.new 2>&1 || true
	mv $@.new $@
	grep '^current_density:' $@

# The power figures are read again on every run, so that a removed report is noticed.
$(HANDOFF_DIR)/current_fw_power.txt: $(HANDOFF_DIR)/logs/current_density.log FORCE | $(HANDOFF_DIR)/logs
	$(call handoff_run,power,power,SIGNOFF_REPORT=$(SIGNOFF_REPORT) MSGRATE_REPORT=$(MSGRATE_REPORT) \
	  CURRENT_DENSITY_LOG=$(HANDOFF_DIR)/logs/current_density.log)

# read-back checks
$(HANDOFF_DIR)/logs/check_gds.log: $(HANDOFF_DIR)/current_fw.gds $(handoff_layout)/final.odb flow/handoff_check_gds.py
	FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(handoff_python) flow/handoff_check_gds.py 2>&1 | tee $@ \
	  || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/logs/check_lef.log: $(HANDOFF_DIR)/current_fw.lef flow/handoff_check_lef.tcl
	$(call handoff_run,check_lef,check_lef)

$(HANDOFF_DIR)/logs/check_netlist.log: $(HANDOFF_DIR)/current_fw.v flow/handoff_corners.tcl flow/handoff_check_netlist.tcl
	$(call handoff_run,check_netlist,check_netlist,NETLIST=current_fw)

$(HANDOFF_DIR)/logs/check_netlist_pg.log: $(HANDOFF_DIR)/current_fw_pg.v flow/handoff_corners.tcl \
  flow/handoff_check_netlist.tcl
	$(call handoff_run,check_netlist,check_netlist_pg,NETLIST=current_fw_pg)

$(HANDOFF_DIR)/logs/check_liberty.log: $(foreach corner,$(handoff_corners),$(HANDOFF_DIR)/current_fw_$(corner).lib) \
  flow/handoff_check_liberty.tcl
	$(call handoff_run,check_liberty,check_liberty,CORNERS="$(handoff_corners)")

$(HANDOFF_DIR)/logs/check_spef_%.log: $(HANDOFF_DIR)/current_fw_%.spef $(HANDOFF_DIR)/current_fw.v \
  $(HANDOFF_DIR)/current_fw_func.sdc flow/handoff_corners.tcl flow/handoff_check_spef.tcl
	$(call handoff_run,check_spef,check_spef_$*,CORNER=$*)

$(HANDOFF_DIR)/logs/check_sdc_%.log: $(HANDOFF_DIR)/current_fw_%.sdc $(HANDOFF_DIR)/current_fw.v $(handoff_spefs) \
  constraints/current_fw_%.sdc constraints/current_fw_clocks.sdc flow/handoff_corners.tcl flow/handoff_check_sdc.tcl
	$(call handoff_run,check_sdc,check_sdc_$*,CORNERS="$(handoff_corners)" MODE=$*)

$(HANDOFF_DIR)/logs/check_power.log: $(HANDOFF_DIR)/current_fw_power.txt flow/handoff_check_power.tcl
	$(call handoff_run,check_power,check_power)

# Each check fails on a damaged copy in a folder of its own, and must name the damage.
handoff_broken := $(HANDOFF_DIR)/broken
handoff_views_path := $(abspath $(HANDOFF_DIR))

# $(1) case, $(2) script, $(3) variables
handoff_broken_run = FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(handoff_broken)/$(1) $(3) openroad -threads $(THREADS) \
	-no_init -exit flow/handoff_$(2).tcl > $(handoff_broken)/$(1).log 2>&1

handoff-fails: $(handoff_views) $(HANDOFF_DIR)/current_fw_power.txt
	rm -rf $(handoff_broken)
	mkdir -p $(addprefix $(handoff_broken)/,gds lef lef_straps netlist netlist_pg liberty spef sdc sdc_pin \
	  power power_table power_file)
	@echo 'handoff-fails: the SRAM streamed without its layout'
	$(handoff_python) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(HANDOFF_DIR)/current_fw.gds"); \
	  sram = layout.cell("$(handoff_sram)"); sram.prune_subcells(); sram.clear_shapes(); \
	  layout.write("$(handoff_broken)/gds/current_fw.gds")'
	! FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(handoff_broken)/gds $(handoff_python) flow/handoff_check_gds.py \
	  > $(handoff_broken)/gds.log 2>&1
	grep 'check_gds: FAIL.*$(handoff_sram) is empty' $(handoff_broken)/gds.log
	@echo 'handoff-fails: the abstract without its VDD pin'
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF_DIR)/current_fw.lef > $(handoff_broken)/lef/current_fw.lef
	! $(call handoff_broken_run,lef,check_lef)
	grep 'check_lef: FAIL.*no pin VDD' $(handoff_broken)/lef.log
	@echo 'handoff-fails: a VSS strap 20 um off its trunk and clk_fw on Metal4'
	awk '/^  PIN VSS$$/ { vss = 1 } /^  END VSS$$/ { vss = 0 } \
	  vss && !moved && $$1 == "RECT" && $$3 == 0 && $$5 > 100 { $$2 += 20; $$4 += 20; moved = 1 } \
	  /^  PIN clk_fw$$/ { clock = 1 } clock && /LAYER Metal2/ { sub(/Metal2/, "Metal4"); clock = 0 } { print }' \
	  $(HANDOFF_DIR)/current_fw.lef > $(handoff_broken)/lef_straps/current_fw.lef
	! $(call handoff_broken_run,lef_straps,check_lef)
	grep 'check_lef: FAIL.*VSS strap at [0-9.]* um is under no trunk' $(handoff_broken)/lef_straps.log
	grep 'check_lef: FAIL.*clk_fw has a shape on Metal4 off the north edge' $(handoff_broken)/lef_straps.log
	@echo 'handoff-fails: a register clock pin moved to a net of its own'
	sed '0,/\.CLK(clknet_/s//.CLK(moved_clknet_/' $(HANDOFF_DIR)/current_fw.v > $(handoff_broken)/netlist/current_fw.v
	! $(call handoff_broken_run,netlist,check_netlist,NETLIST=current_fw)
	grep 'check_netlist: FAIL.*unlike any net of final.odb' $(handoff_broken)/netlist.log
	@echo 'handoff-fails: a ground pin on VDD in the netlist with supplies'
	sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' $(HANDOFF_DIR)/current_fw_pg.v > $(handoff_broken)/netlist_pg/current_fw_pg.v
	! $(call handoff_broken_run,netlist_pg,check_netlist,NETLIST=current_fw_pg)
	grep 'check_netlist: FAIL.*has VSS on VDD' $(handoff_broken)/netlist_pg.log
	@echo 'handoff-fails: the slow timing model handed in as the fast one'
	for corner in $(handoff_corners); do ln -s $(handoff_views_path)/current_fw_$$corner.lib $(handoff_broken)/liberty; done
	ln -sf $(handoff_views_path)/current_fw_slow.lib $(handoff_broken)/liberty/current_fw_fast.lib
	! $(call handoff_broken_run,liberty,check_liberty,CORNERS="$(handoff_corners)")
	grep 'check_liberty: FAIL.*not above the faster corner' $(handoff_broken)/liberty.log
	@echo 'handoff-fails: the parasitics without one net'
	ln -s $(handoff_views_path)/current_fw.v $(handoff_views_path)/current_fw_func.sdc $(handoff_broken)/spef
	awk '/^\*D_NET/ && !cut { skip = 1; cut = 1 } !skip; /^\*END/ { skip = 0 }' \
	  $(HANDOFF_DIR)/current_fw_slow.spef > $(handoff_broken)/spef/current_fw_slow.spef
	! $(call handoff_broken_run,spef,check_spef,CORNER=slow)
	grep 'check_spef: FAIL' $(handoff_broken)/spef.log
	@echo 'handoff-fails: functional constraints without the case analysis of scan_en'
	ln -s $(handoff_views_path)/current_fw.v $(handoff_views_path)/current_fw_slow.spef $(handoff_broken)/sdc
	sed '/^set_case_analysis 0 \[get_ports {scan_en}\]$$/d' $(HANDOFF_DIR)/current_fw_func.sdc \
	  > $(handoff_broken)/sdc/current_fw_func.sdc
	! $(call handoff_broken_run,sdc,check_sdc,CORNERS=slow MODE=func)
	grep 'check_sdc: FAIL.*scan_en is X instead of 0' $(handoff_broken)/sdc.log
	@echo 'handoff-fails: functional constraints with a reference pin that the netlist lacks'
	ln -s $(handoff_views_path)/current_fw.v $(handoff_views_path)/current_fw_slow.spef $(handoff_broken)/sdc_pin
	sed '0,/-reference_pin \[get_pins {/s//&lost_/' $(HANDOFF_DIR)/current_fw_func.sdc \
	  > $(handoff_broken)/sdc_pin/current_fw_func.sdc
	! $(call handoff_broken_run,sdc_pin,check_sdc,CORNERS=slow MODE=func)
	grep 'check_sdc: FAIL.*WARNING STA-[0-9]*\] pin .lost_' $(handoff_broken)/sdc_pin.log
	@echo 'handoff-fails: no sign-off report'
	! $(call handoff_broken_run,power,power,SIGNOFF_REPORT=$(handoff_broken)/power/report.json \
	  MSGRATE_REPORT=$(MSGRATE_REPORT) CURRENT_DENSITY_LOG=$(HANDOFF_DIR)/logs/current_density.log)
	grep 'handoff_power: no sign-off report' $(handoff_broken)/power.log
	test ! -e $(handoff_broken)/power/current_fw_power.txt
	@echo 'handoff-fails: current density output of a run that stopped before its table'
	grep -v '^current_density: [A-Z][A-Za-z0-9]* ' $(HANDOFF_DIR)/logs/current_density.log \
	  > $(handoff_broken)/power_table/current_density.log
	! $(call handoff_broken_run,power_table,power,SIGNOFF_REPORT=$(SIGNOFF_REPORT) MSGRATE_REPORT=$(MSGRATE_REPORT) \
	  CURRENT_DENSITY_LOG=$(handoff_broken)/power_table/current_density.log)
	grep 'handoff_power: .* holds no finished current density table' $(handoff_broken)/power_table.log
	test ! -e $(handoff_broken)/power_table/current_fw_power.txt
	@echo 'handoff-fails: a power file without the VSS current and with a current density that is no number'
	sed -e '/^vss_current_ma /d' -e 's/^current_density .*/current_density n\/a/' $(HANDOFF_DIR)/current_fw_power.txt \
	  > $(handoff_broken)/power_file/current_fw_power.txt
	! $(call handoff_broken_run,power_file,check_power)
	grep 'check_power: FAIL.*no vss_current_ma' $(handoff_broken)/power_file.log
	grep 'check_power: FAIL.*current_density is not a number' $(handoff_broken)/power_file.log
	@echo 'handoff-fails: PASS each check failed on its damaged copy'

# integration notes
# The figures that depend on the run are written from its checked views and sign-off output into
# a file of their own, which doc/integration.rst includes.
integration-figures: $(HANDOFF_DIR)/logs/check_lef.log $(HANDOFF_DIR)/logs/check_netlist.log \
  $(HANDOFF_DIR)/logs/check_power.log $(SCAN_TRACE) scripts/integration_figures.py
	$(if $(RUN),,$(error integration-figures: RUN=NAME names the run of FLOW_DIR))
	python3 scripts/integration_figures.py --run $(RUN) --flow $(FLOW_DIR) --handoff $(HANDOFF_DIR) \
	  --report $(SIGNOFF_REPORT) --msgrate-report $(MSGRATE_REPORT) --scan-trace $(SCAN_TRACE) \
	  --output $(INTEGRATION_FIGURES)

# masks changed by an ECO
# Release 1.3's stream is compared with release 1.2's, streamed from the base folder.
.PHONY: mask-changes mask-changes-fails
MASKS_DOC ?= doc/integration_masks.rst
MASKS_TITLE ?= Masks changed by release 1.3
BEFORE_GDS ?= $(FLOW_DIR)/base/final.gds
AFTER_GDS ?= $(FLOW_DIR)/final.gds
BEFORE_NAME ?= release 1.2 (run $(RUN))
AFTER_NAME ?= release 1.3 (run $(RUN))
MASK_CASES ?= build/mask_changes/cases

mask-changes: scripts/gds_masks.py $(BEFORE_GDS) $(AFTER_GDS)
	$(if $(RUN),,$(error mask-changes: RUN=NAME names the run of FLOW_DIR))
	$(handoff_python) scripts/gds_masks.py --before $(BEFORE_GDS) --after $(AFTER_GDS) --top current_fw \
	  --before-name "$(BEFORE_NAME)" --after-name "$(AFTER_NAME)" --title "$(MASKS_TITLE)" \
	  --threads $(THREADS) --out $(MASKS_DOC)

# A damaged copy of AFTER_GDS must show exactly its damaged layers as changed.
mask-changes-fails: scripts/gds_masks.py tests/cases/gds_masks_fails.py $(AFTER_GDS)
	$(handoff_python) tests/cases/gds_masks_fails.py $(AFTER_GDS) $(MASK_CASES) --threads $(THREADS)
