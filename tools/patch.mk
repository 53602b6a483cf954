# Equivalence run between the start's and the new synthesized netlists, which names the registers that differ

PATCH_DIFF_JOB := tools/patch_diff.yaml

$(PATCH_DIR)/diff.hash: FORCE $(START_DIR)/final.def $(SYNTH_NETLIST)
	$(call write_hash,$@,$(START_SYNTH) $(SYNTH_NETLIST) $(PATCH_DIFF_JOB),THREADS)

# The checker refuses paths through a symbolic link and inputs in its working folder. The syntheses' stages
# are its hints. A difference is the expected answer (exit 1 or 2); a refused job or no report fails.
$(PATCH_DIFF): $(PATCH_DIR)/diff.hash
	rm -rf $(PATCH_DIR)/diff
	mkdir -p $(PATCH_DIR)/diff/in
	cp $(START_SYNTH) $(PATCH_DIR)/diff/in/old.v
	cp $(SYNTH_NETLIST) $(PATCH_DIR)/diff/in/new.v
	cp -r $(START_STAGES) $(PATCH_DIR)/diff/in/stages_old
	cp -r $(STAGES_DIR) $(PATCH_DIR)/diff/in/stages_new
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@SLOW_LIB@|$(abspath $(SLOW_LIB))|' -e 's|@SRAM_LIB@|$(abspath $(SRAM_LIB))|' -e 's|@THREADS@|$(THREADS)|' \
	  $(PATCH_DIFF_JOB) > $(PATCH_DIR)/diff/job.yaml
	cd $$(realpath $(PATCH_DIR)/diff) && { code=0; $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || code=$$?; echo $$code > exit_code; }
	@grep -h "Verdict" $(PATCH_DIR)/diff/equiv.log || true
	@code=$$(cat $(PATCH_DIR)/diff/exit_code); if [ "$$code" != 1 ] && [ "$$code" != 2 ]; then \
	  tail -5 $(PATCH_DIR)/diff/equiv.log; echo "patch diff: the equivalence run ended with $$code, not with a difference"; exit 1; fi
	@test -s $@ || { echo "patch diff: no report"; exit 1; }
