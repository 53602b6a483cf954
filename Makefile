# pdsch_rx build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP := pdsch_rx
BUILD := build
KIT_DIR := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr

include tools/tools.mk
include flow/config.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
STAGES_DIR := $(SYNTH_DIR)/stages
KIT_STAMP := $(KIT_DIR)/ready
PICTURE_TOOL := openroad

export TOP BUILD KIT_DIR SYNTH_DIR PNR_DIR RTL_FILES SYNTH_NETLIST STAGES_DIR THREADS
export TECH_LEF SC_LEF SLOW_LIB FAST_LIB SRAM_MACRO WITHDRAWN_MACRO SRAM_LEF SRAM_LIB
export PLATFORM_DIR SIGNOFF_SDC_DIR DONT_USE_CELLS SDC_FILE
export CORE_UTILIZATION OUTLINE_CELL_AREA DEMAPPER_PIN_PITCH ASPECT_WIDTH ASPECT_HEIGHT CORE_MARGIN MACRO_HALO MACRO_ROW_MARGIN
export EST_MOUTH_WIDTH EST_MOUTH_DEPTH MET4_STRAP_PITCH EST_COLUMN_CHANNEL EST_PAIR_CHANNEL WEST_PIN_READ_CHANNEL EST_TOP_STRIP EST_WEST_STRIP EST_CORRIDOR_DENSITY ACC_SOUTH_GAP ACC_PAIR_CHANNEL
export MACRO_TOP_GRID MACRO_TOP_OFFSET TAP_DISTANCE NOTCH_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_LAYERS SUPPLY_PIN_LENGTH
export SCAN_CHAINS SCAN_CORE_CHAINS PLACE_DENSITY PNR_DONT_USE_CELLS PADDED_CELLS SPARE_ROWS SPARE_COLUMNS SPARE_CELLS SPARE_RECORD
export MODE_SDC_FILES CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER SETUP_MARGIN HOLD_MARGIN CLOCK_ROOT_REFERENCE CLOCK_ROUTED_RISE CLOCK_ROOT_CELLS
export CLOCK_TRIM_REFERENCES
export PLACE_ROUTABILITY_TARGET MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS ANTENNA_RATIO_MARGIN DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_SECONDS FILL_CELLS
export EXTRACTION_RULES ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN AREA_RECOVERY_MARGIN AREA_RECOVERY_SLEW FAILING_PATH_MARGIN CLOCK_EVEN_TARGETS TIE_BUFFER_CELL
TRUNK_SETTINGS := TRUNK_CLOCKS TRUNK_RULE CHANNEL_TRUNK_LAYERS TRUNK_EXCEPTIONS
export $(TRUNK_SETTINGS)

.PHONY: all setup synth floorplan place cts global-route route eco flush-eco final views views-check views-check-bad signoff check-floorplan check-floorplan-final check-floorplan-bad check-open-outputs check-open-outputs-bad supply-sources check-supply-sources check-supply-sources-bad picture equiv equiv-synth equiv-synth-bad reset-x reset-x-bad ci model model-test cases clean FORCE
.DELETE_ON_ERROR:

all: place

# Record the content of a stage's inputs and settings; the file changes only when they do.
# $(1) hash file, $(2) input files, $(3) names of settings
define write_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(foreach setting,$(3),echo '$(setting)=$($(setting))';) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "make: inputs of $(1) changed"; fi
endef

# Kit: the run-time copy of the SRAM views, without the withdrawn macro
KIT_SOURCES := $(SRAM_KIT_DIR)/lef/$(SRAM_MACRO).lef $(SRAM_KIT_DIR)/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib
KIT_SETTINGS := SRAM_KIT_DIR SRAM_MACRO WITHDRAWN_MACRO SRAM_ANTENNA_GATE_AREA

$(KIT_DIR)/inputs.hash: FORCE
	$(call write_hash,$@,$(KIT_SOURCES),$(KIT_SETTINGS))

$(KIT_STAMP): $(KIT_DIR)/inputs.hash
	rm -rf $(KIT_DIR)/sram
	mkdir -p $(KIT_DIR)/sram
	for view in gds lef lib mag maglef spice verilog; do \
	  mkdir -p $(KIT_DIR)/sram/$$view; \
	  find $(SRAM_KIT_DIR)/$$view -maxdepth 1 -type f ! -name '$(WITHDRAWN_MACRO)*' -exec cp {} $(KIT_DIR)/sram/$$view/ \; ; \
	done
	# Drop the 0.04 ns slew limit of the address and mask pins, which no cell meets; the constraints set their own.
	awk '/^ *bus\((addr0|addr1|wmask0)\)/ { inside = 1 } inside && /max_transition/ { inside = 0; next } /^ *pin\(/ { inside = 0 } { print }' \
	  $(SRAM_KIT_DIR)/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib > $(SRAM_LIB)
	# Give each input pin a gate area, so that the router protects the nets into the macro.
	awk '/^ *PIN / { pin = $$2 } { print } /DIRECTION INPUT/ && pin != "" { print "      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;" }' \
	  $(SRAM_KIT_DIR)/lef/$(SRAM_MACRO).lef > $(SRAM_LEF)
	@if find $(KIT_DIR)/sram -name '*$(WITHDRAWN_MACRO)*' | grep -q .; then echo "setup: the withdrawn macro is still in the kit copy"; exit 1; fi
	@if grep -q 'max_transition *: *0.04' $(SRAM_LIB); then echo "setup: the 0.04 ns pin limit is still in $(SRAM_LIB)"; exit 1; fi
	@echo "setup: $$(grep -c ANTENNAGATEAREA $(SRAM_LEF)) input pins of $(SRAM_MACRO) carry a gate area"
	touch $@

setup: $(KIT_STAMP)

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC_FILE) $(KIT_STAMP) $(SRAM_LIB) $(SRAM_LEF)
SYNTH_SETTINGS := TOP SLOW_LIB TECH_LEF SC_LEF DONT_USE_CELLS THREADS

$(SYNTH_DIR)/inputs.hash: FORCE $(KIT_STAMP)
	$(call write_hash,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "synthesis: area $$(cut -d" " -f2 $(SYNTH_DIR)/area.rpt) um2 with the macros"

synth: $(SYNTH_NETLIST)

# Release 3.0's layout, the base of the flush ECO: its RTL and constraints, taken from its commit, run through this
# tree's flow up to the routed ECO. Each base stage is made by a make of its own with those inputs, so that this
# tree's RTL and constraints never reach it; flow/release30.mk checks that it equals release 3.0's.
BASE_COMMIT := bfa2e8e1659ce4afa77e2db504d9a3884cc9b050
BASE_DIR := $(BUILD)/release30
BASE_SOURCE := $(BASE_DIR)/source
BASE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_place_global 5_scan_stitch 6_place_detail 7_cts 8_global_route 9_route 10_eco
BASE_SETTINGS = BASE_LAYOUT=1 SYNTH_DIR=$(BASE_DIR)/synth RTL_FILES="$(addprefix $(BASE_SOURCE)/,$(RTL_FILES))" \
  SDC_FILE=$(BASE_SOURCE)/$(SDC_FILE) MODE_SDC_FILES="$(addprefix $(BASE_SOURCE)/,$(MODE_SDC_FILES))"

$(BASE_SOURCE)/design.json:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) rtl constraints design.json | tar -x -C $(BASE_SOURCE)

# Floorplan, power grid and scan flops, then placement and scan chains
PNR_COMMON := flow/common.tcl $(PNR_HOOKS) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF)
PNR_SETTINGS := TOP SLOW_LIB TECH_LEF SC_LEF THREADS CORE_UTILIZATION OUTLINE_CELL_AREA DEMAPPER_PIN_PITCH ASPECT_WIDTH ASPECT_HEIGHT CORE_MARGIN \
  MACRO_HALO MACRO_ROW_MARGIN EST_MOUTH_WIDTH EST_MOUTH_DEPTH EST_COLUMN_CHANNEL EST_PAIR_CHANNEL WEST_PIN_READ_CHANNEL EST_TOP_STRIP EST_WEST_STRIP EST_CORRIDOR_DENSITY ACC_SOUTH_GAP ACC_PAIR_CHANNEL \
  MACRO_TOP_GRID MACRO_TOP_OFFSET TAP_DISTANCE NOTCH_KEEPOUT MIN_ROUTING_LAYER MAX_ROUTING_LAYER POWER_LAYERS \
  SCAN_CHAINS SCAN_CORE_CHAINS PLACE_DENSITY PNR_DONT_USE_CELLS PADDED_CELLS SPARE_ROWS SPARE_COLUMNS SPARE_CELLS

# $(1) stage, $(2) script, $(3) input database or netlist, $(4) further inputs, $(5) the stage's own settings
define pnr_stage
$(PNR_DIR)/$(1).hash: FORCE $(3)
	$$(call write_hash,$$@,$(3) $(2) $(4) $(PNR_COMMON),$(PNR_SETTINGS) $(5))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).hash
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$$(call pnr_run,$(2),$(PNR_DIR)/logs/$(1).log) > /dev/null
	@test -s $$@ || { echo "$(1): no database written, see $(PNR_DIR)/logs/$(1).log"; exit 1; }
	@! grep -E 'STA-0349|STA-0366|STA-0471' $(PNR_DIR)/logs/$(1).log || { rm -f $$@; echo "$(1): a constraint matches nothing"; exit 1; }
endef

ifeq ($(BASE_LAYOUT),1)
$(eval $(call pnr_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),flow/pin_order.tcl))
$(eval $(call pnr_stage,2_pdn,flow/pdn.tcl,$(PNR_DIR)/1_floorplan.odb,,SUPPLY_PIN_LENGTH MET4_STRAP_PITCH))
$(eval $(call pnr_stage,3_scan_swap,flow/scan_swap.tcl,$(PNR_DIR)/2_pdn.odb))
$(eval $(call pnr_stage,4_place_global,flow/place_global.tcl,$(PNR_DIR)/3_scan_swap.odb,,ROUTING_LAYER_ADJUSTMENTS PLACE_ROUTABILITY_TARGET))
$(eval $(call pnr_stage,5_scan_stitch,flow/scan_stitch.tcl,$(PNR_DIR)/4_place_global.odb))
$(eval $(call pnr_stage,6_place_detail,flow/place_detail.tcl,$(PNR_DIR)/5_scan_stitch.odb))

# Clock trees, then routing. From the tree on, each mode is timed at the slow and the fast corner.
SCENE_INPUTS := flow/scenes.tcl flow/repair.tcl $(MODE_SDC_FILES)
CTS_SETTINGS := FAST_LIB MODE_SDC_FILES CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER SETUP_MARGIN HOLD_MARGIN CLOCK_ROOT_REFERENCE CLOCK_ROUTED_RISE CLOCK_ROOT_CELLS \
  TRUNK_CLOCKS TRUNK_RULE CHANNEL_TRUNK_LAYERS
ROUTE_SETTINGS := $(CTS_SETTINGS) MIN_CLOCK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS ANTENNA_RATIO_MARGIN \
  DETAILED_ROUTE_ITERATIONS DETAILED_ROUTE_SECONDS FILL_CELLS EXTRACTION_RULES AREA_RECOVERY_MARGIN AREA_RECOVERY_SLEW \
  FAILING_PATH_MARGIN TIE_BUFFER_CELL
$(eval $(call pnr_stage,7_cts,flow/cts.tcl,$(PNR_DIR)/6_place_detail.odb,$(SCENE_INPUTS),$(CTS_SETTINGS)))
$(eval $(call pnr_stage,8_global_route,flow/global_route.tcl,$(PNR_DIR)/7_cts.odb,$(SCENE_INPUTS),$(ROUTE_SETTINGS)))
$(eval $(call pnr_stage,9_route,flow/route.tcl,$(PNR_DIR)/8_global_route.odb,$(SCENE_INPUTS),$(ROUTE_SETTINGS)))
$(eval $(call pnr_stage,10_eco,flow/eco.tcl,$(PNR_DIR)/9_route.odb,$(SCENE_INPUTS) $(EXTRACTION_RULES),$(ROUTE_SETTINGS) ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN CLOCK_EVEN_TARGETS CLOCK_TRIM_REFERENCES))
else
$(addprefix $(PNR_DIR)/,$(addsuffix .odb,$(BASE_STAGES))): FORCE $(BASE_SOURCE)/design.json
	@$(MAKE) --no-print-directory $@ $(BASE_SETTINGS)
endif

# The flush mend as an ECO on release 3.0's routed database, timed with this tree's constraints
$(eval $(call pnr_stage,11_flush_eco,flow/flush_eco.tcl,$(PNR_DIR)/10_eco.odb,$(SCENE_INPUTS) $(EXTRACTION_RULES),$(ROUTE_SETTINGS) ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SETUP_MARGIN))

cts: $(PNR_DIR)/7_cts.odb
global-route: $(PNR_DIR)/8_global_route.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/10_eco.odb
flush-eco: $(PNR_DIR)/11_flush_eco.odb

floorplan: $(PNR_DIR)/3_scan_swap.odb
place: $(PNR_DIR)/6_place_detail.odb $(PNR_DIR)/placed.png

# Picture of the placed design, from its DEF
$(PNR_DIR)/placed.png: $(PNR_DIR)/6_place_detail.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/6_place_detail.def PICTURE_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

# Picture of the routed design, for the README
$(PNR_DIR)/routed.png: $(PNR_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/routed_picture.log 2>&1

picture: $(PNR_DIR)/placed.png $(PNR_DIR)/routed.png

# Floorplan and scan targets of the placed design
FLOORPLAN_DB := $(PNR_DIR)/6_place_detail.odb

check-floorplan: $(FLOORPLAN_DB)
	@mkdir -p $(PNR_DIR)/logs
	CHECK_DB=$(FLOORPLAN_DB) CHECK_EDITS=$(CHECK_EDITS) \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(PNR_DIR)/logs/check_floorplan.log) | grep -v '^\[INFO\|^read \|^generated-by'

# The same targets on the final layout, and on the placed design with the bad edits, which must fail
check-floorplan-final: $(PNR_DIR)/final.odb
	CHECK_DB=$(PNR_DIR)/final.odb CHECK_EDITS= \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(PNR_DIR)/logs/check_floorplan_final.log) | grep -v '^\[INFO\|^read \|^generated-by'

check-floorplan-bad: $(FLOORPLAN_DB)
	! CHECK_DB=$(FLOORPLAN_DB) CHECK_EDITS=tests/cases/floorplan_bad_edits.tcl \
	  $(call pnr_run,scripts/check_floorplan.tcl,$(PNR_DIR)/logs/check_floorplan_bad.log) > /dev/null
	@grep -E '^FAIL' $(PNR_DIR)/logs/check_floorplan_bad.log
	@for key in macros pins notch chain_balance layers; do \
	  grep -q "^FAIL *floorplan_$$key:" $(PNR_DIR)/logs/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: the bad edits did not fail floorplan_$$key"; exit 1; }; \
	done
	@grep -q "^FAIL *floorplan_chains:.*plain flip-flops are on no chain" $(PNR_DIR)/logs/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: the plain flip-flop on no chain did not fail floorplan_chains"; exit 1; }
	@echo "check-floorplan-bad: the check fails on the bad edits, as it must"

# Cells whose output drives nothing, on the final layout, and on it with one buffer's output cut, which must
# fail. Both read the saved database as it stands and never start the layout flow.
OPEN_OUTPUT_DB ?= $(PNR_DIR)/final.odb

check-open-outputs check-open-outputs-bad: THREADS = 2
check-open-outputs:
	@test -s $(OPEN_OUTPUT_DB) || { echo "check-open-outputs: no database $(OPEN_OUTPUT_DB)"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	CHECK_DB=$(OPEN_OUTPUT_DB) CHECK_EDITS= \
	  $(call pnr_run,scripts/check_open_outputs.tcl,$(PNR_DIR)/logs/check_open_outputs.log) | grep '^check\|^  '

check-open-outputs-bad:
	@test -s $(OPEN_OUTPUT_DB) || { echo "check-open-outputs-bad: no database $(OPEN_OUTPUT_DB)"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	! CHECK_DB=$(OPEN_OUTPUT_DB) CHECK_EDITS=tests/cases/open_output_bad_edits.tcl \
	  $(call pnr_run,scripts/check_open_outputs.tcl,$(PNR_DIR)/logs/check_open_outputs_bad.log) > /dev/null
	@grep -q '^check: 1 cells whose output drives nothing' $(PNR_DIR)/logs/check_open_outputs_bad.log \
	  || { echo "check-open-outputs-bad: the check did not count exactly the one cut output"; exit 1; }
	@grep -E '^check: 1 cells|^  |^ERROR' $(PNR_DIR)/logs/check_open_outputs_bad.log
	@echo "check-open-outputs-bad: the check fails on the cut output, as it must"

# Final database, GDS and hand-off views
include flow/views.mk
include flow/release11.mk
include flow/release21.mk
include flow/release30.mk
include flow/spares.mk

include tools/equiv.mk
include tools/reset_x.mk
include tools/checks.mk
include tools/clocks.mk
include flow/overflow.mk
include flow/grid_current.mk

# Reference model and the testbench's vectors
model cases:
	python3 model/make_cases.py

# Pilot reference of the model against a second implementation, then against a perturbed one, which must fail
model-test:
	python3 model/test_sequence.py
	@mkdir -p $(BUILD)
	@if python3 model/test_sequence.py --bad-tap --cases 10 > $(BUILD)/test_sequence_bad.log 2>&1; then \
	  echo "model-test: the perturbed second implementation passed"; exit 1; fi
	@grep '^test_sequence: FAIL' $(BUILD)/test_sequence_bad.log || { cat $(BUILD)/test_sequence_bad.log; exit 1; }
	@echo "model-test: the perturbed second implementation fails, as it must"

# Continuous integration: the model's pilot reference, the bench, coverage and mutants, the layout to placement
# with the floorplan, scan and spare checks, the equivalence of the synthesized and placed netlists, the
# registers that differ from release 1.1, the four-state reset check and the early sign-off run
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/pdsch_rx.toml

ci:
	@echo "ci: model against a second implementation of the pilot reference"
	$(MAKE) model-test
	@echo "ci: bench, coverage and mutants"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	@echo "ci: synthesis and placement, with the floorplan, scan and spare checks"
	$(MAKE) place check-floorplan check-spare-record
	@echo "ci: equivalence of the synthesized and the placed netlists with the RTL, and the registers that differ from release 1.1"
	$(MAKE) equiv-synth equiv equiv-release
	@echo "ci: four-state reset check"
	$(MAKE) reset-x
	@echo "ci: early sign-off run on the placed design"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/6_place_detail.def --out $(BUILD)/signoff_early
	@echo "ci: done"

# Sign-off's supply feed points, from the final DEF's supply pins, and the check that the committed list still
# matches the layout, also on a copy of the configuration with one point dropped, which must fail
SUPPLY_SOURCES = python3 scripts/supply_sources.py --def $(PNR_DIR)/final.def
SUPPLY_SOURCES_BAD := $(BUILD)/checks/supply_sources_bad.toml

supply-sources:
	@test -s $(PNR_DIR)/final.def || { echo "supply sources: no $(PNR_DIR)/final.def"; exit 1; }
	$(SUPPLY_SOURCES) --toml $(SIGNOFF_CONFIG)

check-supply-sources:
	@test -s $(PNR_DIR)/final.def || { echo "supply sources: no $(PNR_DIR)/final.def"; exit 1; }
	$(SUPPLY_SOURCES) --toml $(SIGNOFF_CONFIG) --check

check-supply-sources-bad:
	@test -s $(PNR_DIR)/final.def || { echo "supply sources: no $(PNR_DIR)/final.def"; exit 1; }
	@mkdir -p $(dir $(SUPPLY_SOURCES_BAD))
	awk '/^  \["met5"/ && !dropped { dropped = 1; next } { print }' $(SIGNOFF_CONFIG) > $(SUPPLY_SOURCES_BAD)
	! $(SUPPLY_SOURCES) --toml $(SUPPLY_SOURCES_BAD) --check
	@echo "check-supply-sources-bad: the check fails on the copy with a point dropped, as it must"

# Sign-off: the whole command on the final layout, then the project's own checks on the same layout,
# each also on its bad input. Every step runs, and the target fails at the end if one failed.
SIGNOFF_OUT := $(BUILD)/signoff_full
SIGNOFF_FLAGS ?=
POWER_LABEL ?= this layout
OWN_CHECKS := check-floorplan-final check-floorplan-bad check-clocks check-clocks-bad check-clocks-insertion-bad \
  scan-flush scan-flush-broken reset-x reset-x-bad check-open-outputs check-open-outputs-bad check-supply-sources \
  check-supply-sources-bad check-spare-record check-spare-record-bad equiv-synth equiv-synth-bad equiv-release equiv-release-bad \
  check-overflow check-overflow-bad power-report power-report-bad views views-check views-check-bad \
  release21-check release21-check-bad release30-check release30-check-bad check-trunk-rule check-trunk-rule-bad check-cells check-cells-bad check-grid-current check-grid-current-bad

# The frozen comparison's start is release 2.1's final DEF, rebuilt from its commit. Sign-off compares the final
# netlist with this tree's synthesis, which the layout no longer needs, so it is built here. Own checks that fail are
# open only where OPEN_CHECKS lists them with a reason, and a listed check that passes fails the target.
OPEN_CHECKS := signoff/open_checks

signoff: final $(R21_DIR)/final.def $(SYNTH_NETLIST)
	@failed=""; \
	echo "signoff: the whole sign-off run"; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	open=""; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(PNR_DIR)/final.odb SCAN_DB=$(PNR_DIR)/final.odb SCAN_STITCH_LOG=$(PNR_DIR)/logs/11_flush_eco.log \
	    RESET_X_NETLIST=$(PNR_DIR)/final_sim.v POWER_LABEL="$(POWER_LABEL)" || \
	    if grep -q "^$$check " $(OPEN_CHECKS); then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	done; \
	for check in $$(grep -v '^#' $(OPEN_CHECKS) | cut -d' ' -f1); do \
	  case " $$open " in *" $$check "*) ;; *) failed="$$failed $$check(listed open but passed)";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off command ran, and every own check passed but those listed open in $(OPEN_CHECKS):$${open:- none}"

# Trunk rule of the final DEF: every trunk of the clock trees has it but those of TRUNK_EXCEPTIONS, none of which
# may be a root or lie above a clock gate, and no other net has it; then the same on a copy with the rule moved
# from a trunk to a leaf net, and on one that names clk_core's root, which must both fail
TRUNK_RULE_CHECK = python3 scripts/check_trunk_rule.py --lef $(TECH_LEF) --rule $(TRUNK_RULE) --clocks $(TRUNK_CLOCKS) \
  --exceptions $(TRUNK_EXCEPTIONS) --roots-ruled
TRUNK_RULE_BAD_DIR := $(BUILD)/checks/trunk_rule_bad

.PHONY: check-trunk-rule check-trunk-rule-bad
check-trunk-rule:
	$(TRUNK_RULE_CHECK) --def $(PNR_DIR)/final.def

check-trunk-rule-bad:
	@test -s $(PNR_DIR)/final.def || { echo "check-trunk-rule-bad: no $(PNR_DIR)/final.def"; exit 1; }
	rm -rf $(TRUNK_RULE_BAD_DIR) && mkdir -p $(TRUNK_RULE_BAD_DIR)
	python3 tests/trunk_rule_break.py --def $(PNR_DIR)/final.def --rule $(TRUNK_RULE) --out $(TRUNK_RULE_BAD_DIR)/final.def
	! $(TRUNK_RULE_CHECK) --def $(TRUNK_RULE_BAD_DIR)/final.def > $(TRUNK_RULE_BAD_DIR)/check.log 2>&1
	@read trunk leaf < $(TRUNK_RULE_BAD_DIR)/final.def.nets; \
	grep -q "^  trunk $$trunk has the default rule" $(TRUNK_RULE_BAD_DIR)/check.log && grep -q "^  leaf net $$leaf has the rule" $(TRUNK_RULE_BAD_DIR)/check.log || \
	  { cat $(TRUNK_RULE_BAD_DIR)/check.log; echo "check-trunk-rule-bad: the check did not fail on both nets"; exit 1; }
	@grep '^check_trunk_rule: FAIL' $(TRUNK_RULE_BAD_DIR)/check.log
	@echo "check-trunk-rule-bad: the check fails on the trunk without the rule and the leaf net with it, as it must"
	python3 tests/trunk_rule_break.py --def $(PNR_DIR)/final.def --rule $(TRUNK_RULE) --out $(TRUNK_RULE_BAD_DIR)/root.def \
	  --root-exceptions $(TRUNK_RULE_BAD_DIR)/root_exceptions.txt
	! python3 scripts/check_trunk_rule.py --lef $(TECH_LEF) --rule $(TRUNK_RULE) --clocks $(TRUNK_CLOCKS) --roots-ruled \
	  --exceptions $(TRUNK_RULE_BAD_DIR)/root_exceptions.txt --def $(TRUNK_RULE_BAD_DIR)/root.def > $(TRUNK_RULE_BAD_DIR)/root.log 2>&1
	@grep -q "^  named trunk $$(cat $(TRUNK_RULE_BAD_DIR)/root.def.nets) is a root" $(TRUNK_RULE_BAD_DIR)/root.log || \
	  { cat $(TRUNK_RULE_BAD_DIR)/root.log; echo "check-trunk-rule-bad: the check did not fail on the named root"; exit 1; }
	@echo "check-trunk-rule-bad: the check fails where a root is named to keep the default rule, as it must"

# Placed cell area and the flow's buffers for timing and limits, counted from the final netlist and the kit's
# LEF against release 3.0's targets; then release 2.1's final netlist, which exceeds both and must fail
.PHONY: check-cells check-cells-bad overflow-regions slack-histogram
CELL_COUNT = python3 scripts/count_cells.py --lef $(SC_LEF) --lef $(SRAM_LEF) --max-area $(MAX_CELL_AREA) --max-buffers $(MAX_FLOW_BUFFERS)
CELL_COUNT_DIR := $(BUILD)/checks/cells

check-cells:
	@mkdir -p $(CELL_COUNT_DIR)
	$(CELL_COUNT) --synthesized $(BASE_DIR)/synth/$(TOP).v --synthesized $(SYNTH_NETLIST) --netlist $(PNR_DIR)/final.v \
	  --json $(CELL_COUNT_DIR)/cells.json

check-cells-bad: $(R21_DIR)/final.def
	@mkdir -p $(CELL_COUNT_DIR)
	! $(CELL_COUNT) --synthesized $(R21_SOURCE)/build/synth/pdsch_rx.v --netlist $(R21_SOURCE)/build/pnr/final.v > $(CELL_COUNT_DIR)/bad.log 2>&1
	@grep -q '^count_cells: FAIL, placed cell area .* exceeds .* buffers for timing and limits exceed' $(CELL_COUNT_DIR)/bad.log || \
	  { cat $(CELL_COUNT_DIR)/bad.log; echo "check-cells-bad: release 2.1's netlist did not fail on both targets"; exit 1; }
	@grep -A12 '^count_cells: $(R21_SOURCE)' $(CELL_COUNT_DIR)/bad.log
	@grep '^count_cells: FAIL' $(CELL_COUNT_DIR)/bad.log
	@echo "check-cells-bad: release 2.1's netlist fails on both targets, as it must"

# Overflow of a global route's congestion report by region: below the notch, the middle rows, the column channel
CONGESTION_REPORT ?= $(PNR_DIR)/reports/8_congestion.rpt
overflow-regions:
	python3 scripts/overflow_regions.py --report $(CONGESTION_REPORT) --def $(PNR_DIR)/8_global_route.def --macro-lef $(SRAM_LEF)

# Setup slack by endpoint of a saved layout, in bins
slack-histogram:
	@mkdir -p $(BUILD)/checks
	CHECK_DB=$(CHECK_DB) $(call pnr_run,scripts/slack_histogram.tcl,$(BUILD)/checks/slack_histogram.log) | grep '^slack histogram'

# Power of the signed-off layout by group and by unit, from sign-off's per-instance table, against release
# 2.1's (its rebuilt layout, runs/r27_power.json), and release 3.0's bar on all but the macros; then the same
# on a table with one macro dropped, which must fail
POWER_DIR := $(BUILD)/power
POWER_REFERENCE := runs/r27_power.json
POWER_WITHOUT_MACROS_MW := 29.5
POWER_REPORT = python3 scripts/power_report.py --netlist $(PNR_DIR)/final.v --limits signoff/pdsch_rx.limits.toml

.PHONY: power-report power-report-bad
power-report:
	@mkdir -p $(POWER_DIR)
	$(POWER_REPORT) --signoff $(SIGNOFF_OUT) --label "$(POWER_LABEL)" --against $(POWER_REFERENCE) \
	  --json $(POWER_DIR)/power.json --rst $(POWER_DIR)/power.rst --max-without-macros $(POWER_WITHOUT_MACROS_MW)

power-report-bad:
	@test -s $(SIGNOFF_OUT)/power/instances.tsv || { echo "power-report-bad: no table in $(SIGNOFF_OUT)"; exit 1; }
	rm -rf $(POWER_DIR)/bad && mkdir -p $(POWER_DIR)/bad/power
	cp $(SIGNOFF_OUT)/report.json $(POWER_DIR)/bad/
	awk -F'\t' '!dropped && $$2 ~ /sram/ { dropped = 1; next } { print }' $(SIGNOFF_OUT)/power/instances.tsv \
	  > $(POWER_DIR)/bad/power/instances.tsv
	! $(POWER_REPORT) --signoff $(POWER_DIR)/bad > $(POWER_DIR)/bad/report.log 2>&1
	@grep '^power_report: FAIL' $(POWER_DIR)/bad/report.log
	@echo "power-report-bad: the report fails on the table with one instance dropped, as it must"

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR)

FORCE:
