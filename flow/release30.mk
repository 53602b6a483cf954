# Release 3.0's routed layout, the base of the flush ECO, rebuilt from release 3.0's RTL and constraints by this
# tree's flow (BASE_COMMIT in the Makefile). Its routed ECO's DEF must equal release 3.0's final DEF (run r38)
# byte for byte, so that the flush ECO starts from the signed-off layout.

R30_DEF_SHA256 := 4cf7cbc50dafd76acf4f26f8e98c6d816d5d8e6d4032013bd23d9e0da55a6d33
R30_CHECK_DEF ?= $(PNR_DIR)/10_eco.def

.PHONY: release30-check release30-check-bad

release30-check:
	@test -s $(R30_CHECK_DEF) || { echo "release30-check: no $(R30_CHECK_DEF)"; exit 1; }
	@sum=$$(sha256sum < $(R30_CHECK_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(R30_DEF_SHA256)" ]; then echo "release30-check: FAIL, the base DEF's sha256 is $$sum, release 3.0 gave $(R30_DEF_SHA256)"; exit 1; fi; \
	echo "release30-check: PASS, the base of the flush ECO equals release 3.0's final DEF (sha256 $(R30_DEF_SHA256))"

# A copy with one cell moved must fail
release30-check-bad:
	@test -s $(PNR_DIR)/10_eco.def || { echo "release30-check-bad: no $(PNR_DIR)/10_eco.def"; exit 1; }
	@mkdir -p $(BUILD)/checks
	awk '/ PLACED \( / && !moved { sub(/ PLACED \( [0-9]+/, "&0"); moved = 1 } { print }' $(PNR_DIR)/10_eco.def > $(BUILD)/checks/release30_bad.def
	! $(MAKE) --no-print-directory release30-check R30_CHECK_DEF=$(BUILD)/checks/release30_bad.def
	@echo "release30-check-bad: the check fails on the copy with one cell moved, as it must"
