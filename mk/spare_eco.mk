.PHONY: eco-refuses

# release 1.3's fix
# It is wired from release 1.2's spare cells in the metal below Metal5, on release 1.2's routed
# layout (mk/release.mk). The changed nets are routed in a scratch session where every other net
# is held as special wiring, and their wiring is spliced into release 1.2's DEF.
ifeq ($(LAYOUT),eco)
eco_dir = $(FLOW_DIR)/eco
eco_sources = eco/release_1_2_final_def.sha256 flow/setup.tcl flow/rc.tcl flow/spare_taps.tcl \
  flow/spare_eco.tcl flow/spare_route.py flow/spare_splice.py flow/spare_final.tcl $(func_sdc)

$(FLOW_DIR)/final.digest: $(base_flow)/final.odb FORCE
	$(call refresh,$(base_flow)/final.digest $(eco_sources))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.digest $(base_flow)/final.odb $(results)/1_synth.odb
	rm -rf $(eco_dir)
	$(call openroad,spare_taps)
	$(call openroad,spare_eco)
	FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) openroad -threads $(THREADS) -no_init -exit -python \
	  flow/spare_route.py 2>&1 | tee $(FLOW_DIR)/logs/spare_route.log
	python3 flow/spare_splice.py $(base_flow)/final.def $(eco_dir)/nets.txt $(eco_dir)/final.def \
	  $$(ls $(eco_dir)/routed_*.def | sort) 2>&1 | tee $(FLOW_DIR)/logs/spare_splice.log
	ECO_DEF=$(eco_dir)/final.def $(call openroad,spare_final)
endif

# The stage must refuse a start that is not release 1.2's routed DEF. Its first session is run on
# a copy with one coordinate changed, and the target passes only when it stops there.
refuse_dir = build/eco_refuses
eco-refuses:
	rm -rf $(refuse_dir)
	mkdir -p $(refuse_dir)/base
	sed -e '0,/( 1398240 58380 ) ( \* 62580 )/s//( 1398240 58800 ) ( * 62580 )/' $(FLOW_DIR)/base/final.def \
	  > $(refuse_dir)/base/final.def
	! cmp -s $(FLOW_DIR)/base/final.def $(refuse_dir)/base/final.def
	! FLOW_DIR=$(refuse_dir) openroad -no_init -exit flow/spare_taps.tcl > $(refuse_dir)/spare_taps.log 2>&1
	grep "spare_taps: .* has the digest .*, not release 1.2's" $(refuse_dir)/spare_taps.log

# The fix moves no cell, so the global-route probe runs on release 1.2's placed database with its
# tree.
ifeq ($(LAYOUT),eco)
.PHONY: grt-probe grt-probe-fails
grt-probe grt-probe-fails: $(base_flow)/final.odb
	$(MAKE) --no-print-directory $@ FLOW_DIR=$(base_flow) DESIGN_JSON=$(base_source)/design.json \
	  SOURCE_ROOT=$(base_source)/ LAYOUT=base
endif

# release 1.2's stream, which the mask comparison reads
ifeq ($(LAYOUT),eco)
$(base_flow)/final.gds: $(base_flow)/final.odb
	$(MAKE) --no-print-directory $@ FLOW_DIR=$(base_flow) DESIGN_JSON=$(base_source)/design.json \
	  SOURCE_ROOT=$(base_source)/ LAYOUT=base
endif

# worst paths through the decision gate of the fix and through the spares in use, setup at the
# slow corner and hold at the fast one, in the functional mode, on the sign-off's parasitics
.PHONY: eco-paths
eco-paths:
	mkdir -p $(checks_out)
	for corner in slow fast; do \
	  CHECKED_DB=$(signoff_db) SIGNOFF_RUN=$(signoff_out) CORNER=$$corner FLOW_DIR=$(signoff_flow) \
	    openroad -no_init -exit -threads $(THREADS) scripts/eco_paths.tcl > $(checks_out)/eco_paths_$$corner.rpt || exit 1; \
	done
