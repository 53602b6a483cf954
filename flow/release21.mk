# Release 2.1, rebuilt from its commit with that commit's own flow: its final DEF is the start of release 3.0's
# frozen comparison (ports, pins, pin order and outline, which are release 1.1's), and its build's logs and
# netlists are what release 3.0's diagnosis counts from.

R21_COMMIT := 66f49535bbd9d26d91194e16c765a80a5bbe9306
R21_DEF_SHA256 := 426aa1699a588111510e4667f91de19449ec6306a0548603e27f1e409a04b8b9
R21_DIR := $(BUILD)/release21
R21_SOURCE := $(R21_DIR)/source
R21_ENV := PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" TMPDIR=/tmp

.PHONY: release21 release21-check release21-check-bad

# Clone this repository at the release's commit and run its flow to the final layout in a clean environment, so
# that nothing of this tree's settings reaches it
$(R21_DIR)/final.def: | $(R21_DIR)
	@git cat-file -e $(R21_COMMIT)^{commit} 2>/dev/null || { echo "release21: commit $(R21_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(R21_SOURCE)
	git clone -q --no-checkout "$(CURDIR)" $(R21_SOURCE)
	git -C $(R21_SOURCE) checkout -q $(R21_COMMIT)
	cd $(R21_SOURCE) && env -i $(R21_ENV) make final > ../build.log 2>&1 || { tail -20 ../build.log; echo "release21: the release 2.1 flow failed, see $(R21_DIR)/build.log"; exit 1; }
	cp $(R21_SOURCE)/build/pnr/final.odb $(R21_DIR)/final.odb
	cp $(R21_SOURCE)/build/pnr/final.def $@.new
	$(MAKE) --no-print-directory release21-check R21_CHECK_DEF=$@.new
	mv $@.new $@

$(R21_DIR)/final.odb: $(R21_DIR)/final.def
	@test -s $@ || { echo "release21: $@ was not written with $<"; exit 1; }

$(R21_DIR):
	mkdir -p $@

R21_CHECK_DEF ?= $(R21_DIR)/final.def

# The rebuilt DEF must equal the release run's (r27) byte for byte
release21-check:
	@test -s $(R21_CHECK_DEF) || { echo "release21-check: no $(R21_CHECK_DEF)"; exit 1; }
	@sum=$$(sha256sum < $(R21_CHECK_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(R21_DEF_SHA256)" ]; then echo "release21-check: FAIL, the final DEF's sha256 is $$sum, release 2.1 gave $(R21_DEF_SHA256)"; exit 1; fi; \
	echo "release21-check: PASS, the final DEF equals release 2.1's (sha256 $(R21_DEF_SHA256))"

# A copy with one cell moved must fail
release21-check-bad:
	@test -s $(R21_DIR)/final.def || { echo "release21-check-bad: no $(R21_DIR)/final.def"; exit 1; }
	@mkdir -p $(BUILD)/checks
	awk '/ PLACED \( / && !moved { sub(/ PLACED \( [0-9]+/, "&0"); moved = 1 } { print }' $(R21_DIR)/final.def > $(BUILD)/checks/release21_bad.def
	! $(MAKE) --no-print-directory release21-check R21_CHECK_DEF=$(BUILD)/checks/release21_bad.def
	@echo "release21-check-bad: the check fails on the copy with one cell moved, as it must"

release21: $(R21_DIR)/final.def
