# Equivalence checks with the RTL, and the run between release 1.1's RTL and release 2.0's netlist

# The checker refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Scan is compared in functional mode, without the scan outputs.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_DB := $(PNR_DIR)/11_flush_eco.odb
EQUIV_HINTS := $(STAGES_DIR)

# $(1) folder, $(2) netlist, $(3) job template, $(4) RTL files, $(5) folder of those files, or empty
define equiv_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_output.py $(2) $(1)/in/net.v scan_out
	$(if $(5),cd $(5) && ,)$(SYNTH_TOOL) ref --top $(TOP) --lib $(abspath $(SLOW_LIB)) --lib $(abspath $(SRAM_LIB)) --remove-port scan_out \
	  --threads $(THREADS) -o $(abspath $(1))/in/ref.v $(4) > $(abspath $(1))/ref.log 2>&1
	cp -r $(EQUIV_HINTS) $(1)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(abspath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	  $(3) > $(1)/job.yaml
endef

# The netlist of the flush ECO, with the stages of release 3.0's synthesis, whose cells it keeps, as hints
equiv: EQUIV_HINTS = $(BASE_DIR)/synth/stages
equiv: $(EQUIV_DB) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_DIR)/placed.v $(call pnr_run,flow/write_netlist.tcl,$(EQUIV_DIR)/write_netlist.log) > /dev/null
	mv $(EQUIV_DIR)/placed.v $(BUILD)/equiv_placed.v
	$(call equiv_inputs,$(EQUIV_DIR),$(BUILD)/equiv_placed.v,tools/equiv.yaml,$(RTL_FILES))
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; echo "equiv: the flush ECO's netlist is not proved equal to the RTL"; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/equiv.log

# The synthesized netlist, which sign-off compares the final netlist with. Sign-off's own RTL comparison leaves
# the product registers to random cycles, so this proof with the synthesis stages as hints closes that gap. It
# takes the registers free (mode replace): register by register it ends without an answer, since synthesis joined
# bit 23 of phase_acc's two held frequency steps with bit 22, to which the drift estimate's sign extension holds
# it equal from reset on.
EQUIV_SYNTH_DIR := $(BUILD)/equiv_synth
EQUIV_BREAK_REGISTER := g_lane[0].u_lane.imag_5[0][12]$$_DFF_P_

equiv-synth: $(SYNTH_NETLIST)
	$(call equiv_inputs,$(EQUIV_SYNTH_DIR),$(SYNTH_NETLIST),tools/equiv_synth.yaml,$(RTL_FILES))
	cd $$(realpath $(EQUIV_SYNTH_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -5 equiv.log; echo "equiv-synth: the synthesized netlist is not proved equal to the RTL"; exit 1; }
	@grep -h "Verdict" $(EQUIV_SYNTH_DIR)/equiv.log

# Swap one gate a few levels before a lane's MRC register; the check must fail with a difference that lane 0's
# data path carries to a port of its macros.
equiv-synth-bad: $(SYNTH_NETLIST)
	python3 tests/equiv_break.py $(SYNTH_NETLIST) $(BUILD)/equiv_synth_broken.v --register '$(EQUIV_BREAK_REGISTER)'
	$(call equiv_inputs,$(EQUIV_SYNTH_DIR)_bad,$(BUILD)/equiv_synth_broken.v,tools/equiv_synth.yaml,$(RTL_FILES))
	cd $$(realpath $(EQUIV_SYNTH_DIR)_bad) && { code=0; $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || code=$$?; echo $$code > exit_code; }
	@grep -h "Verdict" $(EQUIV_SYNTH_DIR)_bad/equiv.log || true
	@test "$$(cat $(EQUIV_SYNTH_DIR)_bad/exit_code)" = 1 && grep -q "Found difference for PO: g_lane\[0\]\.u_lane\." $(EQUIV_SYNTH_DIR)_bad/equiv.log \
	  || { echo "equiv-synth-bad: the check did not fail on a difference of lane 0 in the broken netlist"; exit 1; }
	@echo "equiv-synth-bad: the check fails on the broken netlist, as it must"

# Registers that differ between release 1.1's RTL and this one, with their reasons: both RTLs side by side in
# the simulator on the bench's twelve runs, compared register by register at every clock edge. A run of several
# vector sets takes its first alone, since reset_fft_states, the only later set, checks the flush mend, whose
# outputs differ from release 1.1's by design
# (scripts/release_diff.py). The equivalence checker, asked for the same, ended without an answer, since the
# new clock gates leave registers of this release without a partner. The bad case stores the complement of the
# parity in phase_acc's saved state, which only a flush before a subframe's first beat reads: the workload still
# passes, and the comparison must fail on that register.
RELEASE_DIFF_DIR := $(BUILD)/release_diff
RELEASE_DIFF_MODELS = -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v
RELEASE_DIFF_BENCH := tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv -f $(RELEASE_DIFF_DIR)/gen/files.f tb/pdsch_rx_tb_pkg.sv tb/pdsch_rx_tb.sv

# $(1) folder of the generated files, $(2) this release's RTL files
define release_diff_build
	rm -rf $(RELEASE_DIFF_DIR)/old $(1) && mkdir -p $(RELEASE_DIFF_DIR)/old
	git archive $(PREV_COMMIT) rtl design.json | tar -x -C $(RELEASE_DIFF_DIR)/old
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  -o $(RELEASE_DIFF_DIR)/ref.v $(RTL_FILES) > $(RELEASE_DIFF_DIR)/ref.log 2>&1
	python3 scripts/release_diff.py build --old $(RELEASE_DIFF_DIR)/old --new-files $(2) --top-file rtl/pdsch_rx.sv \
	  --reference $(RELEASE_DIFF_DIR)/ref.v --model tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv --out $(1)
endef

.PHONY: equiv-release equiv-release-bad
equiv-release: $(KIT_STAMP)
	@git cat-file -e $(PREV_COMMIT)^{commit} 2>/dev/null || { echo "equiv-release: commit $(PREV_COMMIT) is not in this clone's history"; exit 1; }
	$(call release_diff_build,$(RELEASE_DIFF_DIR)/gen,$(RTL_FILES))
	@python3 -c 'import json, re; [print(re.sub(r"(\+test=[^, ]+),\S+", r"\1", p)) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(RELEASE_DIFF_DIR)/runs.txt
	@run=0; while read -r args; do run=$$((run + 1)); \
	  $(SIM_TOOL) sim $(RELEASE_DIFF_MODELS) $(subst $(RELEASE_DIFF_DIR)/gen,$(RELEASE_DIFF_DIR)/gen,$(RELEASE_DIFF_BENCH)) \
	    --top pdsch_rx_tb --seed 1 $$args > $(RELEASE_DIFF_DIR)/run$$run.log 2>&1 || true; \
	  echo "equiv-release: $$args: $$(grep -c '^RELEASE-DIFF ' $(RELEASE_DIFF_DIR)/run$$run.log) register words differ, $$(grep -o 'BENCH [A-Z]*' $(RELEASE_DIFF_DIR)/run$$run.log)"; \
	done < $(RELEASE_DIFF_DIR)/runs.txt
	python3 scripts/release_diff.py judge --log $(RELEASE_DIFF_DIR)/run*.log --out $(RELEASE_DIFF_DIR)/report.txt | tail -1

equiv-release-bad: $(KIT_STAMP)
	rm -rf $(RELEASE_DIFF_DIR)/bad && mkdir -p $(RELEASE_DIFF_DIR)/bad/rtl
	sed 's/saved_parity <= subframe_parity;/saved_parity <= ~subframe_parity;/' rtl/phase_acc.sv > $(RELEASE_DIFF_DIR)/bad/rtl/phase_acc.sv
	@! cmp -s rtl/phase_acc.sv $(RELEASE_DIFF_DIR)/bad/rtl/phase_acc.sv || { echo "equiv-release-bad: the bad copy equals the RTL"; exit 1; }
	$(call release_diff_build,$(RELEASE_DIFF_DIR)/gen_bad,$(subst rtl/phase_acc.sv,$(RELEASE_DIFF_DIR)/bad/rtl/phase_acc.sv,$(RTL_FILES)))
	$(SIM_TOOL) sim $(RELEASE_DIFF_MODELS) $(subst /gen/,/gen_bad/,$(RELEASE_DIFF_BENCH)) --top pdsch_rx_tb --seed 1 +test=workload \
	  > $(RELEASE_DIFF_DIR)/bad/run.log 2>&1 || true
	! python3 scripts/release_diff.py judge --log $(RELEASE_DIFF_DIR)/bad/run.log --out $(RELEASE_DIFF_DIR)/bad/report.txt \
	  > $(RELEASE_DIFF_DIR)/bad/judge.log 2>&1
	@grep -q '^BENCH PASS' $(RELEASE_DIFF_DIR)/bad/run.log || { echo "equiv-release-bad: the bench did not pass on the bad copy"; exit 1; }
	@grep '^release_diff: FAIL.*u_phase.saved_parity' $(RELEASE_DIFF_DIR)/bad/judge.log
	@echo "equiv-release-bad: the comparison fails on the complemented saved parity, which the bench does not see, as it must"
