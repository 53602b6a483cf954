# Final stage and hand-off views

FINAL_INPUT ?= 9_route
VIEWS_DIR := $(BUILD)/views
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_DIR)/sram/gds/$(SRAM_MACRO).gds
LAYER_MAP := $(PLATFORM_DIR)/sky130hd.lyt
GDS_PYTHON ?= $(PYTHON_EXE)

export FINAL_INPUT VIEWS_DIR

# Final database, DEF, netlists and constraints
$(eval $(call pnr_stage,final,flow/final.tcl,$(PNR_DIR)/$(FINAL_INPUT).odb,$(SCENE_INPUTS),FINAL_INPUT FAST_LIB MODE_SDC_FILES))

FINAL_FILES := $(addprefix $(PNR_DIR)/final,.def .v _sim.v .sdc)

$(FINAL_FILES): $(PNR_DIR)/final.odb
	@test -s $@ || { echo "final: $@ was not written, see $(PNR_DIR)/logs/final.log"; exit 1; }

# GDS from the final DEF and the kit's layouts
GDS_INPUTS := $(PNR_DIR)/final.def scripts/merge_gds.py $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(CELL_GDS) $(SRAM_GDS) $(LAYER_MAP)

$(PNR_DIR)/final_gds.hash: FORCE $(PNR_DIR)/final.def
	$(call write_hash,$@,$(GDS_INPUTS),TOP)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final_gds.hash
	@test -n "$(GDS_PYTHON)" || { echo "final: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(PNR_DIR)/logs
	$(GDS_PYTHON) scripts/merge_gds.py --def $(PNR_DIR)/final.def --lyt $(LAYER_MAP) --top $(TOP) \
	  --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --out $@ 2>&1 | tee $(PNR_DIR)/logs/final_gds.log

final: $(PNR_DIR)/final.odb $(FINAL_FILES) $(PNR_DIR)/final.gds

# Views written from the final database: abstract, parasitics, and a timing model for each corner
VIEW_INPUTS := $(PNR_DIR)/final.odb flow/views.tcl flow/common.tcl flow/pin_order.tcl $(SDC_FILE) $(SRAM_LIB) \
  $(EXTRACTION_RULES) $(PLATFORM_DIR)/setRC.tcl
VIEW_SETTINGS := TOP SLOW_LIB FAST_LIB TECH_LEF SC_LEF THREADS

$(VIEWS_DIR)/views.hash: FORCE $(PNR_DIR)/final.odb
	$(call write_hash,$@,$(VIEW_INPUTS),$(VIEW_SETTINGS))

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW=lef $(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/logs/lef.log) > /dev/null || \
	  { grep ERROR $(VIEWS_DIR)/logs/lef.log; exit 1; }
	@test -s $@ || { echo "views: no LEF written, see $(VIEWS_DIR)/logs/lef.log"; exit 1; }

$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW=spef $(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/logs/spef.log) > /dev/null || \
	  { grep ERROR $(VIEWS_DIR)/logs/spef.log; exit 1; }
	@test -s $@ || { echo "views: no SPEF written, see $(VIEWS_DIR)/logs/spef.log"; exit 1; }

$(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib: $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/views.hash $(VIEWS_DIR)/$(TOP).spef
	@mkdir -p $(VIEWS_DIR)/logs
	VIEW=lib VIEWS_CORNER=$* $(call pnr_run,flow/views.tcl,$(VIEWS_DIR)/logs/lib_$*.log) > /dev/null || \
	  { grep ERROR $(VIEWS_DIR)/logs/lib_$*.log; exit 1; }
	@test -s $@ || { echo "views: no $* model written, see $(VIEWS_DIR)/logs/lib_$*.log"; exit 1; }
	@! grep -E 'STA-0349|STA-0366|STA-0471' $(VIEWS_DIR)/logs/lib_$*.log || { rm -f $@; echo "views: a constraint matches nothing"; exit 1; }

# Copies of the final stage's GDS, netlists and constraints
$(addprefix $(VIEWS_DIR)/$(TOP),.gds .v _sim.v .sdc): $(VIEWS_DIR)/$(TOP)%: $(PNR_DIR)/final%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef _slow.lib _fast.lib .v _sim.v .spef .sdc)
	@echo "views: $(VIEWS_DIR) holds $(notdir $^)"
