# Clock tree check of a saved stage

CHECK_DB ?= $(PNR_DIR)/9_route.odb
CLOCK_CHECK_DIR ?= $(BUILD)/verif/clocks
CLOCK_BAD_EDITS := tests/cases/clocks_bad_edits.tcl
CLOCK_INSERTION_BAD_EDITS := tests/cases/clocks_insertion_bad_edits.tcl
CLOCK_CHECK_SETTINGS = CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  CLOCK_INSERTION_REFERENCE="$(CLOCK_INSERTION_REFERENCE)"
CLOCK_CHECK_FILTER := grep -v '^\[INFO\|^\[WARNING STA-9719\|^read \|^generated-by'

.PHONY: check-clocks check-clocks-bad check-clocks-insertion-bad

# Check the database as it stands; the check never starts the layout flow
check-clocks: THREADS = 4
check-clocks:
	@test -s $(CHECK_DB) || { echo "check-clocks: no database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_EDITS= $(CLOCK_CHECK_SETTINGS) \
	  $(call pnr_run,scripts/check_clocks.tcl,$(CLOCK_CHECK_DIR)/check_clocks.log) | $(CLOCK_CHECK_FILTER)

# The same check with two leaf buffers swapped for delay cells, one of them over the dm_data[0] register,
# which must fail on the register spread and on the port-path registers
check-clocks-bad: THREADS = 4
check-clocks-bad:
	@test -s $(CHECK_DB) || { echo "check-clocks-bad: no database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_CHECK_DIR)
	! CHECK_DB=$(CHECK_DB) CHECK_EDITS=$(CLOCK_BAD_EDITS) $(CLOCK_CHECK_SETTINGS) \
	  $(call pnr_run,scripts/check_clocks.tcl,$(CLOCK_CHECK_DIR)/check_clocks_bad.log) | $(CLOCK_CHECK_FILTER)
	@test "$$(grep -c '^clocks_bad_edits: .* to sky130_fd_sc_hd__dlygate4sd3_1$$' $(CLOCK_CHECK_DIR)/check_clocks_bad.log)" = 2 \
	  && grep -q '^FAIL    clocks_skew:' $(CLOCK_CHECK_DIR)/check_clocks_bad.log \
	  && grep -q '^FAIL    clocks_port_registers:' $(CLOCK_CHECK_DIR)/check_clocks_bad.log \
	  && grep -q '^check: FAILED' $(CLOCK_CHECK_DIR)/check_clocks_bad.log \
	  || { echo "check-clocks-bad: the check did not fail on the spread and the port-path registers"; exit 1; }
	@echo "check-clocks-bad: the check fails on the delayed leaves, as it must"

# The same check with the first buffer of the clk_core tree swapped for a delay cell, which moves the mean
# insertion and must fail on it
check-clocks-insertion-bad: THREADS = 4
check-clocks-insertion-bad:
	@test -s $(CHECK_DB) || { echo "check-clocks-insertion-bad: no database $(CHECK_DB)"; exit 1; }
	@mkdir -p $(CLOCK_CHECK_DIR)
	! CHECK_DB=$(CHECK_DB) CHECK_EDITS=$(CLOCK_INSERTION_BAD_EDITS) $(CLOCK_CHECK_SETTINGS) \
	  $(call pnr_run,scripts/check_clocks.tcl,$(CLOCK_CHECK_DIR)/check_clocks_insertion_bad.log) | $(CLOCK_CHECK_FILTER)
	@grep -q '^clocks_insertion_bad_edits: .* to sky130_fd_sc_hd__dlygate4sd3_1$$' $(CLOCK_CHECK_DIR)/check_clocks_insertion_bad.log \
	  && grep -q '^FAIL    clocks_insertion:.*clk_core' $(CLOCK_CHECK_DIR)/check_clocks_insertion_bad.log \
	  || { echo "check-clocks-insertion-bad: the check did not fail on the moved clk_core insertion"; exit 1; }
	@echo "check-clocks-insertion-bad: the check fails on the delayed root, as it must"
