# Release 1.4 benches: every run of the three patched benches and the register block's unit bench on the
# patched RTL, and their bad inputs

ifndef SIMULATE_RUN
include tools/tools.mk
endif

PYTHON ?= python3
ECO2_SRC ?= build/flow/eco2/src
ECO2_TEST_DIR ?= $(dir $(ECO2_SRC))bench
ECO2_CONFIG ?= signoff/sfbc_decoder_eco2.toml
ECO2_CASES := tests/cases/eco2/bench_cases.txt
ECO2_UNIT_CASES := tests/cases/eco2/unit_cases.txt
ECO2_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO2_MODELS := $(foreach cell,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,\
	$(ECO2_KIT)/sg13g2_sram/verilog/$(cell).v) \
	$(ECO2_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(ECO2_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ECO2_BENCH = $(PYTHON) tests/eco2/eco2_bench.py --src $(ECO2_SRC) --config $(ECO2_CONFIG) --models "$(ECO2_MODELS)" \
	--simulate "$(call SIMULATE_RUN,{list},{top})"

.PHONY: eco2-bench test-eco2-bench eco2-unit-bench test-eco2-unit-bench

# One line per run; the main bench's runs come from the patched design.json, the others from the configuration
eco2-bench:
	@$(ECO2_BENCH) runs --out $(ECO2_TEST_DIR)

# Each bad input must fail the run that its line names, with the text given there
test-eco2-bench:
	@$(ECO2_BENCH) cases --out $(ECO2_TEST_DIR)/cases --cases $(ECO2_CASES)

# The register block's unit bench with its REVISION patch, on the patched copy of the block
eco2-unit-bench: $(ECO2_SRC)/design.json
	@$(ECO2_BENCH) --unit axil_regs_tb runs --out $(ECO2_TEST_DIR)/unit

# Each bad input of the register block must fail the unit bench with the text given in its line
test-eco2-unit-bench: $(ECO2_SRC)/design.json
	@$(ECO2_BENCH) --unit axil_regs_tb cases --out $(ECO2_TEST_DIR)/unit_cases --cases $(ECO2_UNIT_CASES)
