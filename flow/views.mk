# Final stage and hand-off views

FINAL_INPUT ?= 9_route
VIEWS_DIR := $(BUILD)/views
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_DIR)/sram/gds/$(SRAM_MACRO).gds
LAYER_MAP := $(PLATFORM_DIR)/sky130hd.lyt
GDS_PYTHON ?= $(PYTHON_EXE)

export FINAL_INPUT VIEWS_DIR

# Final database, DEF, netlists and constraints
export SPARE_RECORD
$(eval $(call pnr_stage,final,flow/final.tcl,$(PNR_DIR)/$(FINAL_INPUT).odb,$(SCENE_INPUTS) $(SPARE_RECORD),FINAL_INPUT FAST_LIB MODE_SDC_FILES))

FINAL_FILES := $(addprefix $(PNR_DIR)/final,.def .v _sim.v .sdc)

$(FINAL_FILES): $(PNR_DIR)/final.odb
	@test -s $@ || { echo "final: $@ was not written, see $(PNR_DIR)/logs/final.log"; exit 1; }

# GDS from the final DEF and the kit's layouts
GDS_INPUTS := $(PNR_DIR)/final.def scripts/merge_gds.py scripts/def_text.py $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP)

$(PNR_DIR)/final_gds.hash: FORCE $(PNR_DIR)/final.def
	$(call write_hash,$@,$(GDS_INPUTS),TOP)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.hash
	@test -n "$(GDS_PYTHON)" || { echo "final: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	$(GDS_PYTHON) scripts/merge_gds.py --def $(PNR_DIR)/final.def --lyt $(LAYER_MAP) --top $(TOP) \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --out $@ 2>&1 | tee $(PNR_DIR)/logs/final_gds.log

final: $(PNR_DIR)/final.odb $(FINAL_FILES) $(PNR_DIR)/final.gds

# Views written from the final database: abstract, netlist with supplies, and for each corner of sign-off its
# parasitics and timing model, and the constraints of each mode
VIEW_INPUTS := $(PNR_DIR)/final.odb $(PNR_DIR)/final.def flow/views.tcl flow/common.tcl $(PNR_HOOKS) flow/pin_order.tcl $(SDC_FILE) $(MODE_SDC_FILES) \
  $(SRAM_LIB) $(SRAM_LEF) $(VIEW_CUT_LEF) $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIB_$(corner)) $(VIEW_RULES_$(corner)))
VIEW_SETTINGS := TOP TECH_LEF SC_LEF VIEW_CORNERS VIEW_MODES VIEWS_THREADS

export VIEW_CORNERS VIEW_CUT_LEF $(foreach corner,$(VIEW_CORNERS),VIEW_LIB_$(corner) VIEW_RULES_$(corner))

$(VIEWS_DIR)/views.hash: FORCE $(PNR_DIR)/final.odb
	$(call write_hash,$@,$(VIEW_INPUTS),$(VIEW_SETTINGS))

# Parasitics come from OpenROAD's extraction, which gives sign-off's SPEF exactly; the layout tool's extraction
# gave a median of 10% more capacitance a net on this layout.
EXTRACT_TOOL := openroad
extract_run = $(EXTRACT_TOOL) -exit -no_splash -threads $(3) -log $(2) $(1)

# $(1) view, $(2) log name, $(3) output, $(4) further settings, $(5) runner (the layout tool unless named). The view
# fails where its output is missing, or its log holds an error or a constraint that matches nothing.
define view_run
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(3)
	VIEW=$(1) $(4) THREADS=$(VIEWS_THREADS) $(call $(or $(5),pnr_run_with),flow/views.tcl,$(VIEWS_DIR)/logs/$(2).log,$(VIEWS_THREADS)) > /dev/null || \
	  { grep -E 'ERROR|Error' $(VIEWS_DIR)/logs/$(2).log; echo "views: $(2) failed, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }
	@test -s $(3) || { echo "views: $(3) was not written, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }
	@! grep -E 'STA-0349|STA-0366|STA-0471|ERROR|Error' $(VIEWS_DIR)/logs/$(2).log || \
	  { rm -f $(3); echo "views: $(2) logged an error or a constraint that matches nothing"; exit 1; }
endef

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.hash
	$(call view_run,lef,lef,$@)

$(VIEWS_DIR)/$(TOP)_pg.v: $(VIEWS_DIR)/views.hash
	$(call view_run,netlist,netlist,$@)

VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

$(VIEW_SPEFS): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/views.hash
	$(call view_run,spef,spef_$*,$@,VIEW_CORNER=$*,extract_run)

$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/views.hash $(VIEWS_DIR)/$(TOP)_%.spef
	$(call view_run,lib,lib_$*,$@,VIEW_CORNER=$*)

$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/views.hash $(VIEW_SPEFS)
	$(call view_run,sdc,sdc_$*,$@,VIEW_MODE=$*)

# Copies of the final stage's GDS and netlists
$(addprefix $(VIEWS_DIR)/$(TOP),.gds .v _sim.v): $(VIEWS_DIR)/$(TOP)%: $(PNR_DIR)/final%
	@mkdir -p $(VIEWS_DIR)
	@test -s $< || { echo "views: $< is missing"; exit 1; }
	cp $< $@

# Order of the scan chains, read from the final database
$(VIEWS_DIR)/$(TOP)_scan_chains.txt: $(VIEWS_DIR)/views.hash scripts/scan_order.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	CHECK_DB=$(PNR_DIR)/final.odb SCAN_ORDER=$@ $(call pnr_run,scripts/scan_order.tcl,$(VIEWS_DIR)/logs/scan_order.log) | grep '^scan order'

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _pg.v _sim.v _scan_chains.txt) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

views: $(VIEW_FILES)
	@echo "views: $(VIEWS_DIR) holds $(notdir $^)"

# Read-back of the views as the chip takes them: the router loads the LEFs and the models and compares the
# abstract's pins and size with the final DEF, and the timer compares each model's port timing with flat timing
# of the final netlist on its corner's SPEF, one corner a session
TIMER := sta
CHECK_VIEWS_DIR ?= $(VIEWS_DIR)
CHECK_DIR ?= $(VIEWS_DIR)/check
CHECK_CORNERS ?= $(VIEW_CORNERS)
CHECK_MODE := func
timer_run = $(TIMER) -no_splash -threads 1 -exit $(1) > $(2) 2>&1

export CHECK_VIEWS_DIR CHECK_MODE

# The drive run takes the slews that the constraints' driving cells give at the ports, and the flat run drives the
# ports with ideal ramps of those slews instead, as the model run does
$(VIEWS_DIR)/check/%/drive.tsv: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef constraints/$(CHECK_MODE).sdc \
    scripts/views_timing.tcl
	@mkdir -p $(dir $@)
	@echo "views-check: port slews at $*"
	@CHECK_ROLE=drive CHECK_CORNER=$* CHECK_CELL_LIB=$(VIEW_LIB_$*) CHECK_OUT=$(dir $@) \
	  $(call timer_run,scripts/views_timing.tcl,$(dir $@)drive.log) || { tail -5 $(dir $@)drive.log; exit 1; }
	@test -s $@ || { echo "views-check: the drive run at $* wrote no slews, see $(dir $@)drive.log"; exit 1; }

.PRECIOUS: $(VIEWS_DIR)/check/%/drive.tsv

$(VIEWS_DIR)/check/%/flat.tsv: $(VIEWS_DIR)/check/%/drive.tsv $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_%.spef \
    $(VIEWS_DIR)/$(TOP)_$(CHECK_MODE).sdc constraints/$(CHECK_MODE).sdc scripts/views_timing.tcl
	@echo "views-check: flat timing at $*"
	@CHECK_ROLE=flat CHECK_CORNER=$* CHECK_CELL_LIB=$(VIEW_LIB_$*) CHECK_OUT=$(dir $@) \
	  $(call timer_run,scripts/views_timing.tcl,$(dir $@)flat.log) || { tail -5 $(dir $@)flat.log; exit 1; }
	@test -s $@ || { echo "views-check: the flat run at $* wrote no paths, see $(dir $@)flat.log"; exit 1; }

# $(1) corner
define check_corner
	@mkdir -p $(CHECK_DIR)/$(1)
	@if [ "$(CHECK_DIR)" != "$(VIEWS_DIR)/check" ]; then cp $(addprefix $(VIEWS_DIR)/check/$(1)/,flat.tsv flat.log drive.log) $(CHECK_DIR)/$(1)/; fi
	@python3 scripts/views_compare.py context --flat $(CHECK_DIR)/$(1)/flat.tsv --out $(CHECK_DIR)/$(1)/context.tsv
	@echo "views-check: model timing at $(1)"
	@CHECK_ROLE=model CHECK_CORNER=$(1) CHECK_FLAT=$(CHECK_DIR)/$(1)/context.tsv CHECK_OUT=$(CHECK_DIR)/$(1) \
	  $(call timer_run,scripts/views_timing.tcl,$(CHECK_DIR)/$(1)/model.log) || { tail -5 $(CHECK_DIR)/$(1)/model.log; exit 1; }

endef

views-check: $(VIEW_FILES) $(foreach corner,$(CHECK_CORNERS),$(VIEWS_DIR)/check/$(corner)/flat.tsv)
	@rm -rf $(CHECK_DIR)/*/model.* $(CHECK_DIR)/lef.log
	@mkdir -p $(CHECK_DIR)
	@echo "views-check: router loads the LEFs and models, and compares the abstract with the final DEF"
	@CHECK_CORNERS="$(CHECK_CORNERS)" $(call pnr_run_with,scripts/views_lef.tcl,$(CHECK_DIR)/lef.log,1) > /dev/null || \
	  { tail -5 $(CHECK_DIR)/lef.log; exit 1; }
	$(foreach corner,$(CHECK_CORNERS),$(call check_corner,$(corner)))
	@python3 scripts/views_compare.py report --check-dir $(CHECK_DIR) --corners $(CHECK_CORNERS) | tee $(CHECK_DIR)/summary.txt

# The same check on copies of the LEF and the slow model with the edits in tests/cases, which it must fail
BAD_VIEWS_DIR := $(VIEWS_DIR)/bad
BAD_CORNER := ss_100C_1v60

views-check-bad: $(VIEW_FILES) $(VIEWS_DIR)/check/$(BAD_CORNER)/flat.tsv
	@rm -rf $(BAD_VIEWS_DIR)
	@mkdir -p $(BAD_VIEWS_DIR)
	sed -f tests/cases/views_bad_lef.sed $(VIEWS_DIR)/$(TOP).lef > $(BAD_VIEWS_DIR)/$(TOP).lef
	sed -f tests/cases/views_bad_lib.sed $(VIEWS_DIR)/$(TOP)_$(BAD_CORNER).lib > $(BAD_VIEWS_DIR)/$(TOP)_$(BAD_CORNER).lib
	cp $(VIEWS_DIR)/$(TOP)_$(CHECK_MODE).sdc $(BAD_VIEWS_DIR)/
	@! cmp -s $(VIEWS_DIR)/$(TOP).lef $(BAD_VIEWS_DIR)/$(TOP).lef || { echo "views-check-bad: the LEF edit changed nothing"; exit 1; }
	@! cmp -s $(VIEWS_DIR)/$(TOP)_$(BAD_CORNER).lib $(BAD_VIEWS_DIR)/$(TOP)_$(BAD_CORNER).lib || { echo "views-check-bad: the model edit changed nothing"; exit 1; }
	! $(MAKE) --no-print-directory views-check CHECK_VIEWS_DIR=$(BAD_VIEWS_DIR) CHECK_DIR=$(BAD_VIEWS_DIR)/check \
	  CHECK_CORNERS=$(BAD_CORNER) > $(BAD_VIEWS_DIR)/check.log 2>&1
	@grep -E '^FAIL' $(BAD_VIEWS_DIR)/check.log
	@grep -q '^FAIL: pin .* LEF' $(BAD_VIEWS_DIR)/check.log || { echo "views-check-bad: the pin edit was not found"; exit 1; }
	@grep -q '^FAIL: $(BAD_CORNER): .*model' $(BAD_VIEWS_DIR)/check.log || { echo "views-check-bad: the timing edit was not found"; exit 1; }
	@echo "views-check-bad: the check fails on the edited views, as it must"
