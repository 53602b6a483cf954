# pdsch_rx flow settings

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
WITHDRAWN_MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF := $(KIT_DIR)/sram/lef/$(SRAM_MACRO).lef
SRAM_LIB := $(KIT_DIR)/sram/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib
SRAM_ANTENNA_GATE_AREA := 0.06
SIGNOFF_SDC_DIR := /opt/signoff
THREADS := 8

# Synthesis
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
SDC_FILE := constraints/func.sdc

# Floorplan: the outline is an L, the bounding box less its north-east quarter. It is sized from the cells
# that placement starts from (the synthesized cells with scan flops, and the taps), or from the placed cell
# area once it is typed in at RTL freeze.
CORE_UTILIZATION := 0.45
OUTLINE_CELL_AREA := 613138
ASPECT_WIDTH := 2200
ASPECT_HEIGHT := 1680
CORE_MARGIN := 5
MACRO_HALO := 10
MACRO_ROW_MARGIN := 14
EST_COLUMN_CHANNEL := 60
# The read channel between a lane's macros holds only its 64 read registers (release 2.0; 60 um before): 40 um
# carry the 75 wires that leave it, and the 20 um gained go to the logic strip (specification, Floorplan)
EST_PAIR_CHANNEL := 40
# The west pins are centred as with the 60 um read channel of releases 1.0 and 1.1, so that they stay in place
WEST_PIN_READ_CHANNEL := 60
EST_TOP_STRIP := 40
EST_WEST_STRIP := 24
EST_CORRIDOR_DENSITY := 10
# Rows kept free of logic before the column channel's mouth under the lower estimate macros (release 2.0)
EST_MOUTH_WIDTH := 120
EST_MOUTH_DEPTH := 30
ACC_SOUTH_GAP := 40
ACC_PAIR_CHANNEL := 60
DEMAPPER_PIN_PITCH := 0.92
MACRO_TOP_GRID := 6.9
MACRO_TOP_OFFSET := 0.8
TAP_DISTANCE := 14
# Rows kept free along the notch's west face, so that no pin lies next to the notch's routing obstruction
NOTCH_KEEPOUT := 1.38

# Routing layers
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met4
POWER_LAYERS := met4 met5
# Pitch of the met4 straps (release 2.0; 27.14 um before), the met5 straps and the supply pins stay at 27.2 um
MET4_STRAP_PITCH := 54.28
# Supply pins: met5 strap ends on the outline, each this long
SUPPLY_PIN_LENGTH := 5

# Scan
SCAN_CHAINS := 8
SCAN_CORE_CHAINS := 6

# Placement
# 0.60 until release 1.1; with the channels kept free of logic in release 2.0 the strip between the macro rows
# is fuller, and 0.55 spreads it: 58 tracks of overflow at the last global route against 151 at 0.60 (r20)
PLACE_DENSITY := 0.55
# Share of routing capacity above which the placer swells cells (release 2.0)
PLACE_ROUTABILITY_TARGET := 0.80
# The first sign-off run found four npc.2 markers, each where and2_0 abutted buf_1 or o21ai_0
PADDED_CELLS := sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0
PNR_DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Timing scenes from the clock tree on: each mode at the slow and the fast corner
MODE_SDC_FILES := constraints/func.sdc constraints/shift.sdc

# Clock trees
CTS_MAX_SKEW := 0.43
CTS_BUFFERS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_BUFFER := sky130_fd_sc_hd__clkbuf_16
# The root of clk_core gets cells until the tree stage's mean register insertion at ss reaches the reference
# less the largest rise that routing and extraction were seen to add (0.083 to 0.223 ns in r20 to r23), so that
# the routed tree lands at or under the reference; the routed ECO then trims each clock's root to its
# reference on extracted wires (CLOCK_TRIM_REFERENCES)
CLOCK_ROOT_REFERENCE = $(word 2,$(CLOCK_INSERTION_REFERENCE))
CLOCK_ROUTED_RISE := 0.223
CLOCK_TRIM_REFERENCES = clk_core $(word 2,$(CLOCK_INSERTION_REFERENCE)) clk_fft $(word 6,$(CLOCK_INSERTION_REFERENCE))
CLOCK_ROOT_CELLS := sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
SETUP_MARGIN := 0.05
HOLD_MARGIN := 0.1
# The routed ECO repairs hold to a smaller margin on wires extracted with sign-off's rules, where the flow's hold
# at ff came within 5 ps of sign-off's (r31: +0.137 against +0.132 ns). With 0.1 ns it added 1,446 hold buffers
# (r31, 10_eco.log); with 0.05 ns it added none, for 5,700 um2 less, and hold at ff stayed at +0.084 ns (r32).
ECO_HOLD_MARGIN := 0.05
# Global route gives back area where setup has more than AREA_RECOVERY_MARGIN, with an output slew under
# AREA_RECOVERY_SLEW, then sizes up the paths under FAILING_PATH_MARGIN (flow/repair.tcl). The smaller cells
# lose more on extracted wires: setup fell from +0.245 ns at global route to +0.077 ns after the ECO in trial
# X15 of r34, against +0.239 to +0.207 ns on r33's flow, so the routed ECO repairs setup to ECO_SETUP_MARGIN,
# which keeps sign-off's slack over the target of +0.10 ns. The ECO first evens out each clock's routed tree
# to the spread of CLOCK_EVEN_TARGETS at ss.
AREA_RECOVERY_MARGIN := 0.3
AREA_RECOVERY_SLEW := 0.40
FAILING_PATH_MARGIN := 0.25
ECO_SETUP_MARGIN := 0.15
CLOCK_EVEN_TARGETS := clk_core 0.21 clk_fft 0.20
# Least size of a buffer behind a tie cell, whose slew the flow's timing does not read (flow/repair.tcl)
TIE_BUFFER_CELL := sky130_fd_sc_hd__buf_4

# Clock check: spread of the register clock arrivals in each clock at each corner, 0.05 ns under the 0.3 ns
# bar (release 3.0)
CLOCK_SKEW_LIMIT := 0.25
# and the mean register insertion of each clock at each corner, against release 1.1's as the clock check gave
# it on the layout of run r18, since the chip balances its tree to that insertion
CLOCK_INSERTION_REFERENCE := clk_core,func_slow 4.174 clk_core,func_fast 1.653 clk_fft,func_slow 2.190 clk_fft,func_fast 0.857
# within 0.07 ns, so that 0.03 ns stay under the 0.10 ns bar (release 3.0, DR-34)
CLOCK_INSERTION_LIMIT := 0.07

# Routing
MIN_CLOCK_ROUTING_LAYER := met3
ROUTING_LAYER_ADJUSTMENTS := met1 0.40 met2 0.30 met3 0.1 met4 0.1
ANTENNA_RATIO_MARGIN := 30
DETAILED_ROUTE_ITERATIONS := 64
DETAILED_ROUTE_SECONDS := 3600
FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# Routed ECO: the slow extraction rules of the kit, and a slew margin against what remains between them and sign-off
EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
ECO_SLEW_MARGIN := 10

# Spare cells for a later fix in metal, placed with the design: a cluster at each point of a grid over the
# logic area (release 1.1's clusters), recorded in SPARE_RECORD
SPARE_ROWS := 8
SPARE_COLUMNS := 9
SPARE_CELLS := nand2_1 2 nor2_1 2 inv_2 2 mux2_1 1 dfxtp_1 2
SPARE_RECORD := signoff/spare_cells.txt

# Clock trunks (release 3.0): from the tree's build on, every trunk of the clock trees at twice the kit's spacing
# on the signal layers, met2 opened to the trunks in the column channel between the estimate macros; trunks of
# TRUNK_EXCEPTIONS keep the default rule, each with its reason
TRUNK_CLOCKS := clk_core clk_fft
TRUNK_RULE := clock_trunk
CHANNEL_TRUNK_LAYERS := met2-met4
TRUNK_EXCEPTIONS := flow/trunk_exceptions.txt

# Area targets of release 3.0, counted from the final netlist (make check-cells)
MAX_CELL_AREA := 620000
MAX_FLOW_BUFFERS := 10000

# Final stage: the last stage of the layout, the routed ECO
FINAL_INPUT := 11_flush_eco

# Hand-off views: a timing model and parasitics for each corner of sign-off, with its extraction rules, and the
# cut resistances of the kit's nominal technology LEF, which sign-off takes at every corner
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
VIEW_MODES := func shift
VIEW_LIB_ss_100C_1v60 := $(SLOW_LIB)
VIEW_LIB_ff_n40C_1v95 := $(FAST_LIB)
VIEW_LIB_tt_025C_1v80 := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_RULES_ss_100C_1v60 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
VIEW_RULES_ff_n40C_1v95 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
VIEW_RULES_tt_025C_1v80 := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEW_CUT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEWS_THREADS ?= $(THREADS)
