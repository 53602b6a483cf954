# Start of the release 1.1 ECO: the release 1.0 layout, rebuilt from its commit

START_COMMIT := 3919297b11a5a7092b42e48e18f24f113f7e1f38
START_DEF_SHA256 := 373fc4b955461c049d1c53ab82441e78eb1ccc1f1c6bd023f492d9e06cc85236
START_DIR := $(BUILD)/start
START_SOURCE := $(START_DIR)/source
START_PNR := $(START_SOURCE)/build/pnr
START_ENV := PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PDK="$$PDK" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" TMPDIR=/tmp

.PHONY: start start-check

# Unpack the release's files and run its own flow to the final layout. The release's make runs in a clean
# environment, so that nothing of this tree's settings reaches it.
$(START_DIR)/final.def: | $(START_DIR)
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || { echo "start: commit $(START_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(START_SOURCE)
	mkdir -p $(START_SOURCE)
	git archive $(START_COMMIT) | tar -x -C $(START_SOURCE)
	cd $(START_SOURCE) && env -i $(START_ENV) make final > ../build.log 2>&1 || { tail -20 ../build.log; echo "start: the release 1.0 flow failed"; exit 1; }
	cp $(START_PNR)/final.odb $(START_DIR)/final.odb
	cp $(START_PNR)/final.v $(START_DIR)/final.v
	cp $(START_SOURCE)/build/synth/$(TOP).v $(START_DIR)/synth.v
	cp $(START_PNR)/final.def $@.new
	$(MAKE) --no-print-directory start-check START_CHECK_DEF=$@.new
	mv $@.new $@

$(START_DIR)/final.odb $(START_DIR)/final.v $(START_DIR)/synth.v: $(START_DIR)/final.def
	@test -s $@ || { echo "start: $@ was not written with $<"; exit 1; }

$(START_DIR):
	mkdir -p $@

START_CHECK_DEF ?= $(START_DIR)/final.def

# The rebuilt DEF must equal the release run's byte for byte
start-check:
	@test -s $(START_CHECK_DEF) || { echo "start-check: no $(START_CHECK_DEF)"; exit 1; }
	@sum=$$(sha256sum < $(START_CHECK_DEF) | cut -d' ' -f1); \
	if [ "$$sum" != "$(START_DEF_SHA256)" ]; then echo "start-check: FAIL, the final DEF's sha256 is $$sum, release 1.0 gave $(START_DEF_SHA256)"; exit 1; fi; \
	echo "start-check: PASS, the final DEF equals release 1.0's (sha256 $(START_DEF_SHA256))"

start: $(START_DIR)/final.def
