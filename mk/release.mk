.PHONY: release-patch

release_1_1_patch = eco/release_1_1.patch
release_1_3_patch = eco/release_1_3.patch

# commits of the releases' design and flow
release_1_0_commit = 0778611
release_1_1_commit = 3184359
release_1_2_commit = be1952a
release_1_3_commit = df12b45

# release 1.3
# Its layout is release 1.2's routed one with a metal-only ECO. Release 1.2's layout is built in the
# folder base, from a copy of the RTL with release 1.3's change taken out again. The file names of
# that copy are given relative to it in the synthesis digest, so that the base has release 1.2's
# digests and a base folder of release 1.2 is kept.
ifeq ($(LAYOUT),eco)
base_flow = $(FLOW_DIR)/base
base_source = $(base_flow)/release_1_2

$(base_source)/design.json: $(release_1_3_patch) $(DESIGN_JSON) FORCE
	rm -rf $(base_source)
	mkdir -p $(base_source)
	cp -r rtl $(base_source)/
	patch -R -p1 -s -d $(base_source) < $(release_1_3_patch)
	python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); \
	  d["files"] = ["$(base_source)/" + name for name in d["files"]]; json.dump(d, sys.stdout, indent=2)' > $@

.PHONY: base
base: $(base_flow)/final.odb

$(base_flow)/final.odb: $(base_source)/design.json FORCE
	$(MAKE) --no-print-directory $@ FLOW_DIR=$(base_flow) DESIGN_JSON=$(base_source)/design.json \
	  SOURCE_ROOT=$(base_source)/ LAYOUT=base
endif

# The patches are written from the history, once an RTL change is made. A build applies them and
# needs no history.
release-patch:
	{ echo "Release 1.1's change to the RTL of release 1.0 (commit $(release_1_0_commit)), written by 'make release-patch'."; \
	  echo "'make bench-release-1.0' applies it in reverse to a copy of rtl/, to run the tcp run on release 1.0's RTL."; \
	  echo; git diff $(release_1_0_commit) $(release_1_1_commit) -- rtl; } > $(release_1_1_patch)
	{ echo "Release 1.3's change to the RTL of release 1.2 (commit $(release_1_2_commit)), written by 'make release-patch'."; \
	  echo "The layout flow applies it in reverse to a copy of rtl/ to rebuild release 1.2's layout, the start of the ECO."; \
	  echo; git diff $(release_1_2_commit) $(release_1_3_commit) -- rtl; } > $(release_1_3_patch)

# release 1.1's cases on release 1.0's RTL
# The tcp run must fail there, on the cases of a segment blocked while inside the block, and the
# target passes only then. The log is kept for the record. The last check prints every other
# failing line, without grep -q, which under pipefail can end the first grep by SIGPIPE and let
# the check pass.
release_1_0_sim = $(abspath build/sim_release_1_0)
release_1_0_rtl = $(shell python3 -c 'import json; print(" ".join("$(release_1_0_sim)/" + name for name in json.load(open("design.json"))["files"]))')

.PHONY: bench-release-1.0
bench-release-1.0:
	rm -rf $(release_1_0_sim)
	mkdir -p $(release_1_0_sim)
	cp -r rtl $(release_1_0_sim)/
	patch -R -p1 -s -d $(release_1_0_sim) < $(release_1_3_patch)
	patch -R -p1 -s -d $(release_1_0_sim) < $(release_1_1_patch)
	$(MAKE) --no-print-directory sim-one TEST=tcp ARGS=+max_errors=2000 sim_dir=$(release_1_0_sim) \
	  sim_rtl="$(release_1_0_rtl)" > $(release_1_0_sim)/tcp.log 2>&1 || true
	! grep -q '^BENCH PASS$$' $(release_1_0_sim)/tcp.log
	grep -c '^BENCH FAIL at' $(release_1_0_sim)/tcp.log
	! grep '^BENCH FAIL at' $(release_1_0_sim)/tcp.log | grep -v '(inside'

# release 1.3's cases on release 1.2's RTL
# The session run must fail there, on the cases of session ID 0x0000, and the target passes only
# then. The log is kept for the record, and the last check is written as release 1.0's.
release_1_2_sim = $(abspath build/sim_release_1_2)
release_1_2_rtl = $(shell python3 -c 'import json; print(" ".join("$(release_1_2_sim)/" + name for name in json.load(open("design.json"))["files"]))')

.PHONY: bench-release-1.2
bench-release-1.2:
	rm -rf $(release_1_2_sim)
	mkdir -p $(release_1_2_sim)
	cp -r rtl $(release_1_2_sim)/
	patch -R -p1 -s -d $(release_1_2_sim) < $(release_1_3_patch)
	$(MAKE) --no-print-directory sim-one TEST=session ARGS=+max_errors=2000 sim_dir=$(release_1_2_sim) \
	  sim_rtl="$(release_1_2_rtl)" > $(release_1_2_sim)/session.log 2>&1 || true
	! grep -q '^BENCH PASS$$' $(release_1_2_sim)/session.log
	grep -c '^BENCH FAIL at' $(release_1_2_sim)/session.log
	! grep '^BENCH FAIL at' $(release_1_2_sim)/session.log | grep -v 'session 0x0000'
