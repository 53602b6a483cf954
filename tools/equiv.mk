# Equivalence of the placed netlist with the RTL

# Since release 1.1 the netlists hold cones of two syntheses, the release 1.0 one and the new one, so the
# stages of both are hints.

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Scan is compared in functional mode, without the scan outputs.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_DB := $(PNR_DIR)/11_patch.odb

equiv: $(EQUIV_DB) $(SYNTH_NETLIST) $(START_DIR)/final.def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/placed.v $(call pnr_run,flow/write_netlist.tcl,$(EQUIV_DIR)/write_netlist.log) > /dev/null
	python3 scripts/drop_output.py $(EQUIV_DIR)/placed.v $(EQUIV_DIR)/in/net.v scan_out
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp -r $(STAGES_DIR) $(EQUIV_DIR)/in/stages
	cp -r $(START_STAGES) $(EQUIV_DIR)/in/stages_start
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(abspath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; echo "equiv: the placed netlist is not proved equal to the RTL"; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/equiv.log

# Equivalence of the netlist that sign-off compares the final netlist with, the start's synthesis with the
# changed cones spliced in, with the RTL, register by register. Sign-off's own RTL comparison leaves the
# product registers to random cycles, so this proof with the synthesis stages as hints closes that gap.
EQUIV_SYNTH_DIR := $(BUILD)/equiv_synth
EQUIV_BREAK_REGISTER := g_lane[0].u_lane.imag_5[0][12]$$_DFF_P_

# $(1) folder, $(2) netlist
define equiv_synth_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_output.py $(2) $(1)/in/net.v scan_out
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out --threads $(THREADS) \
	  -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	cp -r $(STAGES_DIR) $(1)/in/stages
	cp -r $(START_STAGES) $(1)/in/stages_start
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(abspath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv_synth.yaml > $(1)/job.yaml
endef

equiv-synth: $(SPLICED_NETLIST)
	$(call equiv_synth_inputs,$(EQUIV_SYNTH_DIR),$(SPLICED_NETLIST))
	cd $$(realpath $(EQUIV_SYNTH_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; echo "equiv-synth: the synthesized netlist is not proved equal to the RTL"; exit 1; }
	@grep -h "Verdict" $(EQUIV_SYNTH_DIR)/equiv.log

# Swap one gate a few levels before a lane's MRC register; the check must fail there. The broken netlist ends
# as no answer (exit 2), not as a proved difference, because 75 unread registers of the reference have no
# partner, so the target asks for a failed run whose log names the data difference.
equiv-synth-bad: $(SPLICED_NETLIST)
	python3 tests/equiv_break.py $(SPLICED_NETLIST) $(BUILD)/equiv_synth_broken.v --register '$(EQUIV_BREAK_REGISTER)'
	$(call equiv_synth_inputs,$(EQUIV_SYNTH_DIR)_bad,$(BUILD)/equiv_synth_broken.v)
	cd $$(realpath $(EQUIV_SYNTH_DIR)_bad) && { code=0; $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || code=$$?; echo $$code > exit_code; }
	@grep -h "Verdict" $(EQUIV_SYNTH_DIR)_bad/equiv.log || true
	@test "$$(cat $(EQUIV_SYNTH_DIR)_bad/exit_code)" != 0 && grep -q "data differs" $(EQUIV_SYNTH_DIR)_bad/equiv.log \
	  || { echo "equiv-synth-bad: the check did not fail on a data difference of the broken netlist"; exit 1; }
	@echo "equiv-synth-bad: the check fails on the broken netlist, as it must"
