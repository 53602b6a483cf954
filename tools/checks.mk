# Project checks on the netlist of a saved stage

SCAN_DIR ?= $(BUILD)/verif/scan
SCAN_DB ?= $(PNR_DIR)/6_place_detail.odb
SCAN_STITCH_LOG ?= $(PNR_DIR)/logs/5_scan_stitch.log
SCAN_NETLIST := $(SCAN_DIR)/$(TOP)_scan.v
SCAN_BROKEN := $(SCAN_DIR)/$(TOP)_broken.v
SCAN_BREAK := --swap 0:500 2:500 --cut 6:300
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SIM_TIMEOUT := 600

.PHONY: scan-netlist scan-flush scan-flush-broken

# Write the netlist of the saved database as it stands; the check never starts the layout flow
scan-netlist: THREADS = 4
scan-netlist:
	@test -s $(SCAN_DB) || { echo "scan flush: no database $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_NETLIST) \
	  $(call pnr_run,flow/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log) > /dev/null
	$(scan_models_cover)

# Stop where the netlist holds a cell that the kit's models lack: tree, hold and fill cells come in after placement
define scan_models_cover
	@sed -n 's/^ *\(sky130_fd_sc_hd__[a-z0-9_]*\) .*/\1/p' $(SCAN_NETLIST) | sort -u > $(SCAN_DIR)/cells.list
	@sed -n 's/^module \(sky130_fd_sc_hd__[a-z0-9_]*\).*/\1/p' $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v | sort -u > $(SCAN_DIR)/models.list
	@test -s $(SCAN_DIR)/cells.list || { echo "scan flush: no cells found in $(SCAN_NETLIST)"; exit 1; }
	@missing=$$(comm -23 $(SCAN_DIR)/cells.list $(SCAN_DIR)/models.list); \
	  if [ -n "$$missing" ]; then echo "scan flush: no cell model for" $$missing; exit 1; fi
	@echo "scan flush: $$(wc -l < $(SCAN_DIR)/cells.list) cell types in $(SCAN_NETLIST), each with a model"
endef

# Chain lengths from the stitch record, or none, so that the bench counts them with a marker
define scan_lengths
	@if [ -f $(SCAN_STITCH_LOG) ]; then \
	  sed -n 's/^scan stitch: chain \([0-9]*\) on [a-z_]* *\([0-9]*\) flops$$/+length\1=\2/p' $(SCAN_STITCH_LOG) > $(SCAN_DIR)/lengths.args; \
	  if [ $$(wc -l < $(SCAN_DIR)/lengths.args) -ne $(SCAN_CHAINS) ]; then \
	    echo "scan flush: $(SCAN_STITCH_LOG) records $$(wc -l < $(SCAN_DIR)/lengths.args) chains, not $(SCAN_CHAINS)"; exit 1; \
	  fi; \
	else \
	  echo "scan flush: no stitch record $(SCAN_STITCH_LOG), so the marker gives the chain lengths"; \
	  : > $(SCAN_DIR)/lengths.args; \
	fi
endef

# Shift through every chain at the shift clock; the cell models' port warnings go to the log only
define scan_flush_sim
	timeout $(SCAN_SIM_TIMEOUT) $(SIM_TOOL) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 4 --top scan_flush_tb \
	  $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v checks/scan_sram_model.sv $(1) checks/scan_flush_tb.sv \
	  $$(cat $(SCAN_DIR)/lengths.args) 2>&1 | tee $(SCAN_DIR)/$(2).log | grep -v 'warning'
endef

scan-flush: scan-netlist
	$(scan_lengths)
	$(call scan_flush_sim,$(SCAN_NETLIST),scan_flush)
	@grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/scan_flush.log || { echo "scan flush: no pass line in $(SCAN_DIR)/scan_flush.log"; exit 1; }

# The same check on a copy with two scan inputs swapped between chains 0 and 2 and one left open in chain 6,
# which must fail on exactly those three chains
scan-flush-broken: scan-netlist
	$(scan_lengths)
	python3 tests/scan_break.py $(SCAN_NETLIST) $(SCAN_BROKEN) $(SCAN_BREAK)
	! $(call scan_flush_sim,$(SCAN_BROKEN),scan_flush_broken)
	@test "$$(grep -c '^chain [026]: FAIL' $(SCAN_DIR)/scan_flush_broken.log)" = 3 \
	  && grep -q '^SCAN FLUSH FAIL: 3 of 8 chains' $(SCAN_DIR)/scan_flush_broken.log \
	  || { echo "scan flush: the broken copy did not fail on exactly chains 0, 2 and 6"; exit 1; }
	@echo "scan flush: the check fails on the broken chains, as it must"
