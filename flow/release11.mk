# Release 1.1, rebuilt from its commit: its final DEF is the start of release 2.0's frozen comparison (ports,
# pins, pin order and outline), and its clock insertion the reference of the clock check. The commit's own
# make builds release 1.0 from that release's commit first, and checks it, then the ECO of release 1.1.

PREV_COMMIT := e223171ea352f692e13f7ea775168d3ad5ab867d
PREV_DEF_SHA256 := 20d7e6236a390b849395fa2ca7eecea6bac0a7849dc38f8a833e32bac9793a4e
PREV_DIR := $(BUILD)/release11
PREV_SOURCE := $(PREV_DIR)/source
PREV_ENV := PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" TMPDIR=/tmp

.PHONY: release11 release11-check

# Clone this repository at the release's commit, so that its make finds release 1.0's commit in the history,
# and run its flow to the final layout in a clean environment, so that nothing of this tree's settings reaches it.
# The flow's equivalence run between the two syntheses does not always end the same way: on a loaded machine it
# once ended in 3 minutes without its list of differing points, which the patch needs. So a failed attempt is
# made again from that run, up to three times; the final DEF is checked against the release run's either way.
$(PREV_DIR)/final.def: | $(PREV_DIR)
	@git cat-file -e $(PREV_COMMIT)^{commit} 2>/dev/null || { echo "release11: commit $(PREV_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(PREV_SOURCE)
	git clone -q --no-checkout "$(CURDIR)" $(PREV_SOURCE)
	git -C $(PREV_SOURCE) checkout -q $(PREV_COMMIT)
	cd $(PREV_SOURCE) && for attempt in 1 2 3; do \
	  if env -i $(PREV_ENV) make final > ../build_$$attempt.log 2>&1; then break; fi; \
	  tail -5 ../build_$$attempt.log; \
	  if [ $$attempt = 3 ]; then echo "release11: the release 1.1 flow failed three times"; exit 1; fi; \
	  echo "release11: attempt $$attempt of the release 1.1 flow failed; its equivalence run between the two syntheses is redone"; \
	  rm -rf build/patch/diff; \
	done
	cp $(PREV_SOURCE)/build/pnr/final.odb $(PREV_DIR)/final.odb
	cp $(PREV_SOURCE)/build/pnr/final.def $@.new
	$(MAKE) --no-print-directory release11-check PREV_CHECK_DEF=$@.new
	mv $@.new $@

$(PREV_DIR)/final.odb: $(PREV_DIR)/final.def
	@test -s $@ || { echo "release11: $@ was not written with $<"; exit 1; }

$(PREV_DIR):
	mkdir -p $@

PREV_CHECK_DEF ?= $(PREV_DIR)/final.def

# The rebuilt DEF must equal the release run's (r18) byte for byte
release11-check:
	@test -s $(PREV_CHECK_DEF) || { echo "release11-check: no $(PREV_CHECK_DEF)"; exit 1; }
	@sum=$$(sha256sum < $(PREV_CHECK_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(PREV_DEF_SHA256)" ]; then echo "release11-check: FAIL, the final DEF's sha256 is $$sum, release 1.1 gave $(PREV_DEF_SHA256)"; exit 1; fi; \
	echo "release11-check: PASS, the final DEF equals release 1.1's (sha256 $(PREV_DEF_SHA256))"

release11: $(PREV_DIR)/final.def
