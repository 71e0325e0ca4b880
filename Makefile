# sfbc_decoder: synthesis, layout and their checks

include tools/tools.mk

TOP := sfbc_decoder

# Outline: the requirement's (the default) or the compact derivative, each with its own build folder and its own
# sign-off configuration; every difference between them stands in flow/settings.tcl
OUTLINE ?= requirement
ifeq ($(OUTLINE),requirement)
BUILD := build/flow
CONFIG := $(TOP)
FILL_TARGET_DAMAGE := tests/cases/fill/target_uncertainty.tcl
else ifeq ($(OUTLINE),compact)
BUILD := build/flow_compact
CONFIG := $(TOP)_compact
FILL_TARGET_DAMAGE := tests/cases/fill/target_uncertainty_compact.tcl
else
$(error OUTLINE must be requirement or compact, not '$(OUTLINE)')
endif
export FLOW_OUTLINE := $(OUTLINE)
DESIGN_JSON := design.json
FUNC_SDC := constraints/$(TOP)_func.sdc

# Speed grade: the 115 MHz parts (empty, releases 1.0 to 1.4) or release 1.5's 122.88 MHz grade (122m), a layout
# of its own in the requirement's outline from release 1.4's patched sources, with its own design description and
# functional constraints, in a build folder of its own
GRADE ?=
ifeq ($(GRADE),122m)
ifneq ($(OUTLINE),requirement)
$(error GRADE=122m is built in the requirement's outline only)
endif
BUILD := build/flow_122m
CONFIG := $(TOP)_122m
DESIGN_JSON := design_122m.json
GRADE_SRC := $(BUILD)/src
FUNC_SDC := constraints/$(TOP)_122m_func.sdc
FILL_TARGET_DAMAGE := tests/cases/fill/target_uncertainty_122m.tcl
# Every signal pin at its place in release 1.4's layout of the requirement's outline (make pin-plan writes it)
PIN_PLAN := flow/pin_plan_release14.txt
else ifneq ($(GRADE),)
$(error GRADE must be empty or 122m, not '$(GRADE)')
endif
PIN_PLAN ?=
export FLOW_GRADE := $(GRADE)
export FLOW_FUNC_SDC := $(FUNC_SDC)
export FLOW_PIN_PLAN := $(PIN_PLAN)

# Layout: the outline's own (base, releases 1.0 to 1.3) or release 1.4's metal-only ECO on it (eco2), whose
# patched sources, synthesis, layout and views stand in a folder of the base build
LAYOUT ?= base
BASE_BUILD := $(BUILD)
BASE_CONFIG := $(CONFIG)
ifeq ($(LAYOUT),eco2)
ifneq ($(GRADE),)
$(error LAYOUT=eco2 is release 1.4's change of a 115 MHz layout, not of GRADE=$(GRADE))
endif
BUILD := $(BASE_BUILD)/eco2
CONFIG := $(BASE_CONFIG)_eco2
ECO2_SRC := $(BUILD)/src
DESIGN_JSON := $(ECO2_SRC)/design.json
else ifneq ($(LAYOUT),base)
$(error LAYOUT must be base or eco2, not '$(LAYOUT)')
endif
PYTHON ?= python3
OPENROAD ?= openroad

export FLOW_BUILD := $(BUILD)
export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# The 115 MHz layouts hash the three locked files; the grade adds its own functional constraints
CONSTRAINTS := $(filter-out constraints/$(TOP)_122m_func.sdc,$(wildcard constraints/*.sdc))
ifneq ($(GRADE),)
CONSTRAINTS += $(FUNC_SDC)
endif
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(PNR_HOOKS) $(CONSTRAINTS)
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach cell,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_slow_1p08V_125C.lib)

.PHONY: all synth floorplan place cts route handoff handoff-views worst-paths picture congestion signoff drc-extra own-checks test-own-checks ci ci-flow model-check function equivalence image early check-floorplan test-check-floorplan \
	test-ci-checks test-equivalence test-open-value mutant-proofs test-mutant-proofs clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Stamps: a stage runs again only when the content of its inputs or its command changes. The stamp holds a
# hash of both and is rewritten only when that hash changes, so file dates never start a stage. A stamp
# depends on the stage before, so that it hashes that stage's new output.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage: flow/NAME.tcl, logged to NAME.log in build/flow/logs; a second argument sets its environment
LOGS := $(BUILD)/logs
define run_stage
	@mkdir -p $(LOGS)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	if $(2) $(PLACE_AND_ROUTE) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1; then \
		echo "stage $(1): $$(( $$(date +%s) - start )) s"; \
	else \
		tail -30 $(LOGS)/$(1).log; echo "stage $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
endef

# Release 1.4's sources: the locked RTL and benches with the patches of eco/, in copies that eco/make_sources.py
# makes, so that the locked files stay as they are. The ECO (LAYOUT=eco2) and the 122.88 MHz grade read them.
ECO2_PATCHES := eco/rtl_revision.patch eco/tb_main.patch eco/tb_gates.patch eco/tb_pace.patch eco/tb_unit_regs.patch
ECO2_BENCH_DIRS := tests/gates tests/pace
ECO2_SOURCES = design.json $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(shell find tb $(ECO2_BENCH_DIRS) -type f | sort)

ifeq ($(GRADE),122m)
# The grade's sources are those copies; its design description names them, with the grade's clocks and
# constraints, and must otherwise equal the copies' own description (flow/check_grade_design.py)
GRADE_DESIGN_CHECK = $(PYTHON) flow/check_grade_design.py --patched $(GRADE_SRC)/design.json
$(BUILD)/stamps/sources: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES) eco/make_sources.py $(DESIGN_JSON) flow/check_grade_design.py,$(ECO2_BENCH_DIRS))
$(GRADE_SRC)/design.json: $(BUILD)/stamps/sources
	@$(PYTHON) eco/make_sources.py --design design.json --out $(GRADE_SRC) $(addprefix --bench-dir ,$(ECO2_BENCH_DIRS)) \
		$(ECO2_PATCHES)
	@$(GRADE_DESIGN_CHECK) --grade $(DESIGN_JSON) --sdc $(FUNC_SDC) || { rm -f $@; exit 1; }

.PHONY: grade-sources test-grade-design
grade-sources: $(GRADE_SRC)/design.json

# The check must fail on a grade description that has lost one source and kept the 115 MHz period
test-grade-design: $(GRADE_SRC)/design.json
	@status=0; output=$$($(GRADE_DESIGN_CHECK) --grade tests/cases/grade/design_stale.json --sdc $(FUNC_SDC) 2>&1) \
		|| status=$$?; \
	if [ $$status -eq 0 ]; then echo "grade design: passed a stale description"; exit 1; \
	elif echo "$$output" | grep -q "^FAIL grade design: files differ" \
		&& echo "$$output" | grep -q "^FAIL grade design: clock clk has period 8.695 ns, not 8.138"; then \
		echo "grade design: failed as it must: $$(echo "$$output" | grep -c '^FAIL') faults, $$(echo "$$output" | head -1)"; \
	else echo "$$output"; echo "grade design: exit $$status, but not at the files and the period"; exit 1; fi

$(BUILD)/stamps/synth: $(GRADE_SRC)/design.json
endif

# Synthesis
$(BUILD)/stamps/synth: $(DESIGN_JSON) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL) tools/synth.tcl $(CONSTRAINTS),$(SYNTHESIZE) $(THREADS))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/logs
	@rm -rf $(BUILD)/synth/stages
	@echo "synthesis"
	@start=$$(date +%s); \
	if $(SYNTHESIZE) $(DESIGN_JSON) $(BUILD)/synth $(FUNC_SDC) $(THREADS) > $(BUILD)/logs/synth.log 2>&1; then \
		echo "synthesis: $$(( $$(date +%s) - start )) s"; cat $(BUILD)/synth/cells.txt; \
	else \
		tail -30 $(BUILD)/logs/synth.log; exit 1; \
	fi

# Cells of each unit, from a second build that keeps the modules
$(BUILD)/synth/unit_cells.txt: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth/units $(BUILD)/logs
	@$(SYNTHESIZE) $(DESIGN_JSON) $(BUILD)/synth/units $(FUNC_SDC) $(THREADS) units \
		> $(BUILD)/logs/synth_units.log 2>&1 || { tail -30 $(BUILD)/logs/synth_units.log; exit 1; }
	@cp $(BUILD)/synth/units/unit_cells.txt $@
	@cat $@

synth: $(SYNTH_NETLIST) $(BUILD)/synth/unit_cells.txt

ifeq ($(LAYOUT),base)
# Floorplan: outline, macros and pins; scan flops; power grid
$(BUILD)/stamps/1_floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/north_pin_order.txt $(PIN_PLAN) $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/1_floorplan.odb: $(BUILD)/stamps/1_floorplan $(SYNTH_NETLIST)
	$(call run_stage,floorplan)

$(BUILD)/stamps/2_scan: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/2_scan.odb: $(BUILD)/stamps/2_scan $(BUILD)/1_floorplan.odb
	$(call run_stage,scan_replace)

$(BUILD)/stamps/3_power_grid: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$(BUILD)/2_scan.odb flow/power_grid.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/3_power_grid.odb: $(BUILD)/stamps/3_power_grid $(BUILD)/2_scan.odb
	$(call run_stage,power_grid)

floorplan: $(BUILD)/3_power_grid.odb

# Placement: global placement, scan stitching, buffer trees and legal placement
$(BUILD)/stamps/4_global_place: $(BUILD)/3_power_grid.odb FORCE
	$(call stamp,$(BUILD)/3_power_grid.odb flow/global_place.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/4_global_place.odb: $(BUILD)/stamps/4_global_place $(BUILD)/3_power_grid.odb
	$(call run_stage,global_place)

$(BUILD)/stamps/5_scan_stitch: $(BUILD)/4_global_place.odb FORCE
	$(call stamp,$(BUILD)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/5_scan_stitch.odb: $(BUILD)/stamps/5_scan_stitch $(BUILD)/4_global_place.odb
	$(call run_stage,scan_stitch)

$(BUILD)/stamps/6_detail_place: $(BUILD)/5_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/6_detail_place.odb: $(BUILD)/stamps/6_detail_place $(BUILD)/5_scan_stitch.odb
	$(call run_stage,detail_place)

place: $(BUILD)/6_detail_place.odb
	@head -2 $(BUILD)/6_detail_place_timing.txt

# Clock trees, balanced, with setup and hold repair
$(BUILD)/stamps/7_clock_tree: $(BUILD)/6_detail_place.odb FORCE
	$(call stamp,$(BUILD)/6_detail_place.odb flow/clock_tree.tcl flow/clock_report.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/7_clock_tree.odb: $(BUILD)/stamps/7_clock_tree $(BUILD)/6_detail_place.odb
	$(call run_stage,clock_tree)

cts: $(BUILD)/7_clock_tree.odb
	@grep -E "^clock|^clocks|^hold repair: .* in all|^setup repair: .* in all" $(BUILD)/logs/clock_tree.log

# Routing: global routes with hold and antenna repair, then detailed routes
$(BUILD)/stamps/8_global_route: $(BUILD)/7_clock_tree.odb FORCE
	$(call stamp,$(BUILD)/7_clock_tree.odb flow/global_route.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/8_global_route.odb: $(BUILD)/stamps/8_global_route $(BUILD)/7_clock_tree.odb
	$(call run_stage,global_route)

$(BUILD)/stamps/9_detail_route: $(BUILD)/8_global_route.odb FORCE
	$(call stamp,$(BUILD)/8_global_route.odb flow/detail_route.tcl flow/routed_timing.tcl flow/scale_spef.py $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/9_detail_route.odb: $(BUILD)/stamps/9_detail_route $(BUILD)/8_global_route.odb
	$(call run_stage,detail_route)

# Repair on the routed design: what is left of setup, hold and slew; passes the design on unchanged if nothing is
$(BUILD)/stamps/10_eco: $(BUILD)/9_detail_route.odb FORCE
	$(call stamp,$(BUILD)/9_detail_route.odb flow/eco.tcl flow/routed_changes.tcl flow/routed_timing.tcl flow/scale_spef.py \
		$(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/10_eco.odb: $(BUILD)/stamps/10_eco $(BUILD)/9_detail_route.odb
	$(call run_stage,eco)

# Setup margin against the fill's capacitance: repair trees rebuilt, cells sized by load and buffers at long
# wires, in two rounds that each route and extract their changes
$(BUILD)/stamps/11_setup_margin: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$(BUILD)/10_eco.odb $(BUILD)/10_eco.slow.spef $(BUILD)/10_eco.fast.spef flow/setup_margin.tcl \
		flow/setup_margin_rules.tcl flow/routed_changes.tcl flow/capacitance_margin.tcl flow/routed_timing.tcl flow/scale_spef.py \
		$(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/11_setup_margin.odb: $(BUILD)/stamps/11_setup_margin $(BUILD)/10_eco.odb
	$(call run_stage,setup_margin)
	@grep -E "^(Before|After|Round|routed|capacitance|hold|round|Cells)" $(BUILD)/11_setup_margin_changes.txt

# Spare cell groups, then decoupling cells and fill, with global routes for the new nets
$(BUILD)/stamps/12_spares_decap: $(BUILD)/11_setup_margin.odb FORCE
	$(call stamp,$(BUILD)/11_setup_margin.odb flow/spares_decap.tcl flow/spare_groups.tcl flow/routed_changes.tcl \
		$(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/12_spares_decap.odb: $(BUILD)/stamps/12_spares_decap $(BUILD)/11_setup_margin.odb
	$(call run_stage,spares_decap)
	@grep -E "^(spare|decoupling)" $(LOGS)/spares_decap.log

# Detailed routes of the last changes, extraction and timing: the layout that the views are made from
$(BUILD)/stamps/13_final_route: $(BUILD)/12_spares_decap.odb FORCE
	$(call stamp,$(BUILD)/12_spares_decap.odb flow/final_route.tcl flow/routed_changes.tcl flow/routed_timing.tcl \
		flow/scale_spef.py $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/13_final_route.odb: $(BUILD)/stamps/13_final_route $(BUILD)/12_spares_decap.odb
	$(call run_stage,final_route)

endif

ifeq ($(LAYOUT),eco2)
# Release 1.4: the REVISION register by a metal-only ECO on the routed base layout. The locked sources stay as
# they are; eco/*.patch change copies of them, which synthesis reads again. flow/eco2_cones.py finds the
# read-data bits that the new netlist changes and the word that decodes them, flow/eco2_route.tcl maps that
# decode onto spare gates and routes the changed nets with every other net held, and the routes are spliced
# into the base DEF. Nothing else of the base layout changes.
ECO2_VALUE := 0x104
BASE_FINAL := $(BASE_BUILD)/final

$(BUILD)/stamps/sources: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCHES) eco/make_sources.py,$(ECO2_BENCH_DIRS))
$(ECO2_SRC)/design.json: $(BUILD)/stamps/sources
	@$(PYTHON) eco/make_sources.py --design design.json --out $(ECO2_SRC) $(addprefix --bench-dir ,$(ECO2_BENCH_DIRS)) \
		$(ECO2_PATCHES)

.PHONY: eco2-sources base-views
eco2-sources: $(ECO2_SRC)/design.json

# The base layout and its views, brought up to date by a make of their own before the ECO reads them
base-views:
	@$(MAKE) --no-print-directory LAYOUT=base handoff-views

# The change between the base synthesis and the patched one
$(BUILD)/stamps/cones: $(SYNTH_NETLIST) FORCE | base-views
	$(call stamp,$(SYNTH_NETLIST) $(BASE_BUILD)/synth/$(TOP).v flow/eco2_cones.py,$(ECO2_VALUE))
$(BUILD)/eco2_cones.json: $(BUILD)/stamps/cones
	@mkdir -p $(BUILD)/logs
	@$(PYTHON) flow/eco2_cones.py --old $(BASE_BUILD)/synth/$(TOP).v --new $(SYNTH_NETLIST) --value $(ECO2_VALUE) \
		--json $@ > $(BUILD)/logs/eco2_cones.log 2>&1 || { cat $(BUILD)/logs/eco2_cones.log; exit 1; }
	@grep -E "^eco cones|changed at" $(BUILD)/logs/eco2_cones.log

# Spare gates and routes of the changed nets, in a scratch session
ECO2_ROUTE := $(BUILD)/eco2_route
$(BUILD)/stamps/eco2_route: $(BUILD)/eco2_cones.json FORCE | base-views
	$(call stamp,$(BASE_FINAL)/$(TOP).def $(BUILD)/eco2_cones.json flow/eco2_route.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(ECO2_ROUTE)/routed.def: $(BUILD)/stamps/eco2_route
	@rm -rf $(ECO2_ROUTE)
	$(call run_stage,eco2_route,ECO2_BASE_DEF=$(BASE_FINAL)/$(TOP).def ECO2_OUT=$(ECO2_ROUTE) ECO2_CONES=$(BUILD)/eco2_cones.json)
	@grep -E "^(patch point|spare group|eco:|router)" $(LOGS)/eco2_route.log

# The routes spliced into the base DEF, and the layout that the views are made from
ECO2_BITS = $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(BUILD)/eco2_cones.json"))["bits"])')
$(BUILD)/stamps/13_final_route: $(ECO2_ROUTE)/routed.def FORCE
	$(call stamp,$(BASE_FINAL)/$(TOP).def $(ECO2_ROUTE)/routed.def $(ECO2_ROUTE)/touched_nets.txt flow/eco2_splice.py \
		flow/eco2_final.tcl flow/eco2_path.tcl flow/eco2_path_base.tcl flow/routed_timing.tcl flow/scale_spef.py \
		$(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/13_final_route.odb: $(BUILD)/stamps/13_final_route $(ECO2_ROUTE)/routed.def
	@$(PYTHON) flow/eco2_splice.py --base $(BASE_FINAL)/$(TOP).def --routed $(ECO2_ROUTE)/routed.def \
		--nets $(ECO2_ROUTE)/touched_nets.txt --out $(BUILD)/eco2_spliced.def
	@cp $(BASE_BUILD)/scan_chains.txt $(BUILD)/scan_chains.txt
	$(call run_stage,eco2_final,ECO2_SPLICED_DEF=$(BUILD)/eco2_spliced.def ECO2_BITS="$(ECO2_BITS)" \
		ECO2_PATH_REPORT=$(BUILD)/eco2_path.txt)
	$(call run_stage,eco2_path_base,ECO2_BASE_DB=$(BASE_BUILD)/13_final_route.odb ECO2_BITS="$(ECO2_BITS)" \
		ECO2_PATH_REPORT=$(BUILD)/eco2_path_before.txt)
	@echo "address paths into the changed bits, before the ECO, then after it:"
	@cat $(BUILD)/eco2_path_before.txt $(BUILD)/eco2_path.txt | sed 's/^/  /'

# The ECO's start must be release 1.3's layout of its outline: final DEF and netlist equal to those of run 21,
# since the frozen check compares only with the start rebuilt here
START_HASHES := runs/release_1_3_layouts.sha256
# check_start ROOT: the outline's two files under ROOT against the hashes
define check_start
	@grep -v '^#' $(START_HASHES) | grep -F " $(notdir $(BASE_BUILD))/final/" > $(BUILD)/start_hashes.txt
	@[ $$(wc -l < $(BUILD)/start_hashes.txt) -eq 2 ] || { echo "FAIL start: no two hashes for $(notdir $(BASE_BUILD))"; exit 1; }
	@cd $(1) && sha256sum --check --strict $(abspath $(BUILD))/start_hashes.txt \
		|| { echo "FAIL start: the rebuilt base layout is not release 1.3's"; exit 1; }
	@echo "start: the base layout's final DEF and netlist are release 1.3's (run 21)"
endef

# The patched benches on the patched sources with the simulator, and their bad inputs (tests/eco2/eco2.mk)
ECO2_TEST_DIR := $(BUILD)/bench
ECO2_CONFIG := signoff/$(CONFIG).toml
include tests/eco2/eco2.mk
eco2-bench test-eco2-bench: $(ECO2_SRC)/design.json

# Sign-off's function checks on the patched design: the benches on the RTL, their coverage and the mutants
.PHONY: eco2-function base-synth test-eco2-cones
eco2-function: $(ECO2_SRC)/design.json
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out build/signoff_function_$(CONFIG) \
		-j $(THREADS)

base-synth:
	@$(MAKE) --no-print-directory LAYOUT=base $(BASE_BUILD)/synth/$(TOP).v

# The change derivation must refuse the decode ORed in after the hold mux (R14-1), which changes a held response
ECO2_CONES_CASE := $(BUILD)/cones_case
test-eco2-cones: base-synth
	@rm -rf $(ECO2_CONES_CASE) && mkdir -p $(ECO2_CONES_CASE)
	@$(PYTHON) eco/make_sources.py --design design.json --out $(ECO2_CONES_CASE)/src eco/rtl_revision.patch \
		tests/cases/eco2/cones_after_hold.patch > $(ECO2_CONES_CASE)/sources.log
	@$(SYNTHESIZE) $(ECO2_CONES_CASE)/src/design.json $(ECO2_CONES_CASE)/synth constraints/$(TOP)_func.sdc $(THREADS) \
		> $(ECO2_CONES_CASE)/synth.log 2>&1 || { tail -20 $(ECO2_CONES_CASE)/synth.log; exit 1; }
	@if $(PYTHON) flow/eco2_cones.py --old $(BASE_BUILD)/synth/$(TOP).v --new $(ECO2_CONES_CASE)/synth/$(TOP).v \
		--value $(ECO2_VALUE) --json $(ECO2_CONES_CASE)/cones.json > $(ECO2_CONES_CASE)/cones.log 2>&1; then \
		echo "eco cones: passed a decode after the hold"; exit 1; \
	elif grep -q "^FAIL eco cones: u_axil_regs.s_axil_rdata\[2\]: changes outside the decode of word 8 with the handshake" \
		$(ECO2_CONES_CASE)/cones.log; then \
		echo "eco cones: failed as it must: $$(grep -m1 '^FAIL' $(ECO2_CONES_CASE)/cones.log | cut -c1-150)"; \
	else cat $(ECO2_CONES_CASE)/cones.log; echo "eco cones: the test did not fail at the hold"; exit 1; fi

.PHONY: check-start test-check-start
check-start: base-views
	$(call check_start,build)

# The check must fail on a copy of the base layout with one row of its DEF moved
START_CASE := $(BUILD)/start_case
test-check-start: base-views
	@rm -rf $(START_CASE) && mkdir -p $(START_CASE)/$(notdir $(BASE_BUILD))/final
	@sed '0,/^ROW /s/^\(ROW [^ ]* [^ ]* \)\([0-9]*\)/\1999\2/' $(BASE_FINAL)/$(TOP).def > $(START_CASE)/$(notdir $(BASE_BUILD))/final/$(TOP).def
	@cp $(BASE_FINAL)/$(TOP).v $(START_CASE)/$(notdir $(BASE_BUILD))/final/
	@if $(MAKE) --no-print-directory check-start-case > $(START_CASE)/check.log 2>&1; then \
		cat $(START_CASE)/check.log; echo "start: passed a moved row"; exit 1; \
	elif grep -q "$(TOP).def: FAILED" $(START_CASE)/check.log && grep -q "$(TOP).v: OK" $(START_CASE)/check.log; then \
		echo "start: failed as it must: $$(grep 'def: FAILED' $(START_CASE)/check.log)"; \
	else cat $(START_CASE)/check.log; echo "start: the test did not fail at the DEF"; exit 1; fi

.PHONY: check-start-case
check-start-case:
	$(call check_start,$(START_CASE))

.PHONY: eco2
eco2: $(BUILD)/13_final_route.odb

# The ECO's routes as a picture: metal that it added in red and removed in blue, over the other routes
.PHONY: eco2-picture
eco2-picture: $(BUILD)/$(TOP)_unfilled.gds flow/eco2_picture.py
	@$(KLAYOUT_PYTHON) flow/eco2_picture.py --base $(BASE_BUILD)/$(TOP)_unfilled.gds --gds $< --top $(TOP) \
		--out $(BUILD)/eco2_changes.png 2>&1 | grep -v "^Warning"
endif

route: $(BUILD)/13_final_route.odb

LAYOUT_DB := $(BUILD)/13_final_route.odb
# Release 1.2's own targets for the slow corner's setup slack with the fill: with 25 % more capacitance, and
# with the fill extracted as grounded metal. The 122.88 MHz grade keeps their ratios to its setup margin of
# 0.75 ns: 50 % and 75 %.
ifeq ($(GRADE),122m)
export FILL_MARGIN_TARGET := 0.37
export FILL_GROUNDED_TARGET := 0.56
else
export FILL_MARGIN_TARGET := 0.40
export FILL_GROUNDED_TARGET := 0.60
endif
FILL_DAMAGE := tests/cases/fill/wide_uncertainty.tcl

# Hand-off views: DEF, netlist, abstract LEF, constraints, pin order; Liberty and SPEF at each corner, each
# written in a session that loads that corner alone; the GDS with the cells' and SRAMs' layouts merged in
FINAL := $(BUILD)/final
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
KIT_REFS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
STREAM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach cell,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_REFS)/sg13g2_sram/lef/$(cell).lef)
STREAM_GDS := $(KIT_REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach cell,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(KIT_REFS)/sg13g2_sram/gds/$(cell).gds)
VIEW_CORNERS := slow typical fast

$(BUILD)/stamps/final: $(LAYOUT_DB) FORCE
	$(call stamp,$(LAYOUT_DB) flow/final.tcl flow/layout_views.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(FINAL)/$(TOP).def: $(BUILD)/stamps/final $(LAYOUT_DB)
	$(call run_stage,final)
	@grep "^final:" $(LOGS)/final.log

$(FINAL)/$(TOP)_%.lib: $(FINAL)/$(TOP).def flow/timing_view.tcl flow/routed_timing.tcl flow/scale_spef.py flow/layout_views.tcl
	@echo "timing view $*"
	@VIEW_CORNER=$* $(PLACE_AND_ROUTE) flow/timing_view.tcl > $(LOGS)/timing_view_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/timing_view_$*.log; exit 1; }

$(BUILD)/$(TOP)_unfilled.gds: $(FINAL)/$(TOP).def flow/stream_gds.py
	@echo "GDS"
	@$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< $(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
		--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --top $(TOP) --out $@ > $(LOGS)/stream_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/stream_gds.log; exit 1; }
	@cat $(LOGS)/stream_gds.log

# Fill, in the GDS alone: Activ with GatPoly, Metal1 to Metal5 and TopMetal1. TopMetal2 stays empty for the
# chip. The fill's metal shapes are listed for fill-timing.
FILL_THREADS ?= 4
FILL_SHAPES := $(BUILD)/$(TOP)_fill_shapes.txt
ifeq ($(LAYOUT),base)
$(FINAL)/$(TOP).gds: $(BUILD)/$(TOP)_unfilled.gds flow/metal_fill.py flow/settings.tcl
	@echo "fill"
	@$(KLAYOUT_PYTHON) flow/metal_fill.py --gds $< --top $(TOP) --out $@ --threads $(FILL_THREADS) --outline $(OUTLINE) \
		--shapes $(FILL_SHAPES) > $(LOGS)/metal_fill.log 2>&1 || { tail -20 $(LOGS)/metal_fill.log; exit 1; }
	@cat $(LOGS)/metal_fill.log
else
# The ECO keeps the base layout's fill and draws it again only on the layers that changed, around the new
# wires; a change on a layer that the ECO must leave alone stops it
ECO2_FROZEN_LAYERS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
$(FINAL)/$(TOP).gds: $(BUILD)/$(TOP)_unfilled.gds flow/eco2_fill.py flow/metal_fill.py flow/settings.tcl \
		$(BASE_FINAL)/$(TOP).gds $(BASE_BUILD)/$(TOP)_unfilled.gds
	@echo "fill of the changed layers"
	@$(KLAYOUT_PYTHON) flow/eco2_fill.py --base-gds $(BASE_FINAL)/$(TOP).gds --base-unfilled $(BASE_BUILD)/$(TOP)_unfilled.gds \
		--gds $< --top $(TOP) --out $@ --threads $(FILL_THREADS) --outline $(OUTLINE) --shapes $(FILL_SHAPES) \
		--frozen $(ECO2_FROZEN_LAYERS) > $(LOGS)/eco2_fill.log 2>&1 || { tail -20 $(LOGS)/eco2_fill.log; exit 1; }
	@cat $(LOGS)/eco2_fill.log

# The fill must refuse an ECO layout with a Metal5 wire added, a layer that it must leave alone
.PHONY: test-eco2-fill
ECO2_FILL_CASE := $(BUILD)/fill_frozen_case
test-eco2-fill: $(BUILD)/$(TOP)_unfilled.gds
	@rm -rf $(ECO2_FILL_CASE) && mkdir -p $(ECO2_FILL_CASE)
	@$(KLAYOUT_PYTHON) tests/cases/fill/make_frozen_change.py --gds $< --top $(TOP) \
		--out $(ECO2_FILL_CASE)/$(TOP)_unfilled.gds > $(ECO2_FILL_CASE)/case.log 2>&1 || { cat $(ECO2_FILL_CASE)/case.log; exit 1; }
	@if $(KLAYOUT_PYTHON) flow/eco2_fill.py --base-gds $(BASE_FINAL)/$(TOP).gds --base-unfilled $(BASE_BUILD)/$(TOP)_unfilled.gds \
		--gds $(ECO2_FILL_CASE)/$(TOP)_unfilled.gds --top $(TOP) --out $(ECO2_FILL_CASE)/$(TOP).gds --threads $(FILL_THREADS) \
		--outline $(OUTLINE) --shapes $(ECO2_FILL_CASE)/shapes.txt --frozen $(ECO2_FROZEN_LAYERS) \
		> $(ECO2_FILL_CASE)/fill.log 2>&1; then \
		echo "eco fill: passed a wire on a frozen layer"; exit 1; \
	elif grep -q "^FAIL eco fill: frozen layer Metal5 differs from the base layout" $(ECO2_FILL_CASE)/fill.log; then \
		echo "eco fill: failed as it must: $$(grep -m1 '^FAIL' $(ECO2_FILL_CASE)/fill.log | cut -c1-140)"; \
	else tail -5 $(ECO2_FILL_CASE)/fill.log; echo "eco fill: the test did not fail at the frozen layer"; exit 1; fi
endif

HANDOFF_VIEWS := $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(corner).lib)
ifeq ($(LAYOUT),eco2)
# The ECO's change list for the chip: each spare pin with its net before and after, the nets rerouted with
# their wire by layer, the masks changed and the free spare groups left near the register block
HANDOFF_VIEWS += $(FINAL)/$(TOP)_eco2_changes.txt
$(FINAL)/$(TOP)_eco2_changes.txt: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds flow/eco2_change_list.py
	@$(PYTHON) flow/eco2_change_list.py --edits $(ECO2_ROUTE)/edits.tsv --groups $(ECO2_ROUTE)/groups.txt \
		--nets $(ECO2_ROUTE)/touched_nets.txt --base-def $(BASE_FINAL)/$(TOP).def --def $(FINAL)/$(TOP).def \
		--fill-log $(LOGS)/eco2_fill.log --outline $(OUTLINE) --out $@ > $(LOGS)/eco2_change_list.log \
		|| { cat $(LOGS)/eco2_change_list.log; exit 1; }

.PHONY: eco2-change-list
eco2-change-list: $(FINAL)/$(TOP)_eco2_changes.txt
	@cat $<
endif
handoff-views: $(HANDOFF_VIEWS)

# The release's views, read back
handoff: handoff-views
	$(MAKE) check-views
	@ls $(FINAL)

# The views read back as a chip reads them: the abstract with the technology LEF, each Liberty view in a
# boundary run against the flat timing of its corner, and the netlist linked, with its scan chains walked.
# The netlist is linked in OpenSTA, whose log shows every link warning (tools/README.rst says why).
VIEWS := $(BUILD)/views
STA ?= sta
LEF_VIEW_CHECK = $(PLACE_AND_ROUTE) flow/check_views_lef.tcl
FLAT_VIEW_TIMING = $(PLACE_AND_ROUTE) flow/check_views_flat.tcl
LIBERTY_VIEW_CHECK = $(PLACE_AND_ROUTE) flow/check_views_boundary.tcl
NETLIST_VIEW_CHECK = $(STA) -no_splash -exit flow/check_views_netlist.tcl
check-views test-views: export VIEW_OUT := $(VIEWS)
check-views test-views: export VIEW_LIBERTY := $(KIT_LIB) $(SRAM_LIBS)

.PHONY: check-views test-views
check-views: $(FINAL)/$(TOP).def $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(corner).lib)
	@mkdir -p $(VIEWS)
	@status=0; start=$$(date +%s); \
	$(LEF_VIEW_CHECK) > $(VIEWS)/lef.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|abstract LEF check)" $(VIEWS)/lef.log || tail -5 $(VIEWS)/lef.log; \
	for corner in $(VIEW_CORNERS); do \
		if VIEW_CORNER=$$corner $(FLAT_VIEW_TIMING) > $(VIEWS)/flat_$$corner.log 2>&1; then \
			VIEW_CORNER=$$corner $(LIBERTY_VIEW_CHECK) > $(VIEWS)/liberty_$$corner.log 2>&1 || status=1; \
			grep -E "^(class|input|output|PASS|FAIL|  )" $(VIEWS)/liberty_$$corner.log || tail -5 $(VIEWS)/liberty_$$corner.log; \
		else \
			status=1; tail -5 $(VIEWS)/flat_$$corner.log; echo "flat timing $$corner failed"; \
		fi; \
	done; \
	$(NETLIST_VIEW_CHECK) > $(VIEWS)/netlist.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|netlist check)" $(VIEWS)/netlist.log || tail -5 $(VIEWS)/netlist.log; \
	echo "view checks: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Each view check must fail on its bad inputs, at the check that tests/cases/views/cases.txt names
test-views: check-views
	@$(PYTHON) tests/cases/views/make_cases.py --final $(FINAL) --chains $(BUILD)/scan_chains.txt --out $(VIEWS)/cases
	@grep -v '^#' tests/cases/views/cases.txt | while IFS='|' read -r check setting expected; do \
		check=$$(echo $$check); expected=$$(echo $$expected); \
		setting=$$(echo $$setting | sed 's|{views}|$(VIEWS)|g; s|{final}|$(FINAL)|g'); \
		case $$check in \
			lef) command="$(LEF_VIEW_CHECK)";; \
			flat) command="$(FLAT_VIEW_TIMING)";; \
			liberty) command="$(LIBERTY_VIEW_CHECK)";; \
			netlist) command="$(NETLIST_VIEW_CHECK)";; \
			*) echo "unknown check '$$check'"; exit 1;; \
		esac; \
		if output=$$(env $$setting $$command 2>&1); then \
			echo "$$setting: the check passed a bad input"; exit 1; \
		elif echo "$$output" | grep -q "^FAIL $$expected"; then \
			echo "$$setting: $$(echo "$$output" | grep -m1 "^FAIL $$expected" | cut -c1-160)"; \
		else \
			echo "$$setting: failed, but not at '$$expected'"; echo "$$output" | tail -5; exit 1; \
		fi; \
	done

# Routed layout as a picture
$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1600 \
		$(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl > $(LOGS)/layout_image_final.log 2>&1
	@echo "wrote $@"

picture: $(FINAL)/$(TOP).png

# The README's picture: macros, halos, pins and straps over the dimmed cells, without the routes. It is drawn
# at six times its width of 520 pixels and shrunk, because cells under a few pixels are not drawn.
.PHONY: floorplan-picture
FLOORPLAN_PICTURE_SCALE := 6
$(FINAL)/$(TOP)_floorplan.png: $(FINAL)/$(TOP).def flow/floorplan_image.tcl flow/shrink_picture.py
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PPM=$(FINAL)/$(TOP)_floorplan.ppm \
		IMAGE_WIDTH=$$((520 * $(FLOORPLAN_PICTURE_SCALE))) $(OPENROAD) -no_init -no_splash -exit flow/floorplan_image.tcl \
		> $(LOGS)/floorplan_image.log 2>&1 || { tail -5 $(LOGS)/floorplan_image.log; exit 1; }
	@$(PYTHON) flow/shrink_picture.py $(FINAL)/$(TOP)_floorplan.ppm $@ --factor $(FLOORPLAN_PICTURE_SCALE)
	@rm $(FINAL)/$(TOP)_floorplan.ppm

floorplan-picture: $(FINAL)/$(TOP)_floorplan.png

# Congestion of the global routes as a picture, from openroad's own global router on the same cells
$(BUILD)/8_congestion.png: $(BUILD)/8_global_route.odb flow/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/8_global_route.def IMAGE_PNG=$@ IMAGE_WIDTH=1400 \
		$(OPENROAD) -no_init -no_splash -exit flow/congestion_image.tcl > $(BUILD)/logs/congestion_image.log 2>&1
	@echo "wrote $@"

congestion: $(BUILD)/8_congestion.png

# Placement with the units marked, from the global routes' DEF: registers in their unit's colour
.PHONY: unit-picture
$(BUILD)/8_units.png: $(BUILD)/8_global_route.odb flow/unit_picture.py
	@$(PYTHON) flow/unit_picture.py --def $(BUILD)/8_global_route.def --out $(BUILD)/8_units.svg \
		--title "$(OUTLINE) outline, registers by unit after global routing"
	@magick -font DejaVu-Sans $(BUILD)/8_units.svg $@
	@echo "wrote $@"

unit-picture: $(BUILD)/8_units.png

# Own checks of the final layout: recursion slack, clock trees, north pins, core utilization, TopMetal2 and the
# macro read wires
RECURSION_CHECK = $(PLACE_AND_ROUTE) flow/recursion_slack.tcl
CLOCK_CHECK = $(PLACE_AND_ROUTE) flow/clock_figures.tcl
NORTH_PIN_CHECK = $(PYTHON) flow/check_floorplan.py --def $(FINAL)/$(TOP).def --settings flow/settings.tcl --outline $(OUTLINE) \
	--pin-order flow/north_pin_order.txt
UTILIZATION_CHECK = $(PYTHON) flow/core_utilization.py
GDS_LAYER_CHECK = $(KLAYOUT_PYTHON) flow/check_gds_layers.py
READ_WIRE_CHECK = $(PLACE_AND_ROUTE) flow/macro_read_wires.tcl

own-checks: handoff-views
	@status=0; \
	$(RECURSION_CHECK) > $(LOGS)/recursion_slack.log 2>&1 || status=1; \
	grep -E "^(loop|recursion)" $(LOGS)/recursion_slack.log || tail -5 $(LOGS)/recursion_slack.log; \
	$(CLOCK_CHECK) > $(LOGS)/clock_figures.log 2>&1 || status=1; \
	grep -E "^clock" $(LOGS)/clock_figures.log || tail -5 $(LOGS)/clock_figures.log; \
	$(NORTH_PIN_CHECK) > $(LOGS)/final_floorplan.log || status=1; \
	grep -E "^FAIL|north pin order|floorplan check" $(LOGS)/final_floorplan.log; \
	$(UTILIZATION_CHECK) --def $(FINAL)/$(TOP).def || status=1; \
	$(GDS_LAYER_CHECK) --gds $(FINAL)/$(TOP).gds --top $(TOP) || status=1; \
	$(READ_WIRE_CHECK) > $(LOGS)/macro_read_wires.log 2>&1 || status=1; \
	grep -E "^macro read wires" $(LOGS)/macro_read_wires.log || tail -5 $(LOGS)/macro_read_wires.log; \
	if [ $$status -ne 0 ]; then echo "own checks: failed"; exit 1; fi; echo "own checks: all pass"

# Each own check must fail on its bad input in tests/cases/
test-own-checks: handoff-views
	@status=0; \
	if CHECK_DAMAGE=tests/cases/recursion/short_period.tcl $(RECURSION_CHECK) > $(LOGS)/recursion_slack_test.log 2>&1; \
		then echo "recursion slack: passed a bad input"; status=1; \
		else echo "recursion slack: failed as it must: $$(grep -m1 '^recursion' $(LOGS)/recursion_slack_test.log)"; fi; \
	if CHECK_DAMAGE=tests/cases/clock/misplaced_sram_clock.tcl $(CLOCK_CHECK) > $(LOGS)/clock_figures_test.log 2>&1; \
		then echo "clock figures: passed a bad input"; status=1; \
		else echo "clock figures: failed as it must: $$(grep -m1 '^clock figures' $(LOGS)/clock_figures_test.log)"; fi; \
	if $(NORTH_PIN_CHECK) --pin-order tests/cases/floorplan/swapped_pin_order.txt | grep "^FAIL north pin order" > /dev/null; \
		then echo "north pins: failed as it must"; else echo "north pins: passed a bad input"; status=1; fi; \
	if $(UTILIZATION_CHECK) --def tests/cases/utilization/no_rows.def > /dev/null; \
		then echo "core utilization: passed a bad input"; status=1; else echo "core utilization: failed as it must"; fi; \
	$(KLAYOUT_PYTHON) tests/cases/gds/make_topmetal2.py $(BUILD)/topmetal2_case.gds; \
	if $(GDS_LAYER_CHECK) --gds $(BUILD)/topmetal2_case.gds --top topmetal2_case > /dev/null; \
		then echo "TopMetal2: passed a bad input"; status=1; else echo "TopMetal2: failed as it must"; fi; \
	if CHECK_DAMAGE=tests/cases/read_wires/short_limit.tcl $(READ_WIRE_CHECK) > $(LOGS)/macro_read_wires_test.log 2>&1; \
		then echo "macro read wires: passed a bad input"; status=1; \
		else echo "macro read wires: failed as it must: $$(grep -m1 'FAIL' $(LOGS)/macro_read_wires_test.log | cut -c1-120)"; fi; \
	exit $$status

# Path classes: the worst setup path of each class of the 122.88 MHz grade's budget table and each macro's read
# capture with its clock offset, at the slow corner with scan enable low, on one stage's database (CLASS_STAGE,
# default the final layout with its slow SPEF; stages up to placement with the placement's estimate)
.PHONY: path-classes read-offset test-read-offset
CLASS_STAGE ?= final
CLASS_SPEF = $(if $(filter final,$(CLASS_STAGE)),$(FINAL)/$(TOP)_slow.spef,$(if $(filter 9_% 10_% 11_% 13_%,$(CLASS_STAGE)),$(BUILD)/$(CLASS_STAGE).slow.spef))
CLASS_CHECK = CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF) $(PLACE_AND_ROUTE) flow/path_classes.tcl
path-classes:
	@mkdir -p $(BUILD)/classes
	@CLASS_OUT=$(BUILD)/classes/$(CLASS_STAGE).tsv $(CLASS_CHECK) > $(LOGS)/path_classes_$(CLASS_STAGE).log 2>&1 \
		|| { tail -5 $(LOGS)/path_classes_$(CLASS_STAGE).log; exit 1; }
	@grep -E "^(path classes|class|offset)" $(LOGS)/path_classes_$(CLASS_STAGE).log

# R15-1: every macro's read capture registers clocked at least READ_OFFSET_MIN after its A_CLK at the slow
# corner, with the derates and the reconvergence credit, on the final layout
READ_OFFSET_MIN := 0.2
read-offset: $(FINAL)/$(TOP)_slow.lib
	@mkdir -p $(BUILD)/classes
	@status=0; CLASS_MIN_OFFSET=$(READ_OFFSET_MIN) CLASS_OUT=$(BUILD)/classes/read_offset.tsv $(CLASS_CHECK) \
		> $(LOGS)/read_offset.log 2>&1 || status=1; \
	grep -E "^(offset|class read|read offset|path classes)" $(LOGS)/read_offset.log || tail -5 $(LOGS)/read_offset.log; \
	exit $$status

# The check must fail on a copy of the layout whose first bank takes its clock from the leaf of its own capture
# registers, as a tree without the offset would clock it
test-read-offset: $(FINAL)/$(TOP)_slow.lib
	@mkdir -p $(BUILD)/classes
	@if CHECK_DAMAGE=tests/cases/read_offset/macro_on_leaf.tcl CLASS_MIN_OFFSET=$(READ_OFFSET_MIN) \
		CLASS_OUT=$(BUILD)/classes/read_offset_test.tsv $(CLASS_CHECK) > $(LOGS)/read_offset_test.log 2>&1; then \
		grep -E "^(offset|read offset)" $(LOGS)/read_offset_test.log; echo "read offset: passed a bad input"; exit 1; \
	elif grep -q "^read offset: FAIL, under .*u_buffer.g_bank\[0\].u_bank.u_macro" $(LOGS)/read_offset_test.log; then \
		echo "read offset: failed as it must: $$(grep -m1 '^read offset: FAIL' $(LOGS)/read_offset_test.log | cut -c1-150)"; \
	else tail -5 $(LOGS)/read_offset_test.log; echo "read offset: the test did not fail at the first bank"; exit 1; fi

ifeq ($(GRADE),122m)
# The pin plan, generated from release 1.4's final DEF in the requirement's outline and committed; the
# abstract check below shows that the grade's pins came out at those places
.PHONY: pin-plan
pin-plan: | release14-views
	@PIN_PLAN_DEF=build/flow/eco2/final/$(TOP).def PIN_PLAN_OUT=$(PIN_PLAN) $(PLACE_AND_ROUTE) flow/write_pin_plan.tcl \
		> $(LOGS)/pin_plan.log 2>&1 || { tail -5 $(LOGS)/pin_plan.log; exit 1; }
	@grep "^pin plan" $(LOGS)/pin_plan.log

# The grade drops into release 1.4's place in the chip: its abstract must equal that of release 1.4's layout in
# the requirement's outline, built in the same build folder (flow/compare_abstracts.py)
.PHONY: release14-views check-abstract test-check-abstract
RELEASE14_LEF := build/flow/eco2/final/$(TOP).lef
release14-views:
	@$(MAKE) --no-print-directory GRADE= OUTLINE=requirement LAYOUT=eco2 handoff-views
ABSTRACT_CHECK = $(PYTHON) flow/compare_abstracts.py --reference $(RELEASE14_LEF)
check-abstract: $(FINAL)/$(TOP).def | release14-views
	@$(ABSTRACT_CHECK) --lef $(FINAL)/$(TOP).lef

# The check must fail on a copy of the grade's abstract with one pin moved by one track
test-check-abstract: $(FINAL)/$(TOP).def | release14-views
	@mkdir -p $(BUILD)/abstract_case
	@$(PYTHON) tests/cases/abstract/make_moved_pin.py --lef $(FINAL)/$(TOP).lef --pin 's_axis_tdata[0]' \
		--out $(BUILD)/abstract_case/$(TOP).lef > /dev/null
	@status=0; output=$$($(ABSTRACT_CHECK) --lef $(BUILD)/abstract_case/$(TOP).lef) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "abstract: passed a moved pin"; exit 1; \
	elif [ "$$(echo "$$output" | grep -c '^FAIL')" -eq 1 ] && echo "$$output" | grep -q '^FAIL abstract: pin s_axis_tdata\[0\]: shapes'; then \
		echo "abstract: failed as it must: $$(echo "$$output" | grep '^FAIL' | cut -c1-150)"; \
	else echo "$$output" | tail -5; echo "abstract: exit $$status, but not at the moved pin alone"; exit 1; fi
endif

# Current density of the supply grid against the kit's limits, from the sign-off run's power-grid analysis
.PHONY: current-density test-current-density
CURRENT_DENSITY_CHECK = $(PYTHON) flow/check_current_density.py
current-density:
	@mkdir -p $(BUILD)/power_check
	@status=0; $(CURRENT_DENSITY_CHECK) $(SIGNOFF_OUT)/ir $(addprefix --lef ,$(STREAM_LEFS)) \
		> $(BUILD)/power_check/current_density.txt || status=1; \
	cat $(BUILD)/power_check/current_density.txt; exit $$status

# The check must print the line that tests/cases/current_density/cases.txt names for each case
test-current-density:
	@grep -v '^#' tests/cases/current_density/cases.txt | while IFS='|' read -r folder options expected; do \
		folder=$$(echo $$folder); options=$$(echo $$options); expected=$$(echo $$expected); \
		status=0; output=$$($(CURRENT_DENSITY_CHECK) tests/cases/current_density/$$folder $$options \
			--def tests/cases/current_density/block.def --lef $(firstword $(STREAM_LEFS))) || status=$$?; \
		line=$$(echo "$$output" | grep -m1 -F "$$expected"); \
		case "$$expected" in PASS*) want=0;; *) want=1;; esac; \
		if [ -z "$$line" ] || [ $$status -ne $$want ]; then \
			echo "$$folder $$options: exit $$status, no line '$$expected'"; echo "$$output" | tail -3; exit 1; \
		fi; \
		echo "$$folder $$options: exit $$status, $$(echo "$$line" | cut -c1-140)"; \
	done

# Sign-off from a clean build, of both outlines and the 122.88 MHz grade: for each outline, synthesis to the
# routed release 1.3 layout and its views, then release 1.4's ECO on it with the ECO's own views; the grade's
# synthesis, layout and views from release 1.4's sources. For each of the three layouts, the sign-off command
# with the kit's extra DRC rules and the strict antenna check beside it (about 45 and 30 minutes on their own),
# then the project's own checks and simulations on its views, the idle power and the density rules on its
# filled GDS; beside the flows, the proofs of the mutants that change no output. Every part runs; any failure
# fails the target. SIGNOFF_FLAGS go to the sign-off command. The release 1.3 configurations stay runnable by
# themselves (make signoff-outline LAYOUT=base).
SIGNOFF_OUT ?= build/signoff/$(CONFIG)
SIGNOFF_JOBS ?= 8
EXTRA_DRC_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_OUTLINES := requirement compact
SIGNOFF_STEPS := check-views test-views own-checks test-own-checks xcheck scan-sim current-density test-current-density \
	worst-paths idle-power test-idle-power fill-timing test-fill-timing
# The density rules run beside the steps, once the sign-off run has ended, as make drc-density runs them
DENSITY_DRC_JOBS ?= 4
ifeq ($(LAYOUT),eco2)
SIGNOFF_STEPS := check-start test-check-start test-eco2-cones test-eco2-bench eco2-unit-bench test-eco2-unit-bench \
	test-eco2-fill eco2-change-list \
	$(SIGNOFF_STEPS) test-antenna-strict
endif
ifeq ($(GRADE),122m)
SIGNOFF_STEPS := test-grade-design check-abstract test-check-abstract $(SIGNOFF_STEPS) path-classes read-offset \
	test-read-offset test-antenna-strict
endif
# The strict antenna check runs beside the sign-off for the layouts that make signoff releases
STRICT_ANTENNA_BESIDE := $(if $(filter eco2,$(LAYOUT))$(GRADE),1)
.PHONY: signoff-outline
# The two outlines' flows and views run side by side, the grade's after those of the requirement's outline. The
# three sign-off runs follow one after the other, the grade's first: two at once, each with its extra DRC rules
# beside it, took more than the 47 GB of the machine (run 20).
signoff:
	rm -rf build/flow build/flow_compact build/flow_122m build/signoff
	@mkdir -p build/signoff
	@pids=; for outline in $(SIGNOFF_OUTLINES); do \
		{ $(MAKE) --no-print-directory handoff-views OUTLINE=$$outline \
			&& $(MAKE) --no-print-directory handoff-views OUTLINE=$$outline LAYOUT=eco2 \
			&& if [ $$outline = requirement ]; then $(MAKE) --no-print-directory handoff-views GRADE=122m; fi; } \
			> build/signoff/views_$$outline.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; \
	$(MAKE) --no-print-directory mutant-proofs test-mutant-proofs > build/signoff/mutant_proofs.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(MAKE) --no-print-directory signoff-outline GRADE=122m > build/signoff/make_122m.log 2>&1 || status=1; \
	for outline in $(SIGNOFF_OUTLINES); do \
		$(MAKE) --no-print-directory signoff-outline OUTLINE=$$outline LAYOUT=eco2 > build/signoff/make_$$outline.log 2>&1 \
			|| status=1; \
	done; \
	echo "== mutant proofs"; cat build/signoff/mutant_proofs.log; \
	echo "== grade 122m"; cat build/signoff/make_122m.log; \
	for outline in $(SIGNOFF_OUTLINES); do \
		echo "== outline $$outline"; cat build/signoff/make_$$outline.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: a layout failed"; fi; exit $$status

signoff-outline:
	$(MAKE) handoff-views
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/$(CONFIG)_extra_drc.toml --only drc -j $(EXTRA_DRC_JOBS) --out build/signoff/$(CONFIG)_extra_drc \
		> build/signoff/$(CONFIG)_extra_drc.log 2>&1 & extra=$$!; \
	$(if $(STRICT_ANTENNA_BESIDE),$(MAKE) --no-print-directory antenna-strict > build/signoff/$(CONFIG)_antenna_strict.log 2>&1 & antenna=$$!;) \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) > build/signoff/$(CONFIG).log 2>&1 \
		|| status=1; \
	cat build/signoff/$(CONFIG).log; \
	$(DENSITY_DRC) -j $(DENSITY_DRC_JOBS) > build/signoff/$(CONFIG)_density.log 2>&1 & density=$$!; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) $$step || { status=1; echo "signoff: $$step failed"; }; \
	done; \
	wait $$density || { status=1; echo "signoff: the density rules failed"; }; \
	echo "density rules:"; cat build/signoff/$(CONFIG)_density.log; \
	wait $$extra || { status=1; echo "signoff: the extra DRC rules failed"; }; \
	echo "extra DRC rules:"; cat build/signoff/$(CONFIG)_extra_drc.log; \
	$(if $(STRICT_ANTENNA_BESIDE),wait $$antenna || { status=1; echo "signoff: the strict antenna check failed"; }; \
		echo "strict antenna check:"; cat build/signoff/$(CONFIG)_antenna_strict.log;) \
	exit $$status

# Ten worst setup and hold endpoints of the layout's sign-off run, with their path class
worst-paths:
	@$(PYTHON) flow/worst_endpoints.py --timing $(SIGNOFF_OUT)/timing/func > $(BUILD)/worst_endpoints.rst \
		|| { cat $(BUILD)/worst_endpoints.rst; exit 1; }
	@cat $(BUILD)/worst_endpoints.rst

# Both outlines side by side for the release record, from the builds and sign-off runs of make signoff
.PHONY: outline-tables test-outline-tables
REQUIREMENT_BUILD ?= build/flow
COMPACT_BUILD ?= build/flow_compact
REQUIREMENT_SIGNOFF ?= build/signoff/$(TOP)
COMPACT_SIGNOFF ?= build/signoff/$(TOP)_compact
# outline_tables REQUIREMENT_BUILD: the script on that requirement build and the other three folders
outline_tables = $(PYTHON) flow/compare_outlines.py --requirement-build $(1) --compact-build $(COMPACT_BUILD) \
	--requirement-signoff $(REQUIREMENT_SIGNOFF) --compact-signoff $(COMPACT_SIGNOFF)
outline-tables:
	@mkdir -p build
	@$(call outline_tables,$(REQUIREMENT_BUILD)) > build/outline_tables.rst || { rm -f build/outline_tables.rst; exit 1; }
	@cat build/outline_tables.rst

# Release 1.4's layout in the requirement's outline and the 122.88 MHz grade side by side, for release 1.5's
# record, from the builds and sign-off runs of make signoff; the ECO's floorplan, routes, cells and clock trees
# are those of its base build
.PHONY: grade-tables
grade-tables:
	@mkdir -p build
	@$(PYTHON) flow/compare_outlines.py --labels "Release 1.4,122.88 MHz grade" \
		--requirement-build build/flow/eco2 --requirement-base build/flow --requirement-signoff build/signoff/$(TOP)_eco2 \
		--compact-build build/flow_122m --compact-signoff build/signoff/$(TOP)_122m > build/grade_tables.rst \
		|| { rm -f build/grade_tables.rst; exit 1; }
	@cat build/grade_tables.rst

# The tables must fail on a requirement build whose worst endpoint report has lost its hold table. The case is
# a tree of links to the real build with that one file replaced, so the real outputs must give the tables first.
OUTLINE_TABLES_CASE := build/outline_tables_case
test-outline-tables:
	@$(call outline_tables,$(REQUIREMENT_BUILD)) > /dev/null || { echo "outline tables: no tables from the real outputs"; exit 1; }
	@rm -rf $(OUTLINE_TABLES_CASE) && mkdir -p $(OUTLINE_TABLES_CASE)
	@cp -rs $(abspath $(REQUIREMENT_BUILD)) $(OUTLINE_TABLES_CASE)/flow
	@rm $(OUTLINE_TABLES_CASE)/flow/worst_endpoints.rst
	@cp tests/cases/outline_tables/worst_endpoints_no_hold.rst $(OUTLINE_TABLES_CASE)/flow/worst_endpoints.rst
	@status=0; output=$$($(call outline_tables,$(OUTLINE_TABLES_CASE)/flow) 2>&1 > /dev/null) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "outline tables: passed a report without its hold table"; exit 1; \
	elif echo "$$output" | grep -q "^outline tables: FAIL" && echo "$$output" | grep -q "worst_endpoints.rst: no hold table$$" \
		&& [ $$(echo "$$output" | grep -c "^  ") -eq 1 ]; then \
		echo "outline tables: failed as they must: $$(echo "$$output" | grep "no hold table" | sed 's/^ *//')"; \
	else echo "$$output" | tail -5; echo "outline tables: exit $$status, but not at the missing hold table alone"; exit 1; fi

# The kit's DRC with its extra rules on the final GDS, which the whole run leaves out (about 40 minutes)
drc-extra: handoff-views
	signoff run signoff/$(CONFIG)_extra_drc.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG)_extra_drc

# The kit's density rules on the filled GDS. TopMetal2 is left to the chip, so its global density rule (TM2.c)
# fails here, and signoff/pending lists it.
.PHONY: drc-density fill-timing
DENSITY_DRC = signoff run signoff/$(CONFIG)_density.toml --only drc --out build/signoff/$(CONFIG)_density
drc-density: handoff-views
	$(DENSITY_DRC) -j $(SIGNOFF_JOBS)

# The kit's antenna rules with a diode counted only through the layers below each gate (flow/strict_antenna.py
# says why), on the filled GDS. It takes about 30 minutes on 4 threads and runs outside make signoff.
.PHONY: antenna-strict test-antenna-strict
ANTENNA_THREADS ?= 4
STRICT_ANTENNA = $(KLAYOUT_PYTHON) flow/strict_antenna.py --threads $(ANTENNA_THREADS)
antenna-strict: $(FINAL)/$(TOP).gds
	@$(STRICT_ANTENNA) --gds $< --top $(TOP) --out $(BUILD)/strict_antenna

# The check must fail at Ant.b_Metal2 on a load whose driver joins it only on Metal3
test-antenna-strict:
	@mkdir -p $(BUILD)/strict_antenna_case
	@$(KLAYOUT_PYTHON) tests/cases/antenna/make_late_driver.py $(BUILD)/strict_antenna_case/late_driver.gds
	@status=0; output=$$($(STRICT_ANTENNA) --gds $(BUILD)/strict_antenna_case/late_driver.gds --top late_driver \
		--out $(BUILD)/strict_antenna_case) || status=$$?; \
	if [ $$status -eq 0 ]; then echo "strict antenna: passed a bad input"; exit 1; \
	elif echo "$$output" | grep -q "^FAIL strict antenna: .*Ant.b_Metal2 "; then \
		echo "strict antenna: failed as it must: $$(echo "$$output" | cut -c1-160)"; \
	else echo "$$output"; echo "strict antenna: exit $$status, but not at Ant.b_Metal2"; exit 1; fi

# Timing with the fill, which the extraction does not see: each corner and mode with the routed parasitics,
# with every capacitance raised by the margin, and with the fill extracted as grounded metal. The slow corner
# is held to the release's targets (FILL_MARGIN_TARGET, FILL_GROUNDED_TARGET).
# The four sessions run side by side, and their reports follow in order.
fill-timing: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP)_slow.lib $(FINAL)/$(TOP)_fast.lib
	@pids=; for corner in slow fast; do for mode in func shift; do \
		log=$(LOGS)/fill_timing_$${corner}_$$mode.log; \
		FILL_CORNER=$$corner FILL_MODE=$$mode FILL_SHAPES=$(FILL_SHAPES) FILL_TIMING_OUT=$(BUILD)/fill_timing/$${corner}_$$mode \
			$(PLACE_AND_ROUTE) flow/fill_timing.tcl > $$log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do for mode in func shift; do \
		log=$(LOGS)/fill_timing_$${corner}_$$mode.log; \
		grep -E "^(fill timing|grounded fill)" $$log || tail -5 $$log; \
	done; done; exit $$status

# The fill timing must fail where the margin takes the last of the slack, and where the slack stays positive
# but falls below its target
.PHONY: test-fill-timing
test-fill-timing: $(FINAL)/$(TOP)_slow.lib
	@if CHECK_DAMAGE=$(FILL_DAMAGE) FILL_CORNER=slow FILL_MODE=func FILL_TIMING_OUT=$(BUILD)/fill_timing_test \
		$(PLACE_AND_ROUTE) flow/fill_timing.tcl > $(LOGS)/fill_timing_test.log 2>&1; \
		then echo "fill timing: passed a bad input"; exit 1; \
	elif grep -q "negative worst slacks" $(LOGS)/fill_timing_test.log; \
		then echo "fill timing: failed as it must: $$(grep -m1 'negative worst' $(LOGS)/fill_timing_test.log)"; \
	else tail -5 $(LOGS)/fill_timing_test.log; echo "fill timing: the test did not run"; exit 1; fi
	@if CHECK_DAMAGE=$(FILL_TARGET_DAMAGE) FILL_CORNER=slow FILL_MODE=func FILL_SHAPES=$(FILL_SHAPES) \
		FILL_TIMING_OUT=$(BUILD)/fill_timing_test $(PLACE_AND_ROUTE) flow/fill_timing.tcl \
		> $(LOGS)/fill_timing_target_test.log 2>&1; \
		then echo "fill timing target: passed a bad input"; exit 1; \
	elif grep -q "below its target" $(LOGS)/fill_timing_target_test.log \
		&& ! grep -q "setup WNS *-" $(LOGS)/fill_timing_target_test.log; \
		then echo "fill timing target: failed as it must: $$(grep -m1 'below its target' $(LOGS)/fill_timing_target_test.log)"; \
	else tail -5 $(LOGS)/fill_timing_target_test.log; echo "fill timing target: the test did not fail at the target"; exit 1; fi

# CI: synthesis through global placement and scan stitching, then the gate on constraints, macros and supplies
$(BUILD)/stamps/ci_checks: $(BUILD)/5_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/5_scan_stitch.odb flow/ci_checks.tcl $(FLOW_COMMON),$(PLACE_AND_ROUTE))
$(BUILD)/ci_checks.pass: $(BUILD)/stamps/ci_checks $(BUILD)/5_scan_stitch.odb
	$(call run_stage,ci_checks)
	@grep "^CI checks" $(BUILD)/logs/ci_checks.log
	@touch $@

ci-flow: $(BUILD)/ci_checks.pass check-floorplan

# The model's own tests and the generated cases, which must equal what the model writes now
model-check:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/make_cases.py --check

# Sign-off's function checks: the bench on the RTL, its coverage and the mutants
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(THREADS)

# CI: the function checks, then the flow to placement with its gates, the tests of those gates, the proof,
# the early sign-off, the four-state check, the idle check on the RTL with its held-open gates and the strict
# antenna check on its bad input; then release 1.4's patched sources with their function checks and bad inputs,
# and the 122.88 MHz grade through placement
CI_STEPS := model-check function ci-flow test-check-floorplan test-ci-checks equivalence test-open-value early xcheck \
	idle-rtl test-idle-rtl test-antenna-strict ci-compact ci-eco2 ci-grade
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The 122.88 MHz grade through placement, with its design description's check and bad input, the floorplan
# check with its bad inputs and the early sign-off
.PHONY: ci-grade
ci-grade:
	$(MAKE) --no-print-directory test-grade-design ci-flow test-check-floorplan early GRADE=122m

# Release 1.4's patched sources: sign-off's function checks on them, the benches' bad inputs, the register
# block's patched unit bench with its bad inputs and the change derivation's bad input
.PHONY: ci-eco2
ci-eco2:
	$(MAKE) --no-print-directory eco2-function test-eco2-bench eco2-unit-bench test-eco2-unit-bench test-eco2-cones \
		LAYOUT=eco2

# The compact outline through placement, with the floorplan check, its bad inputs and the early sign-off
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory ci-flow test-check-floorplan early OUTLINE=compact

# Equivalence of the CI flow's last netlist with the RTL, in the real folder behind build/
EQUIV_DIR = $(realpath $(BUILD))/equivalence
$(BUILD)/stamps/equivalence: $(BUILD)/5_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/5_scan_stitch.odb $(RTL) flow/equiv_netlist.tcl $(EQUIV_FILES),$(EQUIVALENCE) $(EQUIV_BUDGET_S))
$(BUILD)/equivalence.pass: $(BUILD)/stamps/equivalence $(BUILD)/5_scan_stitch.odb
	@rm -rf $(BUILD)/equivalence && mkdir -p $(BUILD)/equivalence/in
	@EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v $(PLACE_AND_ROUTE) flow/equiv_netlist.tcl > $(BUILD)/logs/equiv_netlist.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/equiv_netlist.log; exit 1; }
	@$(EQUIVALENCE) $(EQUIV_DIR) $(TOP) $(THREADS) $(EQUIV_BUDGET_S) $(BUILD)/synth/stages $(KIT_LIB) $(SRAM_LIBS) -- $(RTL)
	@touch $@

equivalence: $(BUILD)/equivalence.pass

# The proof must fail on a damaged netlist
EQUIV_TEST_DIR = $(realpath $(BUILD))/equivalence_test
test-equivalence: $(BUILD)/5_scan_stitch.odb
	@rm -rf $(BUILD)/equivalence_test && mkdir -p $(BUILD)/equivalence_test/in
	@CHECK_DAMAGE=tests/cases/equivalence/flipped_response.tcl EQUIV_NETLIST=$(EQUIV_TEST_DIR)/in/netlist.v \
		$(PLACE_AND_ROUTE) flow/equiv_netlist.tcl > $(BUILD)/logs/equiv_test_netlist.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/equiv_test_netlist.log; exit 1; }
	@grep "^damage" $(BUILD)/logs/equiv_test_netlist.log
	@status=0; $(EQUIVALENCE) $(EQUIV_TEST_DIR) $(TOP) $(THREADS) 600 $(BUILD)/synth/stages $(KIT_LIB) $(SRAM_LIBS) -- $(RTL) \
		|| status=$$?; \
	if [ $$status -eq 1 ]; then echo "the proof found the damage, as it must"; else echo "exit $$status: the damage was not found"; exit 1; fi

# The proof must refuse RTL that leaves a value open
OPEN_VALUE_DIR = $(realpath $(BUILD))/equivalence_open_value
test-open-value: $(SYNTH_NETLIST)
	@rm -rf $(BUILD)/equivalence_open_value && mkdir -p $(BUILD)/equivalence_open_value/in $(BUILD)/equivalence_open_value/stages
	@status=0; $(EQUIVALENCE) $(OPEN_VALUE_DIR) open_value 1 60 $(OPEN_VALUE_DIR)/stages $(KIT_LIB) \
		-- tests/cases/equivalence/open_value.sv > $(BUILD)/logs/equiv_open_value.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "leaves values open" $(BUILD)/logs/equiv_open_value.log; then \
		echo "the open value was refused, as it must be: $$(grep -m1 '^x ' $(BUILD)/logs/equiv_open_value.log)"; \
	else echo "exit $$status: the open value was not refused"; tail -5 $(BUILD)/logs/equiv_open_value.log; exit 1; fi

# Mutants of the sign-off's check that change no output: each patch in tests/cases/mutants/unseen must be
# proved, and the patch in tests/cases/mutants/seen, which does change an output, must fail
MUTANT_PROOFS = $(BUILD)/mutant_proofs
MUTANT_PROOF_S ?= 900
mutant-proofs:
	@for patch in tests/cases/mutants/unseen/*.patch; do \
		tclsh tests/mutants/prove_unseen.tcl $$patch $(MUTANT_PROOFS)/$$(basename $$patch .patch) $(MUTANT_PROOF_S) \
			|| exit 1; \
	done

test-mutant-proofs:
	@for patch in tests/cases/mutants/seen/*.patch; do \
		name=$$(basename $$patch .patch); \
		if output=$$(tclsh tests/mutants/prove_unseen.tcl $$patch $(MUTANT_PROOFS)/$$name $(MUTANT_PROOF_S)); then \
			echo "$$name: proved, although it changes an output"; exit 1; \
		elif echo "$$output" | grep -q "the outputs differ"; then echo "$$name: failed as it must: $$output"; \
		else echo "$$output"; exit 1; fi; \
	done

# Placed layout as a picture (the place-and-route tool draws none)
IMAGE := $(BUILD)/6_detail_place.png
$(IMAGE): $(BUILD)/6_detail_place.odb flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_detail_place.def IMAGE_PNG=$@ IMAGE_WIDTH=1600 \
		$(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl > $(BUILD)/logs/layout_image.log 2>&1
	@echo "wrote $@"

image: $(IMAGE)

# Sign-off's early checks of constraints and taps on the placed DEF
early: $(BUILD)/6_detail_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/6_detail_place.def

# Floorplan and scan targets on the CI flow's last layout
CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --def $(BUILD)/5_scan_stitch.def --settings flow/settings.tcl --outline $(OUTLINE) \
	--pin-order flow/north_pin_order.txt --netlist $(SYNTH_NETLIST)
check-floorplan: $(BUILD)/5_scan_stitch.odb
	$(CHECK_FLOORPLAN)

# The check must fail on each bad input of tests/cases/floorplan/cases.txt, at the check that the case names
test-check-floorplan: $(BUILD)/5_scan_stitch.odb
	@grep -v '^#' tests/cases/floorplan/cases.txt | while IFS='|' read -r options expected outlines; do \
		expected=$$(echo $$expected); \
		case " $$outlines " in *" $(OUTLINE) "*) ;; *) continue;; esac; \
		if output=$$($(CHECK_FLOORPLAN) $$options); then \
			echo "$$options: the check passed a bad input"; exit 1; \
		elif echo "$$output" | grep -q "^FAIL $$expected:"; then \
			echo "$$options: $$(echo "$$output" | grep "^FAIL $$expected:")"; \
		else \
			echo "$$options: failed, but not at '$$expected'"; echo "$$output" | grep ^FAIL; exit 1; \
		fi; \
	done

# The CI gate must fail on each bad case
test-ci-checks: $(BUILD)/5_scan_stitch.odb
	@for case in tests/cases/ci_checks/*.tcl; do \
		if CHECK_DAMAGE=$$case $(PLACE_AND_ROUTE) flow/ci_checks.tcl > $(BUILD)/logs/$$(basename $$case .tcl).log 2>&1; then \
			echo "$$case: the gate passed a bad input"; exit 1; \
		else \
			echo "$$case: failed as it must: $$(grep -m1 'FAIL\|Error' $(BUILD)/logs/$$(basename $$case .tcl).log)"; \
		fi; \
	done

clean-flow:
	rm -rf $(BUILD)

FORCE:

# Own simulation checks: four-state start and scan shift

SIM_BUILD ?= $(BUILD)/sim
KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(foreach cell,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist,\
	$(KIT_REFS)/sg13g2_sram/verilog/$(cell).v) \
	$(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: xcheck scan-sim

# The bench prints its verdict last, so a run that stops early is no pass. A copy of the RTL under
# XCHECK_RTL_DIR (same file names as design.json) runs in place of the checkout's.
XCHECK_RTL = $(if $(XCHECK_RTL_DIR),$(addprefix $(XCHECK_RTL_DIR)/,$(RTL)),$(RTL))
xcheck:
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(XCHECK_RTL) tests/xcheck/sfbc_decoder_xcheck_tb.sv $(SIM_MODELS) > $(SIM_BUILD)/xcheck.f
	@start=$$(date +%s); status=0; \
	$(call SIMULATE_RUN,$(SIM_BUILD)/xcheck.f,sfbc_decoder_xcheck_tb) > $(SIM_BUILD)/xcheck.log 2>&1 || status=$$?; \
	grep -E 'XCHECK FAIL|^xcheck:' $(SIM_BUILD)/xcheck.log; \
	verdict=$$(grep -E '^XCHECK (PASS|FAIL)' $(SIM_BUILD)/xcheck.log | tail -1); \
	echo "$${verdict:-no verdict} ($$(( $$(date +%s) - start )) s, exit $$status, log $(SIM_BUILD)/xcheck.log)"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ]

# Chain lengths come from the stitching's report. SCAN_NETLIST and SCAN_CHAINS take other inputs.
# The ECO, which stitches nothing, runs its hand-off netlist through the chains of its base.
ifeq ($(LAYOUT),eco2)
SCAN_NETLIST ?= $(FINAL)/$(TOP).v
SCAN_LAYOUT := $(FINAL)/$(TOP).def
else
SCAN_NETLIST ?= $(BUILD)/5_scan_stitch.v
SCAN_LAYOUT := $(BUILD)/5_scan_stitch.odb
endif
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
scan-sim: $(SCAN_LAYOUT)
	@mkdir -p $(SIM_BUILD)
	@printf '%s\n' +define+FUNCTIONAL $(SCAN_NETLIST) tests/scan/sfbc_decoder_scan_tb.sv $(SIM_MODELS) > $(SIM_BUILD)/scan.f
	@lengths=$$(awk '/^chain [0-9]+ / {printf "+length%d=%d ", $$2, $$4}' $(SCAN_CHAINS)); \
	if [ -z "$$lengths" ]; then echo "no chains in $(SCAN_CHAINS)"; exit 1; fi; \
	start=$$(date +%s); status=0; \
	$(call SIMULATE_NETLIST_RUN,$(SIM_BUILD)/scan.f,sfbc_decoder_scan_tb) $$lengths > $(SIM_BUILD)/scan.log 2>&1 \
		|| status=$$?; \
	grep -E 'SCAN FAIL|^chain|^scan:' $(SIM_BUILD)/scan.log; \
	verdict=$$(grep -E '^SCAN (PASS|FAIL)' $(SIM_BUILD)/scan.log | tail -1); \
	echo "$${verdict:-no verdict} ($$(( $$(date +%s) - start )) s, exit $$status, log $(SIM_BUILD)/scan.log)"; \
	[ $$status -eq 0 ] && [ "$$verdict" = "SCAN PASS" ]
# Idle power: the final netlist runs one subframe of the workload case and then waits with the stream idle;
# power over that window alone, at the typical corner with the routed parasitics, by group. The check fails
# where a region gate or the BIST gate passes an edge in the window, and where the idle power is over 40 % of
# release 1.1's, measured by the same script on its layout (run 14).
.PHONY: idle-power test-idle-power
IDLE_OUT = $(BUILD)/idle
IDLE_GATES ?= u_front_gate u_memory_gate u_back_gate u_bist_gate
IDLE_BASELINE_MW ?= 6.539
IDLE_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
IDLE_CYCLES ?= +drain=64 +window=2048
# The core clock's period of the design description: 8.695 ns for the 115 MHz parts, 8.138 ns for the grade. The
# average at the air interface's rate counts the cycles of a 1 ms subframe at that clock.
CLK_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
# idle_run OUT NETLIST: simulation, power and the report, into folder OUT
define idle_run
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL $(2) tests/idle/sfbc_decoder_idle_tb.sv $(SIM_MODELS) > $(1)/idle.f
	@$(call SIMULATE_NETLIST_RUN,$(1)/idle.f,sfbc_decoder_idle_tb) +vcd=$(1)/idle.vcd $(IDLE_CYCLES) +period_ns=$(CLK_PERIOD_NS) \
		> $(1)/sim.log 2>&1 || { tail -5 $(1)/sim.log; echo "idle simulation failed, see $(1)/sim.log"; exit 1; }
	@grep -E "^idle|IDLE" $(1)/sim.log
	@window=$$(sed -n 's/^idle window: cycles .*, ps \([0-9]*\) \([0-9]*\)$$/\1 \2/p' $(1)/sim.log); \
	IDLE_VCD=$(1)/idle.vcd IDLE_OUT=$(1) IDLE_WINDOW_PS="$$window" IDLE_SCOPE=sfbc_decoder_idle_tb/dut \
		$(PLACE_AND_ROUTE) flow/idle_power.tcl > $(1)/power.log 2>&1 \
		|| { tail -5 $(1)/power.log; echo "idle power analysis failed, see $(1)/power.log"; exit 1; }
	@workload=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
		$(IDLE_SIGNOFF_REPORT) 2>/dev/null); \
	$(PYTHON) flow/idle_power.py --classes $(1)/classes.tsv --power $(1)/instances.json --gates $(1)/gates.tsv \
		--subframe-cycles $$($(PYTHON) -c 'print(1e6 / $(CLK_PERIOD_NS))') \
		--vcd $(1)/idle.vcd --sim-log $(1)/sim.log $(if $(IDLE_GATES),--check-gates $(IDLE_GATES)) \
		$(if $(IDLE_BASELINE_MW),--baseline-mw $(IDLE_BASELINE_MW)) $${workload:+--workload-mw $$workload} \
		> $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status
endef

idle-power: $(FINAL)/$(TOP)_typical.lib
	$(call idle_run,$(IDLE_OUT),$(FINAL)/$(TOP).v)
	@echo "with both resets held through the window (no target):"
	@$(MAKE) --no-print-directory idle-reset-power IDLE_GATES= IDLE_BASELINE_MW= IDLE_CYCLES="$(IDLE_CYCLES) +hold_reset"

# The same window with both resets held low from the start of the drain: the gates stand open in reset, so
# the report gives the power alone
.PHONY: idle-reset-power
idle-reset-power:
	$(call idle_run,$(IDLE_OUT)_reset,$(FINAL)/$(TOP).v)

# The check must fail on a netlist whose front-end region gate has its enable tied high
IDLE_TEST_GATE ?= u_front_gate
test-idle-power: $(FINAL)/$(TOP)_typical.lib
	@mkdir -p $(IDLE_OUT)_test
	@$(PYTHON) tests/cases/idle/tie_gate_enable.py --netlist $(FINAL)/$(TOP).v --gate $(IDLE_TEST_GATE) \
		--out $(IDLE_OUT)_test/$(TOP).v
	@if $(MAKE) --no-print-directory idle-power-case IDLE_CASE_OUT=$(IDLE_OUT)_test > $(IDLE_OUT)_test.log 2>&1; then \
		cat $(IDLE_OUT)_test.log; echo "idle power: passed a netlist with a region enable tied high"; exit 1; \
	elif grep -q "^FAIL gate $(IDLE_TEST_GATE): [0-9]* rising edges" $(IDLE_OUT)_test.log; then \
		echo "idle power: failed as it must: $$(grep -m1 '^FAIL gate $(IDLE_TEST_GATE)' $(IDLE_OUT)_test.log)"; \
	else tail -5 $(IDLE_OUT)_test.log; echo "idle power: the test did not fail at the gate"; exit 1; fi

.PHONY: idle-power-case
idle-power-case:
	$(call idle_run,$(IDLE_CASE_OUT),$(IDLE_CASE_OUT)/$(TOP).v)

# The same idle window on the RTL: the region and BIST clocks at the top must pass no edge in it. Each change of
# tests/cases/idle/mutants.txt keeps one gate open, which no testbench sees at the ports, and must fail it.
.PHONY: idle-rtl test-idle-rtl
IDLE_RTL_OUT := build/idle_rtl
# idle_rtl_run OUT RTL_DIR: the idle testbench on the RTL under RTL_DIR, and the edges of the gated clocks
define idle_rtl_run
	@mkdir -p $(1)
	@printf '%s\n' +define+FUNCTIONAL $(addprefix $(2)/,$(RTL)) tests/idle/sfbc_decoder_idle_tb.sv $(SIM_MODELS) > $(1)/idle.f
	@$(call SIMULATE_RUN,$(1)/idle.f,sfbc_decoder_idle_tb) +vcd=$(1)/idle.vcd $(IDLE_CYCLES) > $(1)/sim.log 2>&1 \
		|| { tail -5 $(1)/sim.log; echo "idle simulation failed, see $(1)/sim.log"; exit 1; }
	@$(PYTHON) tests/idle/check_rtl_gates.py --vcd $(1)/idle.vcd --sim-log $(1)/sim.log
endef

idle-rtl:
	$(call idle_rtl_run,$(IDLE_RTL_OUT)/rtl,.)

test-idle-rtl:
	@grep -v '^#' tests/cases/idle/mutants.txt | while IFS='|' read -r name file text replacement clock; do \
		name=$$(echo $$name); file=$$(echo $$file); text=$$(echo "$$text" | sed 's/^ *//; s/ *$$//'); \
		replacement=$$(echo "$$replacement" | sed 's/^ *//; s/ *$$//'); clock=$$(echo $$clock); \
		rm -rf $(IDLE_RTL_OUT)/$$name && mkdir -p $(IDLE_RTL_OUT)/$$name/rtl && cp rtl/*.sv $(IDLE_RTL_OUT)/$$name/rtl/; \
		TEXT="$$text" REPLACEMENT="$$replacement" $(PYTHON) -c 'import os, sys; path = sys.argv[1]; \
			source = open(path).read(); count = source.count(os.environ["TEXT"]); \
			sys.exit(f"{path}: {count} places of the text, not one") if count != 1 else \
			open(path, "w").write(source.replace(os.environ["TEXT"], os.environ["REPLACEMENT"]))' \
			$(IDLE_RTL_OUT)/$$name/$$file || exit 1; \
		if output=$$($(MAKE) --no-print-directory idle-rtl-case IDLE_RTL_CASE=$$name 2>&1); then \
			echo "$$name: the idle check passed a gate held open"; exit 1; \
		elif echo "$$output" | grep -q "^FAIL $$clock: [0-9]* rising edges"; then \
			echo "$$name: failed as it must: $$(echo "$$output" | grep -m1 "^FAIL $$clock")"; \
		else echo "$$name: failed, but not at $$clock"; echo "$$output" | tail -5; exit 1; fi; \
	done

.PHONY: idle-rtl-case
idle-rtl-case:
	$(call idle_rtl_run,$(IDLE_RTL_OUT)/$(IDLE_RTL_CASE),$(IDLE_RTL_OUT)/$(IDLE_RTL_CASE))
