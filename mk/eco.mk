.PHONY: eco eco-check

# repair after detailed routing
# Sign-off extracts the routed database for the repair. It reads final.odb of the flow folder it
# is given, so a folder holds the routed database, with nets that share an instance's name
# renamed, and another folder links the repaired one.
eco_routed = $(FLOW_DIR)/eco_routed
eco_repaired = $(FLOW_DIR)/eco_repaired
eco_spef = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(eco_routed)/signoff/parasitics/$(corner).spef)

define eco_links
	mkdir -p $(2)
	ln -sfn $(abspath $(1)) $(2)/final.odb
	ln -sfn $(abspath $(FLOW_DIR)/1_synth.v) $(2)/1_synth.v
endef

$(FLOW_DIR)/14_eco.digest: $(FLOW_DIR)/13_detail_route.digest FORCE
	$(call refresh,$< flow/eco_prepare.tcl flow/eco.tcl $(mode_sdc))

$(eco_spef) &: $(FLOW_DIR)/13_detail_route.odb $(FLOW_DIR)/14_eco.digest
	mkdir -p $(eco_routed)
	rm -f $(eco_routed)/final.odb
	$(call openroad,eco_prepare)
	ln -sfn $(abspath $(FLOW_DIR)/1_synth.v) $(eco_routed)/1_synth.v
	signoff run signoff/current_fw.toml -j $(THREADS) --only parasitics -D flow=$(eco_routed) --out $(eco_routed)/signoff

$(FLOW_DIR)/14_eco.odb: $(FLOW_DIR)/14_eco.digest $(eco_spef)
	$(call openroad,eco)

eco: $(FLOW_DIR)/14_eco.odb

# timing, routing and antennas of the repaired database
eco-check: $(FLOW_DIR)/14_eco.odb
	$(call eco_links,$<,$(eco_repaired))
	signoff run signoff/current_fw.toml -j $(THREADS) --only timing,routing,antenna -D flow=$(eco_repaired) \
	  --out $(eco_repaired)/signoff
