root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../..)
kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
build ?= $(root)/build/unit/mbist
rtl ?= $(root)/rtl
threads ?= $(or $(THREADS),4)

sources = \
	$(rtl)/fw_pkg.sv \
	$(rtl)/fw_sync.sv \
	$(rtl)/fw_sram.sv \
	$(rtl)/fw_mbist.sv \
	$(rtl)/fw_tap.sv \
	$(root)/tests/unit/mbist/mbist_tb.sv \
	$(kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run
run:
	mkdir -p $(build)
	verilator --binary --timing -Wno-fatal -j $(threads) --top-module mbist_tb -Mdir $(build) -DFUNCTIONAL \
		--x-initial unique -o mbist_tb $(sources) > $(build)/compile.log 2>&1 || { cat $(build)/compile.log; exit 1; }
	$(build)/mbist_tb +verilator+rand+reset+2 > $(build)/run.log
	cat $(build)/run.log
	grep -q '^PASS' $(build)/run.log
