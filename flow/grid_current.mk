# Current of the power grid against the technology's average current ratings (electromigration), from sign-off's
# per-segment currents and the final DEF, and the same on a copy with the worst via4 of VDD raised to three times
# its rating, which must fail. Both read the outputs as they stand and never start sign-off or the layout flow.
GRID_SIGNOFF_OUT ?= $(SIGNOFF_OUT)
GRID_DEF ?= $(PNR_DIR)/final.def
GRID_MACRO_LEF ?= $(SRAM_LEF)
GRID_DIR ?= $(BUILD)/checks/grid_current
GRID_CURRENT = python3 scripts/grid_current.py --def $(GRID_DEF) --tech-lef $(TECH_LEF) \
  $(addprefix --macro-lef ,$(GRID_MACRO_LEF))
GRID_WORST_VIA4 := import json, sys; via = json.load(open(sys.argv[1]))["nets"]["VDD"]["worst"]["via4"]; \
  print(via["row"], 3 * via["rating_ma"] / 1000)

.PHONY: check-grid-current check-grid-current-bad

check-grid-current:
	@mkdir -p $(GRID_DIR)
	$(GRID_CURRENT) --signoff $(GRID_SIGNOFF_OUT) --report $(GRID_DIR)/report.json | tee $(GRID_DIR)/check.log

# Take the worst via4 of VDD and its rating from a run on the real tables, set its current to three times the
# rating in a copy, and require the check to fail on that element
check-grid-current-bad:
	rm -rf $(GRID_DIR)/bad && mkdir -p $(GRID_DIR)/bad/ir
	$(GRID_CURRENT) --signoff $(GRID_SIGNOFF_OUT) --report $(GRID_DIR)/bad/real.json > $(GRID_DIR)/bad/real.log || true
	@test -s $(GRID_DIR)/bad/real.json || { tail -1 $(GRID_DIR)/bad/real.log; echo "check-grid-current-bad: no report"; exit 1; }
	read row amperes < <(python3 -c '$(GRID_WORST_VIA4)' $(GRID_DIR)/bad/real.json); \
	  awk -F, -v OFS=, -v row=$$row -v amperes=$$amperes 'NR == row { $$7 = amperes } { print }' \
	    $(GRID_SIGNOFF_OUT)/ir/VDD.current.csv > $(GRID_DIR)/bad/ir/VDD.current.csv; \
	  cp $(GRID_SIGNOFF_OUT)/ir/VSS.current.csv $(GRID_DIR)/bad/ir/; \
	  if $(GRID_CURRENT) --signoff $(GRID_DIR)/bad > $(GRID_DIR)/bad/check.log; then \
	    echo "check-grid-current-bad: the check passed with row $$row of VDD at three times its rating"; exit 1; fi; \
	  grep "^grid_current: FAIL, 1 of [0-9]* elements over their rating; the worst is VDD via4 .*, ratio 3.000, .*, row $$row of VDD" \
	    $(GRID_DIR)/bad/check.log
	@echo "check-grid-current-bad: the check fails on the copy with the worst via4 at three times its rating, as it must"
