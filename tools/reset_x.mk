# Four-state reset check of a netlist, the synthesized one unless named

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(KIT_DIR)/sram/verilog/$(SRAM_MACRO).v
RESET_X_NETLIST ?= $(SYNTH_NETLIST)

reset-x: $(RESET_X_NETLIST)
	@mkdir -p $(BUILD)/checks
	$(SIM_TOOL) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $(SRAM_MODEL) $(RESET_X_NETLIST) checks/reset_x_tb.sv --top reset_x_tb > $(BUILD)/checks/reset_x.log 2>&1 \
	  || { grep -E 'unknown|RESET-X' $(BUILD)/checks/reset_x.log | tail -5; echo "reset-x: failed"; exit 1; }
	@grep RESET-X $(BUILD)/checks/reset_x.log

# The same check on a netlist whose fft_ready flop has no reset, which must fail
reset-x-bad:
	@mkdir -p $(BUILD)/checks
	! $(SIM_TOOL) sim tests/cases/reset_x_bad.v checks/reset_x_tb.sv --top reset_x_tb > $(BUILD)/checks/reset_x_bad.log 2>&1
	@grep RESET-X $(BUILD)/checks/reset_x_bad.log
