# Overflow check of the last global route before detailed routing (the router's log; tools/overflow.py)

OVERFLOW_LOG := $(PNR_DIR)/logs/8_global_route.log
OVERFLOW_ECO_LOG := $(PNR_DIR)/logs/10_eco.log
OVERFLOW_BAD_DIR := $(BUILD)/checks/overflow_bad

.PHONY: check-overflow check-overflow-bad

# Check the log as it stands; the check never starts the layout flow
check-overflow:
	@test -s $(OVERFLOW_LOG) || { echo "check-overflow: no log $(OVERFLOW_LOG)"; exit 1; }
	python3 tools/overflow.py --log $(OVERFLOW_LOG) $(if $(wildcard $(OVERFLOW_ECO_LOG)),--eco-log $(OVERFLOW_ECO_LOG))

# The same check on a copy of the log in which the last route reports three tracks over, which it must fail
check-overflow-bad:
	@test -s $(OVERFLOW_LOG) || { echo "check-overflow-bad: no log $(OVERFLOW_LOG)"; exit 1; }
	@rm -rf $(OVERFLOW_BAD_DIR) && mkdir -p $(OVERFLOW_BAD_DIR)
	awk '{ print } /^global route: the last global route before detailed routing$$/ { print "[INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks." }' \
	  $(OVERFLOW_LOG) > $(OVERFLOW_BAD_DIR)/8_global_route.log
	@! cmp -s $(OVERFLOW_LOG) $(OVERFLOW_BAD_DIR)/8_global_route.log || { echo "check-overflow-bad: the edit changed nothing"; exit 1; }
	! python3 tools/overflow.py --log $(OVERFLOW_BAD_DIR)/8_global_route.log > $(OVERFLOW_BAD_DIR)/check.log 2>&1
	@grep '^overflow: FAIL, the last global route' $(OVERFLOW_BAD_DIR)/check.log
	@echo "check-overflow-bad: the check fails on the log with three tracks over, as it must"
