# Overflow of the global routes that detailed routing takes up: in the global-route stage, in the routed ECO and in
# the flush ECO, from the line that the flow prints after each global route

BASE_ROUTE_LOG := $(PNR_DIR)/logs/8_global_route.log
BASE_ROUTE_LABEL := global route, before detailed routing
ECO_ROUTE_LOG := $(PNR_DIR)/logs/10_eco.log
ECO_ROUTE_LABEL := routed ECO, before detailed routing
FLUSH_ROUTE_LOG := $(PNR_DIR)/logs/11_flush_eco.log
FLUSH_ROUTE_LABEL := flush ECO, before detailed routing
OVERFLOW_BAD_DIR := $(BUILD)/checks/overflow_bad

.PHONY: check-overflow check-overflow-bad

# Judge both logs as they stand; the check never starts the layout flow
check-overflow:
	python3 scripts/check_overflow.py --judge $(BASE_ROUTE_LOG) "$(BASE_ROUTE_LABEL)" --judge $(ECO_ROUTE_LOG) "$(ECO_ROUTE_LABEL)" \
	  --judge $(FLUSH_ROUTE_LOG) "$(FLUSH_ROUTE_LABEL)"

# Print the line of the base's judged route from its routes under tighter layer adjustments, in a session of the
# layout tool, put it in place of the real one in a copy of the log, and check that copy, which must fail
check-overflow-bad: THREADS = 2
check-overflow-bad:
	@test -s $(PNR_DIR)/8_global_route.odb || { echo "check-overflow-bad: no $(PNR_DIR)/8_global_route.odb"; exit 1; }
	@test -s $(BASE_ROUTE_LOG) || { echo "check-overflow-bad: no $(BASE_ROUTE_LOG)"; exit 1; }
	@rm -rf $(OVERFLOW_BAD_DIR) && mkdir -p $(OVERFLOW_BAD_DIR)
	OVERFLOW_BAD_DB=$(PNR_DIR)/8_global_route.odb OVERFLOW_BAD_LABEL="$(BASE_ROUTE_LABEL)" \
	  $(call pnr_run,tests/cases/overflow_bad.tcl,$(OVERFLOW_BAD_DIR)/route.log) > /dev/null
	@grep '^route overflow: $(BASE_ROUTE_LABEL): [1-9][0-9]* tracks' $(OVERFLOW_BAD_DIR)/route.log > $(OVERFLOW_BAD_DIR)/line.txt || \
	  { echo "check-overflow-bad: the tighter adjustments left no overflow, so the input is not bad"; exit 1; }
	awk -v bad="$$(cat $(OVERFLOW_BAD_DIR)/line.txt)" '/^route overflow: $(BASE_ROUTE_LABEL):/ { print bad; next } { print }' \
	  $(BASE_ROUTE_LOG) > $(OVERFLOW_BAD_DIR)/8_global_route.log
	@! cmp -s $(BASE_ROUTE_LOG) $(OVERFLOW_BAD_DIR)/8_global_route.log || { echo "check-overflow-bad: the copy equals the log"; exit 1; }
	! python3 scripts/check_overflow.py --judge $(OVERFLOW_BAD_DIR)/8_global_route.log "$(BASE_ROUTE_LABEL)" \
	  > $(OVERFLOW_BAD_DIR)/check.log 2>&1
	@grep "^check_overflow: FAIL, .*'$(BASE_ROUTE_LABEL)' leaves [1-9]" $(OVERFLOW_BAD_DIR)/check.log
	@echo "check-overflow-bad: the check fails on the log whose judged route overflows, as it must"
