.PHONY: eco eco-check

# repair after detailed routing
# Four rounds, each on the routed database of the one before it. After two, the route of the
# second round's repair had left one SRAM input 0.058 ns short of setup (r18), and after three,
# the route of the third round's pin swap left another 0.041 ns short (r22). Sign-off extracts
# that database for the round; it reads final.odb of the flow folder it is given, so a folder
# holds a copy of the database, with nets that share an instance's name renamed.
eco_check = $(FLOW_DIR)/eco_repaired
eco_corners = slow_1p08V_125C fast_1p32V_m40C

$(FLOW_DIR)/14_eco.digest: $(FLOW_DIR)/13_detail_route.digest FORCE
	$(call refresh,$< flow/repair.tcl flow/eco_prepare.tcl flow/eco.tcl flow/route_markers.tcl flow/eco_markers.tcl $(mode_sdc))

$(FLOW_DIR)/15_eco.digest: $(FLOW_DIR)/14_eco.digest FORCE
	$(call refresh,$<)

$(FLOW_DIR)/16_eco.digest: $(FLOW_DIR)/15_eco.digest FORCE
	$(call refresh,$<)

$(FLOW_DIR)/17_eco.digest: $(FLOW_DIR)/16_eco.digest FORCE
	$(call refresh,$<)

# $(1) round, $(2) routed database of the round before
define eco_round
$(FLOW_DIR)/eco_input_$(1)/signoff/parasitics/slow_1p08V_125C.spef: $(2) $(FLOW_DIR)/$(shell echo $$((13 + $(1))))_eco.digest
	mkdir -p $(FLOW_DIR)/eco_input_$(1)
	rm -f $(FLOW_DIR)/eco_input_$(1)/final.odb
	ECO_ROUND=$(1) $$(call openroad,eco_prepare,eco_prepare_$(1))
	ln -sfn $(abspath $(FLOW_DIR)/1_synth.v) $(FLOW_DIR)/eco_input_$(1)/1_synth.v
	signoff run signoff/current_fw.toml -j $(THREADS) --only parasitics -D flow=$(FLOW_DIR)/eco_input_$(1) \
	  --out $(FLOW_DIR)/eco_input_$(1)/signoff

$(FLOW_DIR)/$(shell echo $$((13 + $(1))))_eco.odb: $(FLOW_DIR)/eco_input_$(1)/signoff/parasitics/slow_1p08V_125C.spef
	ECO_ROUND=$(1) $$(call openroad,eco,eco_$(1))
	ECO_ROUND=$(1) $$(call openroad,eco_markers,eco_markers_$(1))
endef

$(eval $(call eco_round,1,$(FLOW_DIR)/13_detail_route.odb))
$(eval $(call eco_round,2,$(FLOW_DIR)/14_eco.odb))
$(eval $(call eco_round,3,$(FLOW_DIR)/15_eco.odb))
$(eval $(call eco_round,4,$(FLOW_DIR)/16_eco.odb))

# critical sinks
# A fifth round on the fourth's routed database moves each endpoint still short of setup whose D
# hangs on a buffer with other loads to the buffer's input net (flow/eco_sinks.tcl).
$(FLOW_DIR)/18_eco.digest: $(FLOW_DIR)/17_eco.digest FORCE
	$(call refresh,$< flow/eco_prepare.tcl flow/eco_sinks.tcl flow/route_markers.tcl $(func_sdc))

$(FLOW_DIR)/eco_input_5/signoff/parasitics/slow_1p08V_125C.spef: $(FLOW_DIR)/17_eco.odb $(FLOW_DIR)/18_eco.digest
	mkdir -p $(FLOW_DIR)/eco_input_5
	rm -f $(FLOW_DIR)/eco_input_5/final.odb
	ECO_ROUND=5 $(call openroad,eco_prepare,eco_prepare_5)
	ln -sfn $(abspath $(FLOW_DIR)/1_synth.v) $(FLOW_DIR)/eco_input_5/1_synth.v
	signoff run signoff/current_fw.toml -j $(THREADS) --only parasitics -D flow=$(FLOW_DIR)/eco_input_5 \
	  --out $(FLOW_DIR)/eco_input_5/signoff

$(FLOW_DIR)/18_eco.odb: $(FLOW_DIR)/eco_input_5/signoff/parasitics/slow_1p08V_125C.spef
	$(call openroad,eco_sinks)

# a repair round after the fifth
# The fifth round's move loads the sum gate with one more pin and wire, so the other loads of the
# buffer that it bypassed arrive later. In run r36 that took three of them below zero (-0.016 ns
# at worst). A sixth round, the same as the first four, is timed on sign-off's parasitics of the
# fifth's route and gives those registers later clocks where their outputs have time to spare.
# Run on r36's fifth-round database and its parasitics, that step alone left the worst setup
# slack at +0.027 ns (port 7's bit, whose output is the scan output of its chain and whose clock
# is kept).
$(FLOW_DIR)/19_eco.digest: $(FLOW_DIR)/18_eco.digest FORCE
	$(call refresh,$<)

$(eval $(call eco_round,6,$(FLOW_DIR)/18_eco.odb))

eco: $(FLOW_DIR)/19_eco.odb

# timing, routing and antennas of the repaired database
eco-check: $(FLOW_DIR)/19_eco.odb
	mkdir -p $(eco_check)
	ln -sfn $(abspath $<) $(eco_check)/final.odb
	ln -sfn $(abspath $(FLOW_DIR)/1_synth.v) $(eco_check)/1_synth.v
	signoff run signoff/current_fw.toml -j $(THREADS) --only timing,routing,antenna -D flow=$(eco_check) \
	  --out $(eco_check)/signoff
