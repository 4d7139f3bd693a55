# back end, from the placed database to the stream

BACK_END_THREADS = 6
ifdef LEVEL_BACK_END_THREADS
BACK_END_THREADS = $(LEVEL_BACK_END_THREADS)
endif
OPENROAD_BACK_END = openroad -no_init -no_splash -threads $(BACK_END_THREADS) -exit
OPENROAD_PYTHON_BACK_END = openroad -python -no_splash -threads $(BACK_END_THREADS) -exit
BACK_END_FILES = flow/common.tcl flow/back_end.tcl $(LAYER_RC) $(CONFIG_FILES) flow/back_end.mk $(SDC_FILES) $(wildcard $(TIGHTEN)/*.tcl)

# clock trunk and local trees
# The trunk buffers drive 7 loads, one under the kit's fanout limit of 8: a long rib gets a diode from antenna repair,
# which is a load too (run 14: clock_rib_core_5 with 8 taps and a diode, fanout 9).
CTS_TRUNK_FANOUT = 7
CTS_TAP_SINKS = 160
CTS_GATE_SPAN_UM = 400
CTS_TRUNK_BUFFER = sg13g2_buf_16
CTS_TAP_BUFFER = sg13g2_buf_8
# Local trees of sg13g2_buf_4 keep every clock pin under 0.3 ns at slow (0.221 ns at the tree stage) and draw about a
# third less power than trees of sg13g2_buf_8, which gave 68 ps at typical against the sign-off's 150 ps (run 22).
CTS_BUFFERS = sg13g2_buf_4
CTS_ROOT_BUFFER = sg13g2_buf_4
CTS_STRONG_BUFFER = sg13g2_buf_8
CTS_STRONG_SLEW_NS = 0.15
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 100
CTS_BALANCE_BUFFER = sg13g2_buf_4
# balance cells that drive one clock pin, longest first, each with its delay at slow into one clock buffer (ns)
CTS_DELAY_CELLS = sg13g2_dlygate4sd3_1 0.63 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_1 0.14
CTS_SRAM_DELAY_CELL = sg13g2_dlygate4sd1_1
CTS_BALANCE_STEP_NS = 0.15
CTS_BALANCE_ROUNDS = 16
# longest wire from the core clock's root to a spine buffer before a repeater goes in (run 12: 2,035 um read 0.351 ns
# at the spine buffer, 1,177 um under 0.3 ns)
CLOCK_ROOT_WIRE_UM = 1200

# timing repair
SETUP_MARGIN_NS = 0.1
HOLD_MARGIN_NS = 0.1
# slew and load repair aims below the limits, for the extraction's spread between corners
SLEW_MARGIN_PCT = 20
CAP_MARGIN_PCT = 15
# buffer beside the driver of an SRAM input whose slew stands within the margin of the SRAM's own limit
MACRO_INPUT_BUFFER = sg13g2_buf_2
# repeater lines that repair_design strings at its weakest buffer's spacing: every second buffer goes, the rest are
# set to the line buffer (flow/lines.tcl)
LINE_MIN_BUFFERS = 6
LINE_MIN_SPAN_UM = 500
LINE_BUFFER = sg13g2_buf_8
REPAIR_TNS_PCT = 20
REPAIR_MAX_PASSES = 4

# routing
ROUTE_ADJUST_METAL2 = 0.65
ROUTE_ADJUST_METAL3 = 0.5
ROUTE_ADJUST_UPPER = 0.15
SIGNAL_TOP_LAYER = TopMetal1
ANTENNA_CELL = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ANTENNA_MARGIN_PCT = 30
ANTENNA_ROUTE_ROUNDS = 3
DRT_END_ITERATION = 64

# repairs on the extracted routing, in the routing session
REPAIR_ROUNDS = 2
ECO_SETUP_MARGIN_NS = 0.05
ECO_HOLD_MARGIN_NS = 0.05
# reach of legalizing, in um across and up: with the other cells locked, then free
ECO_DISPLACEMENT_UM = {40 10} {100 40}
# buffer for a slew or load miss whose driver has no stronger size
ECO_SLEW_BUFFER = sg13g2_buf_4

# finish
FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

export BACK_END_THREADS CTS_TRUNK_FANOUT CTS_TAP_SINKS CTS_GATE_SPAN_UM CTS_TRUNK_BUFFER CTS_TAP_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_STRONG_BUFFER CTS_STRONG_SLEW_NS \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BALANCE_BUFFER CTS_DELAY_CELLS CTS_SRAM_DELAY_CELL CTS_BALANCE_STEP_NS CTS_BALANCE_ROUNDS CLOCK_ROOT_WIRE_UM SETUP_MARGIN_NS HOLD_MARGIN_NS SLEW_MARGIN_PCT CAP_MARGIN_PCT MACRO_INPUT_BUFFER LINE_MIN_BUFFERS LINE_MIN_SPAN_UM LINE_BUFFER REPAIR_TNS_PCT REPAIR_MAX_PASSES \
  ROUTE_ADJUST_METAL2 ROUTE_ADJUST_METAL3 ROUTE_ADJUST_UPPER SIGNAL_TOP_LAYER ANTENNA_CELL ANTENNA_ITERATIONS \
  ANTENNA_MARGIN_PCT ANTENNA_ROUTE_ROUNDS DRT_END_ITERATION REPAIR_ROUNDS ECO_SETUP_MARGIN_NS ECO_HOLD_MARGIN_NS \
  ECO_DISPLACEMENT_UM ECO_SLEW_BUFFER FILL_CELLS KLAYOUT_TECH KLAYOUT_MAP GDS_FILES

.PHONY: cts route eco finish gds
cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb
eco: $(FLOW)/5_3_eco.odb
finish: $(FLOW)/6_final.odb
gds: $(FLOW)/6_final.gds

$(FLOW)/.trunk.stamp: $(FLOW)/3_place.odb FORCE
	@$(STAMP) $@ --files flow/clock_trunk.py flow/odb_design.py $(FLOW)/3_place.odb $(REPORTS)/floorplan.json \
	  $(CONFIG_FILES) flow/back_end.mk

$(FLOW)/4_1_trunk.odb: $(FLOW)/.trunk.stamp
	$(OPENROAD_PYTHON_BACK_END) flow/clock_trunk.py > $(LOGS)/4_1_trunk.log 2>&1 || { tail -30 $(LOGS)/4_1_trunk.log; exit 1; }
	@grep -E "^trunk:" $(LOGS)/4_1_trunk.log

$(FLOW)/.tree.stamp: $(FLOW)/4_1_trunk.odb FORCE
	@$(STAMP) $@ --files flow/cts.tcl $(FLOW)/4_1_trunk.odb $(BACK_END_FILES)

$(FLOW)/4_2_tree.odb: $(FLOW)/.tree.stamp
	$(OPENROAD_BACK_END) flow/cts.tcl > $(LOGS)/4_2_tree.log 2>&1 || { tail -30 $(LOGS)/4_2_tree.log; exit 1; }
	@grep -E "^(cts|4_2_tree):" $(LOGS)/4_2_tree.log

$(FLOW)/.repair.stamp: $(FLOW)/4_2_tree.odb FORCE
	@$(STAMP) $@ --files flow/repair.tcl flow/macro_loads.tcl flow/lines.tcl $(FLOW)/4_2_tree.odb $(BACK_END_FILES)

$(FLOW)/4_cts.odb: $(FLOW)/.repair.stamp
	$(OPENROAD_BACK_END) flow/repair.tcl > $(LOGS)/4_3_repair.log 2>&1 || { tail -30 $(LOGS)/4_3_repair.log; exit 1; }
	@grep -E "^4_cts" $(LOGS)/4_3_repair.log

$(FLOW)/.grt.stamp: $(FLOW)/4_cts.odb FORCE
	@$(STAMP) $@ --files flow/global_route.tcl flow/clock_layers.tcl flow/macro_loads.tcl $(FLOW)/4_cts.odb $(BACK_END_FILES)

$(FLOW)/5_1_grt.odb: $(FLOW)/.grt.stamp
	$(OPENROAD_BACK_END) flow/global_route.tcl > $(LOGS)/5_1_grt.log 2>&1 || { tail -30 $(LOGS)/5_1_grt.log; exit 1; }
	@grep -E "^5_1_grt" $(LOGS)/5_1_grt.log

$(FLOW)/.drt.stamp: $(FLOW)/5_1_grt.odb FORCE
	@$(STAMP) $@ --files flow/detail_route.tcl flow/eco_repair.tcl flow/extract.tcl $(FLOW)/5_1_grt.odb $(BACK_END_FILES)

$(FLOW)/5_route.odb: $(FLOW)/.drt.stamp
	$(OPENROAD_BACK_END) flow/detail_route.tcl > $(LOGS)/5_2_route.log 2>&1 || { tail -30 $(LOGS)/5_2_route.log; exit 1; }
	@grep -E "^(eco|5_2_eco|5_route)" $(LOGS)/5_2_route.log

# the last misses mended on the extracted routing
$(FLOW)/.eco.stamp: $(FLOW)/5_route.odb FORCE
	@$(STAMP) $@ --files flow/extract.tcl flow/eco.tcl flow/eco_repair.tcl $(FLOW)/5_route.odb $(BACK_END_FILES)

$(FLOW)/5_3_eco.odb: $(FLOW)/.eco.stamp
	EXTRACT_DATABASE=$(FLOW)/5_route.odb EXTRACT_SPEF=$(FLOW)/5_route.spef $(OPENROAD_BACK_END) flow/extract.tcl \
	  > $(LOGS)/5_3_extract.log 2>&1 || { tail -30 $(LOGS)/5_3_extract.log; exit 1; }
	$(OPENROAD_BACK_END) flow/eco.tcl > $(LOGS)/5_3_eco.log 2>&1 || { tail -30 $(LOGS)/5_3_eco.log; exit 1; }
	@grep -E "^(eco|5_3_eco)" $(LOGS)/5_3_eco.log

$(FLOW)/.finish.stamp: $(FLOW)/5_3_eco.odb FORCE
	@$(STAMP) $@ --files flow/finish.tcl flow/extract.tcl $(FLOW)/5_3_eco.odb $(BACK_END_FILES)

$(FLOW)/6_final.odb: $(FLOW)/.finish.stamp
	$(OPENROAD_BACK_END) flow/finish.tcl > $(LOGS)/6_finish.log 2>&1 || { tail -30 $(LOGS)/6_finish.log; exit 1; }
	@grep -E "^6_final" $(LOGS)/6_finish.log

$(FLOW)/.gds.stamp: $(FLOW)/6_final.odb FORCE
	@$(STAMP) $@ --files flow/stream_gds.py $(FLOW)/6_final.odb $(FLOW)/6_final.def $(KLAYOUT_TECH) flow/back_end.mk

$(FLOW)/6_final.gds: $(FLOW)/.gds.stamp
	klayout -zz -r flow/stream_gds.py > $(LOGS)/6_gds.log 2>&1 || { tail -30 $(LOGS)/6_gds.log; exit 1; }
	@grep -E "^gds:" $(LOGS)/6_gds.log

# the routing stage's repair rounds, tried once on a scratch copy of the routed database with a miss put in by hand
ROUND_TRIAL = $(BUILD)/round_trial
.PHONY: round-trial
round-trial:
	@test -f $(FLOW)/5_2_eco_0.odb || { echo "round-trial: no routed database $(FLOW)/5_2_eco_0.odb"; exit 1; }
	@mkdir -p $(ROUND_TRIAL)/reports
	FLOW_DIR=$(ROUND_TRIAL) REPORT_DIR=$(ROUND_TRIAL)/reports ROUTED_DATABASE=$(FLOW)/5_2_eco_0.odb \
	  $(OPENROAD_BACK_END) flow/round_trial.tcl > $(ROUND_TRIAL)/round_trial.log 2>&1; status=$$?; \
	  grep -E "^(round_trial|eco|5_2_eco|\[ERROR)" $(ROUND_TRIAL)/round_trial.log; exit $$status

# The routing stage with a planted miss (a buffer made too weak for its loads after detailed routing), in its own
# folder from the flow's globally routed database: its repair rounds run in the session that routed, as in a build.
ROUND_PLANT_DIR = $(BUILD)/round_plant
.PHONY: round-plant
round-plant:
	@test -f $(FLOW)/5_1_grt.odb || { echo "round-plant: no globally routed database $(FLOW)/5_1_grt.odb"; exit 1; }
	@rm -rf $(ROUND_PLANT_DIR) && mkdir -p $(ROUND_PLANT_DIR)/reports && cp $(FLOW)/5_1_grt.odb $(ROUND_PLANT_DIR)/
	ROUND_PLANT=1 FLOW_DIR=$(ROUND_PLANT_DIR) REPORT_DIR=$(ROUND_PLANT_DIR)/reports \
	  $(OPENROAD_BACK_END) flow/detail_route.tcl > $(ROUND_PLANT_DIR)/round_plant.log 2>&1; status=$$?; \
	  grep -E "^(round_plant|round_trial|eco|5_2_|5_route|\[ERROR)" $(ROUND_PLANT_DIR)/round_plant.log; exit $$status

# the repeater line spacing of the repair stage, tried on a globally routed database at placement estimates
LINE_TRIAL_DATABASE = $(FLOW)/5_1_grt.odb
LINE_TRIAL_PIN = gen_channel[2].u_harmonic_channel/wave_table/memory/A_MEN
.PHONY: line-trial
line-trial:
	@test -f $(LINE_TRIAL_DATABASE) || { echo "line-trial: no database $(LINE_TRIAL_DATABASE)"; exit 1; }
	@for variant in none spaced_buf_4 spaced_buf_8 sized_buf_8; do \
	  LINE_TRIAL_DATABASE=$(LINE_TRIAL_DATABASE) LINE_TRIAL_PIN='$(LINE_TRIAL_PIN)' LINE_TRIAL_VARIANT=$$variant \
	    $(OPENROAD_BACK_END) scripts/line_trial.tcl > $(REPORTS)/line_trial_$$variant.log 2>&1 \
	    || { tail -5 $(REPORTS)/line_trial_$$variant.log; exit 1; }; \
	  grep "^line trial:" $(REPORTS)/line_trial_$$variant.log || exit 1; \
	done
