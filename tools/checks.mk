# Project checks on the placed netlist

SCAN_DIR := $(BUILD)/verif/scan
SCAN_DB := $(PNR_DIR)/6_place_detail.odb
SCAN_STITCH_LOG := $(PNR_DIR)/logs/5_scan_stitch.log
SCAN_PLACED := $(SCAN_DIR)/$(TOP)_placed.v
SCAN_BROKEN := $(SCAN_DIR)/$(TOP)_broken.v
SCAN_BREAK := --swap 0:500 2:500 --cut 6:300
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SIM_TIMEOUT := 600

.PHONY: scan-netlist scan-flush scan-flush-broken

# Write the netlist of the placed database as it stands; the check never starts the layout flow
scan-netlist: THREADS = 4
scan-netlist:
	@test -s $(SCAN_DB) || { echo "scan flush: no placed database $(SCAN_DB); run make place first"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	NETLIST_DB=$(SCAN_DB) NETLIST_OUT=$(SCAN_PLACED) \
	  $(call pnr_run,flow/write_netlist.tcl,$(SCAN_DIR)/write_netlist.log) > /dev/null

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
	$(call scan_flush_sim,$(SCAN_PLACED),scan_flush)
	@grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/scan_flush.log || { echo "scan flush: no pass line in $(SCAN_DIR)/scan_flush.log"; exit 1; }

# The same check on a copy with two scan inputs swapped between chains 0 and 2 and one left open in chain 6,
# which must fail on exactly those three chains
scan-flush-broken: scan-netlist
	$(scan_lengths)
	python3 tests/scan_break.py $(SCAN_PLACED) $(SCAN_BROKEN) $(SCAN_BREAK)
	! $(call scan_flush_sim,$(SCAN_BROKEN),scan_flush_broken)
	@test "$$(grep -c '^chain [026]: FAIL' $(SCAN_DIR)/scan_flush_broken.log)" = 3 \
	  && grep -q '^SCAN FLUSH FAIL: 3 of 8 chains' $(SCAN_DIR)/scan_flush_broken.log \
	  || { echo "scan flush: the broken copy did not fail on exactly chains 0, 2 and 6"; exit 1; }
	@echo "scan flush: the check fails on the broken chains, as it must"
