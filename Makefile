SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
THREADS ?= 4
DESIGN_JSON ?= design.json
LAYOUT ?= full
export FLOW_DIR

.PHONY: all synth floorplan place pins scan pdn global_place scan_chains spares detail_place timing \
  place_repair cts global_route detail_route eco final gds picture grt-probe grt-probe-fails \
  check-floorplan check-floorplan-fails check-bist-compare check-bist-compare-fails FORCE

all: place

# physical flow
# Each stage reruns when the digest of its inputs' content changes. A digest file is rewritten
# only then, and it holds the digest of the stage before it, so a change runs every later stage.
results = $(FLOW_DIR)/results/ihp-sg13g2/current_fw/base
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
clock_sdc = constraints/current_fw_clocks.sdc
func_sdc = constraints/current_fw_func.sdc $(clock_sdc)
mode_sdc = $(func_sdc) constraints/current_fw_mbist.sdc constraints/current_fw_shift.sdc

define refresh
	@mkdir -p $(FLOW_DIR)/logs
	@cat $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad
	FLOW_DIR=$(FLOW_DIR) openroad -threads $(THREADS) -no_init -exit flow/$(1).tcl 2>&1 \
	  | tee $(FLOW_DIR)/logs/$(or $(2),$(1)).log
endef

# The bench's entries of design.json are left out, so that a change of the bench alone does not
# synthesize again.
$(FLOW_DIR)/1_synth.digest: FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@{ python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); d.pop("bench"); \
	  d["files"] = [name.removeprefix("$(SOURCE_ROOT)") for name in d["files"]]; print(json.dumps(d, sort_keys=True))'; \
	  cat $(rtl_files) flow/config.mk $(func_sdc); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/2_floorplan.digest: $(FLOW_DIR)/1_synth.digest FORCE
	$(call refresh,$< flow/setup.tcl flow/rc.tcl flow/floorplan.tcl $(func_sdc))

$(FLOW_DIR)/3_pins.digest: $(FLOW_DIR)/2_floorplan.digest FORCE
	$(call refresh,$< flow/pins.tcl)

$(FLOW_DIR)/4_scan.digest: $(FLOW_DIR)/3_pins.digest FORCE
	$(call refresh,$< flow/scan.tcl)

$(FLOW_DIR)/5_pdn.digest: $(FLOW_DIR)/4_scan.digest FORCE
	$(call refresh,$< flow/pdn.tcl flow/pdn_mouths.tcl)

$(FLOW_DIR)/6_global_place.digest: $(FLOW_DIR)/5_pdn.digest FORCE
	$(call refresh,$< flow/global_place.tcl)

$(FLOW_DIR)/7_scan_chains.digest: $(FLOW_DIR)/6_global_place.digest FORCE
	$(call refresh,$< flow/scan_chains.tcl)

$(FLOW_DIR)/7_spares.digest: $(FLOW_DIR)/7_scan_chains.digest FORCE
	$(call refresh,$< flow/spares.tcl)

$(FLOW_DIR)/8_detail_place.digest: $(FLOW_DIR)/7_spares.digest FORCE
	$(call refresh,$< flow/repair.tcl flow/detail_place.tcl)

$(FLOW_DIR)/9_place_repair.digest: $(FLOW_DIR)/8_detail_place.digest FORCE
	$(call refresh,$< flow/repair.tcl flow/place_repair.tcl $(func_sdc))

$(FLOW_DIR)/10_cts.digest: $(FLOW_DIR)/9_place_repair.digest FORCE
	$(call refresh,$< flow/repair.tcl flow/cts.tcl $(mode_sdc))

$(FLOW_DIR)/11_cts_repair.digest: $(FLOW_DIR)/10_cts.digest FORCE
	$(call refresh,$< flow/repair.tcl flow/shift_room.tcl flow/cts_repair.tcl flow/test_hold.tcl $(mode_sdc))

$(FLOW_DIR)/12_global_route.digest: $(FLOW_DIR)/11_cts_repair.digest FORCE
	$(call refresh,$< flow/sram_diodes.tcl flow/global_route.tcl)

$(FLOW_DIR)/13_detail_route.digest: $(FLOW_DIR)/12_global_route.digest FORCE
	$(call refresh,$< flow/detail_route.tcl)

# The layout ends with the repair after routing. LAYOUT=eco, at release 1.3's commit, started its
# metal-only fix from release 1.2's layout instead (mk/release.mk).
ifneq ($(LAYOUT),eco)
$(FLOW_DIR)/final.digest: $(FLOW_DIR)/19_eco.digest FORCE
	$(call refresh,$< flow/final.tcl)
endif

$(FLOW_DIR)/timing.digest: FORCE
	$(call refresh,flow/setup.tcl flow/timing.tcl $(mode_sdc))

$(results)/1_synth.odb: $(FLOW_DIR)/1_synth.digest
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
	  NUM_CORES=$(THREADS) DESIGN_JSON=$(abspath $(DESIGN_JSON)) clean_synth synth
	cp $(results)/1_2_yosys.v $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.digest $(results)/1_synth.odb
	$(call openroad,floorplan)

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/3_pins.digest $(FLOW_DIR)/2_floorplan.odb
	$(call openroad,pins)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.digest $(FLOW_DIR)/3_pins.odb
	$(call openroad,scan)

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/5_pdn.digest $(FLOW_DIR)/4_scan.odb
	$(call openroad,pdn)

$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/6_global_place.digest $(FLOW_DIR)/5_pdn.odb
	$(call openroad,global_place)

$(FLOW_DIR)/7_scan_chains.odb: $(FLOW_DIR)/7_scan_chains.digest $(FLOW_DIR)/6_global_place.odb
	$(call openroad,scan_chains)

$(FLOW_DIR)/7_spares.odb: $(FLOW_DIR)/7_spares.digest $(FLOW_DIR)/7_scan_chains.odb
	$(call openroad,spares)

$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/8_detail_place.digest $(FLOW_DIR)/7_spares.odb
	$(call openroad,detail_place)

$(FLOW_DIR)/9_place_repair.odb: $(FLOW_DIR)/9_place_repair.digest $(FLOW_DIR)/8_detail_place.odb
	$(call openroad,place_repair)

$(FLOW_DIR)/10_cts.odb: $(FLOW_DIR)/10_cts.digest $(FLOW_DIR)/9_place_repair.odb
	$(call openroad,cts)

# The tree's room under the tck port skew bar of shift is measured first, and hold in the test
# modes is repaired after the functional repair, a mode to a session.
$(FLOW_DIR)/11_cts_repair.odb: $(FLOW_DIR)/11_cts_repair.digest $(FLOW_DIR)/10_cts.odb
	$(call openroad,shift_room)
	$(call openroad,cts_repair)
	MODE=shift $(call openroad,test_hold,test_hold_shift)
	MODE=mbist $(call openroad,test_hold,test_hold_mbist)

$(FLOW_DIR)/12_global_route.odb: $(FLOW_DIR)/12_global_route.digest $(FLOW_DIR)/11_cts_repair.odb
	$(call openroad,global_route)

$(FLOW_DIR)/13_detail_route.odb: $(FLOW_DIR)/13_detail_route.digest $(FLOW_DIR)/12_global_route.odb
	$(call openroad,detail_route)

ifneq ($(LAYOUT),eco)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.digest $(FLOW_DIR)/19_eco.odb
	$(call openroad,final)
endif

# layout stream
# KLayout reads the LEFs named in its technology file relative to the DEF's folder.
platform = $(FLOW_HOME)/platforms/ihp-sg13g2
sram_view = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(platform)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --map-files $(platform)/sg13g2.map \
	  --lef-files $(platform)/lef/sg13g2_tech.lef $(platform)/lef/sg13g2_stdcell.lef \
	  $(sram_view)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=current_fw -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(platform)/gds/sg13g2_stdcell.gds $(sram_view)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(platform)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log

# layout pictures
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	STAGE=$* QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -gui flow/picture.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/picture_$*.log

# timing of each stage in each mode
$(FLOW_DIR)/reports/8_timing_%.rpt: $(FLOW_DIR)/timing.digest $(FLOW_DIR)/8_detail_place.odb
	STAGE=8_detail_place MODE=$* $(call openroad,timing,timing_$*)

$(FLOW_DIR)/reports/9_timing_%.rpt: $(FLOW_DIR)/timing.digest $(FLOW_DIR)/9_place_repair.odb
	STAGE=9_place_repair MODE=$* $(call openroad,timing,9_timing_$*)

$(FLOW_DIR)/reports/11_timing_%.rpt: $(FLOW_DIR)/timing.digest $(FLOW_DIR)/11_cts_repair.odb
	STAGE=11_cts_repair MODE=$* $(call openroad,timing,11_timing_$*)

$(FLOW_DIR)/reports/12_timing_%.rpt: $(FLOW_DIR)/timing.digest $(FLOW_DIR)/12_global_route.odb
	STAGE=12_global_route MODE=$* $(call openroad,timing,12_timing_$*)

$(FLOW_DIR)/reports/final_timing_%.rpt: $(FLOW_DIR)/timing.digest $(FLOW_DIR)/final.odb
	STAGE=final MODE=$* $(call openroad,timing,final_timing_$*)

synth: $(results)/1_synth.odb
floorplan: $(FLOW_DIR)/2_floorplan.odb
pins: $(FLOW_DIR)/3_pins.odb
scan: $(FLOW_DIR)/4_scan.odb
pdn: $(FLOW_DIR)/5_pdn.odb
global_place: $(FLOW_DIR)/6_global_place.odb
scan_chains: $(FLOW_DIR)/7_scan_chains.odb
spares: $(FLOW_DIR)/7_spares.odb
detail_place: $(FLOW_DIR)/8_detail_place.odb
timing: $(foreach mode,func mbist shift,$(FLOW_DIR)/reports/8_timing_$(mode).rpt)
place_repair: $(FLOW_DIR)/9_place_repair.odb $(FLOW_DIR)/9_place_repair.png $(foreach mode,func mbist shift,$(FLOW_DIR)/reports/9_timing_$(mode).rpt)
cts: $(FLOW_DIR)/11_cts_repair.odb $(foreach mode,func mbist shift,$(FLOW_DIR)/reports/11_timing_$(mode).rpt)
global_route: $(FLOW_DIR)/12_global_route.odb $(foreach mode,func mbist shift,$(FLOW_DIR)/reports/12_timing_$(mode).rpt)
detail_route: $(FLOW_DIR)/13_detail_route.odb
final: $(FLOW_DIR)/final.odb $(foreach mode,func mbist shift,$(FLOW_DIR)/reports/final_timing_$(mode).rpt)
gds: $(FLOW_DIR)/final.gds
place: detail_place timing

# The routed layout's picture goes to runs/ for the record.
PICTURE ?= final
picture: $(FLOW_DIR)/$(PICTURE).png
	cp $< runs/layout.png

ifneq ($(LAYOUT),eco)
# global-route probe
# The placed database with its tree and the SRAM diodes is routed globally with the stage's layer
# adjustments and with each raised by 0.05. Each must end without overflow.
grt-probe: $(FLOW_DIR)/11_cts_repair.odb
	PROBE_NAME=flow PROBE_RAISE=0 $(call openroad,grt_probe,grt_probe_flow)
	PROBE_NAME=raised PROBE_RAISE=0.05 $(call openroad,grt_probe,grt_probe_raised)

# With every adjustment raised by 0.35 and no congestion iterations, the probe must overflow and
# fail.
grt-probe-fails: $(FLOW_DIR)/11_cts_repair.odb
	! PROBE_NAME=fails PROBE_RAISE=0.35 PROBE_ITERATIONS=0 $(call openroad,grt_probe,grt_probe_fails)
	grep -q '^grt_probe fails: FAIL overflow [1-9]' $(FLOW_DIR)/logs/grt_probe_fails.log
endif

# floorplan check
check-floorplan: $(FLOW_DIR)/8_detail_place.odb
	FLOW_DIR=$(FLOW_DIR) CHECKED_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-fails: $(FLOW_DIR)/8_detail_place.odb
	FLOW_DIR=$(FLOW_DIR) CHECKED_DB=$< openroad -no_init -exit tests/cases/check_floorplan_fails.tcl

# bist compare check
check-bist-compare: $(FLOW_DIR)/2_floorplan.odb
	FLOW_DIR=$(FLOW_DIR) CHECKED_DB=$< openroad -no_init -exit scripts/bist_compare.tcl

check-bist-compare-fails: $(FLOW_DIR)/2_floorplan.odb
	FLOW_DIR=$(FLOW_DIR) CHECKED_DB=$< openroad -no_init -exit tests/cases/bist_compare_fails.tcl

FORCE:

-include mk/*.mk
