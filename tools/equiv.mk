# Equivalence of the placed netlist with the RTL

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Scan is compared in functional mode, without the scan outputs.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_DB := $(PNR_DIR)/6_place_detail.odb

equiv: $(EQUIV_DB) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/placed.v $(call pnr_run,flow/write_netlist.tcl,$(EQUIV_DIR)/write_netlist.log) > /dev/null
	python3 scripts/drop_output.py $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/net.v scan_out
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(STAGES_DIR) $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(abspath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; echo "equiv: the placed netlist is not proved equal to the RTL"; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/equiv.log
