# A flow folder given on the command line is signed off as it is. Without one, the sign-off
# builds its own.
signoff_flow := $(if $(filter file,$(origin FLOW_DIR)),build/signoff_flow,$(FLOW_DIR))
signoff_out := build/signoff/$(notdir $(signoff_flow))
msgrate_out := $(signoff_out)-msgrate
checks_out := $(signoff_out)-checks

# layout stages up to the stream, the repair after routing among them
signoff_stages := gds

# checks, each run to the end whatever the others gave
signoff_checks := signoff-run signoff-msgrate current-density utilization power-modes signoff-scan-flush \
  strap-gaps supply-pins spare-distance grt-probe antenna-strict

.PHONY: signoff signoff-build signoff-record signoff-release $(signoff_checks) \
	current-density-fails utilization-fails power-modes-fails signoff-scan-flush-fails \
	strap-gaps-fails supply-pins-fails antenna-strict-fails

signoff: signoff-build
	@failed=; \
	for check in $(signoff_checks); do \
		$(MAKE) --no-print-directory $$check FLOW_DIR=$(signoff_flow) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS $(signoff_flow)"

signoff-build:
	$(MAKE) --no-print-directory $(signoff_stages) FLOW_DIR=$(signoff_flow)

signoff-run:
	signoff run signoff/current_fw.toml -D flow=$(signoff_flow) --out $(signoff_out) -j $(THREADS)

signoff-record:
	signoff run signoff/current_fw.toml -D flow=$(signoff_flow) --out $(signoff_out) -j $(THREADS) --record

# The release bars, in a folder of their own so that the sign-off's reports stay.
signoff-release:
	signoff run signoff/current_fw.toml -D flow=$(signoff_flow) --out $(signoff_out)-release -j $(THREADS) --release

# power and drop on the msgrate run
# The locked limits fix the workload at the peak run and its window. This run reads a copy of them
# with the msgrate run and its window of packed messages instead, and is no sign-off.
signoff-msgrate:
	mkdir -p $(dir $(msgrate_out))
	sed -e 's/^workload = "test=peak"$$/workload = "test=msgrate"/' \
		-e 's/^from_ns = "peak_from_ns"$$/from_ns = "msgrate_from_ns"/' \
		-e 's/^to_ns = "peak_to_ns"$$/to_ns = "msgrate_to_ns"/' \
		signoff/current_fw.limits.toml > $(msgrate_out).limits.toml
	sed -e 's|^include = .*|include = "$(msgrate_out).limits.toml"\nname = "current_fw-msgrate"|' \
		signoff/current_fw.toml > $(msgrate_out).toml
	grep -q '^workload = "test=msgrate"$$' $(msgrate_out).limits.toml
	grep -q '^from_ns = "msgrate_from_ns"$$' $(msgrate_out).limits.toml
	grep -q '^to_ns = "msgrate_to_ns"$$' $(msgrate_out).limits.toml
	! grep -q '^[a-z_]* = ".*peak' $(msgrate_out).limits.toml
	grep -q '^include = "$(msgrate_out).limits.toml"$$' $(msgrate_out).toml
	signoff run $(msgrate_out).toml --only power,ir -D flow=$(signoff_flow) --out $(msgrate_out) -j $(THREADS)

# own checks
signoff_db = $(signoff_flow)/final.odb

current-density:
	CHECKED_DB=$(signoff_db) SIGNOFF_RUNS="$(signoff_out) $(msgrate_out)" \
		openroad -no_init -exit -threads 1 scripts/current_density.tcl

utilization:
	CHECKED_DB=$(signoff_db) openroad -no_init -exit -threads 1 scripts/utilization.tcl

power-modes:
	tclsh scripts/power_modes.tcl $(signoff_out) $(msgrate_out)

# supply pins of release 1.1, written by 'make pins-def' and committed
pins_def = signoff/frozen/release_1_1_pins.def

strap-gaps:
	CHECKED_DB=$(signoff_db) openroad -no_init -exit -threads 1 scripts/strap_gaps.tcl

supply-pins:
	CHECKED_DB=$(signoff_db) REFERENCE_DEF=$(pins_def) openroad -no_init -exit -threads 1 scripts/supply_pins.tcl

# antennas with macros' metal and gates, a driver or diode counting from the layer that joins it
antenna-strict:
	python3 scripts/antenna_strict.py $(signoff_flow)/final.gds current_fw $(checks_out)/antenna $(THREADS)

signoff-scan-flush:
	$(MAKE) --no-print-directory scan-flush FLOW_DIR=$(signoff_flow) ODB=$(abspath $(signoff_db)) \
		scan_dir=$(abspath $(checks_out)/scan)

# each on a broken copy, passing only when the check fails
current-density-fails:
	CHECKED_DB=$(signoff_db) RUN=$(signoff_out) CASE_DIR=$(checks_out)/cases tclsh tests/cases/current_density_fails.tcl

utilization-fails:
	CHECKED_DB=$(signoff_db) CASE_DIR=$(checks_out)/cases \
		openroad -no_init -exit -threads 1 tests/cases/utilization_fails.tcl

power-modes-fails:
	tclsh tests/cases/power_modes_fails.tcl $(signoff_out) $(msgrate_out) $(checks_out)/cases

strap-gaps-fails:
	CHECKED_DB=$(signoff_db) CASE_DIR=$(checks_out)/cases \
		openroad -no_init -exit -threads 1 tests/cases/strap_gaps_fails.tcl

supply-pins-fails:
	CHECKED_DB=$(signoff_db) REFERENCE_DEF=$(pins_def) CASE_DIR=$(checks_out)/cases \
		openroad -no_init -exit -threads 1 tests/cases/supply_pins_fails.tcl

# a probe inverter under a Metal5 plate, bare (must fail on Ant.b_Metal5), within the standing
# ratio, and joined to a diode
antenna_probe_dir = $(checks_out)/cases/antenna
antenna_kit_gds = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

antenna-strict-fails:
	mkdir -p $(antenna_probe_dir)
	for probe in bare standing protected; do \
		$(PYTHON_EXE) tests/cases/antenna_probe.py $(antenna_kit_gds) $(antenna_probe_dir)/$$probe.gds $$probe || exit 1; \
		python3 scripts/antenna_strict.py $(antenna_probe_dir)/$$probe.gds antenna_probe $(antenna_probe_dir)/$$probe 1 \
			> $(antenna_probe_dir)/$$probe.txt; echo $$? > $(antenna_probe_dir)/$$probe.status; \
	done
	cat $(antenna_probe_dir)/bare.txt
	grep -q '^1$$' $(antenna_probe_dir)/bare.status
	grep -q "^antenna-strict: breaks Ant.b_Metal5 gate at .* ratio 268" $(antenna_probe_dir)/bare.txt
	grep -q '^0$$' $(antenna_probe_dir)/standing.status
	grep -q "^antenna-strict: stands Ant.b_Metal5 gate at .* ratio 206" $(antenna_probe_dir)/standing.txt
	grep -q '^0$$' $(antenna_probe_dir)/protected.status
	grep -q "^antenna-strict: PASS no item over a ratio of 220, 0 standing" $(antenna_probe_dir)/protected.txt
	@echo "antenna-strict-fails: PASS the check fails on the bare probe and passes the standing and protected ones"

signoff-scan-flush-fails:
	$(MAKE) --no-print-directory scan-flush-fails FLOW_DIR=$(signoff_flow) ODB=$(abspath $(signoff_db)) \
		scan_dir=$(abspath $(checks_out)/scan)
