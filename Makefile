SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

FLOW ?= $(BUILD)/flow
LOGS = $(FLOW)/logs
REPORTS = $(FLOW)/reports
TIGHTEN = $(FLOW)/tighten
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(THREADS) -exit
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_OUT = $(BUILD)/signoff
# the final database, stream and netlist that the sign-off, the own checks and the views read: the clock trunk
# ECO's (eco/eco.mk) on the released routed database
FINAL = $(BUILD)/eco

# rtl as the design description lists it
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
SDC_FILES = $(wildcard sdc/*.sdc)

export DESIGN NUM_CHANNELS THREADS BUILD DESIGN_FILE TOP_PREFIX PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB FAST_LIB TYP_LIB MACROS MACRO_LEFS \
  MACRO_SLOW_LIBS MACRO_FAST_LIBS MACRO_TYP_LIBS ABC_DELAY_PS ABC_DRIVER ABC_LOAD ABC_SCRIPT SYNTH_KEEP SYNTH_DONT_USE \
  CORE_WIDTH_UM CORE_HEIGHT_UM CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_X_UM CORE_MARGIN_Y_UM MACRO_HALO_UM MACRO_CHANNEL_UM FENCE_GAP_UM LINK_SLICE_MIN_UM \
  PIN_LAYER_NORTH_SOUTH PIN_LAYER_EAST_WEST PIN_PITCH_UM RAIL_WIDTH_UM TOP_STRAP_WIDTH_UM TOP_STRAP_PITCH_UM \
  TOP_STRAP_OFFSET_UM MACRO_STRAP_WIDTH_UM MACRO_STRAP_PITCH_UM MACRO_STRAP_OFFSET_UM SCAN_CHAINS SCAN_LINK_CHAIN \
  SCAN_FLOPS PHASE_BUS_HOLD_UM ASYNC_INPUTS PLACE_DENSITY MAX_WIRE_UM LAYER_RC RC_DETOUR MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DONT_USE RTL_FILES
export FLOW_DIR = $(FLOW)
export REPORT_DIR = $(REPORTS)
export TIGHTEN_DIR = $(TIGHTEN)
export TMPDIR = /tmp

.PHONY: all synth floorplan stitched place check-floorplan check-floorplan-global floorplan-figures early early-global early-synth ci-flow ci own-checks draw19-proof signoff power-breakdown layout-picture pin-order power-sources layer-rc clean-flow FORCE
all: place

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
stitched: $(FLOW)/3_2_stitched.odb
place: $(FLOW)/3_place.odb

# each stage reruns when the content of its inputs changes
STAMP = python3 flow/stamp.py

$(FLOW)/.tighten.stamp: FORCE
	@$(STAMP) $@ --files flow/tighten.py $(TECH_LEF) $(SLOW_LIB) $(MACRO_SLOW_LIBS)

$(TIGHTEN)/tighten.json: $(FLOW)/.tighten.stamp
	@mkdir -p $(LOGS)
	python3 flow/tighten.py --tech-lef $(TECH_LEF) --liberty $(SLOW_LIB) $(MACRO_SLOW_LIBS) --out $(TIGHTEN) \
	  | tee $(LOGS)/0_tighten.log

$(FLOW)/.synth.stamp: FORCE
	@$(STAMP) $@ --files flow/synth.tcl flow/abc_delay.script flow/unit_cells.py $(SLOW_LIB) $(RTL_FILES) \
	  --values "NUM_CHANNELS=$(NUM_CHANNELS)" "ABC=$(ABC_DELAY_PS) $(ABC_DRIVER) $(ABC_LOAD)" "DONT_USE=$(SYNTH_DONT_USE)" "KEEP=$(SYNTH_KEEP)"

$(FLOW)/1_synth.v: $(FLOW)/.synth.stamp
	@mkdir -p $(LOGS) $(REPORTS)
	@test -n "$(RTL_FILES)" || { echo "no rtl found"; exit 1; }
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	python3 flow/unit_cells.py $(REPORTS)/synth_stat.json --netlist $@ --top $(DESIGN) --liberty $(SLOW_LIB) \
	  --macro-liberty $(MACRO_SLOW_LIBS) --out $(REPORTS)/synth_units.txt

$(FLOW)/.floorplan.stamp: $(FLOW)/1_synth.v FORCE
	@$(STAMP) $@ --files flow/floorplan.py flow/scan.py flow/odb_design.py $(FLOW)/1_synth.v $(REPORTS)/synth_units.json \
	  $(CONFIG_FILES) --values "NUM_CHANNELS=$(NUM_CHANNELS)"

$(FLOW)/2_1_floorplan.odb: $(FLOW)/.floorplan.stamp
	$(OPENROAD_PYTHON) flow/floorplan.py > $(LOGS)/2_1_floorplan.log 2>&1 || { tail -30 $(LOGS)/2_1_floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan):" $(LOGS)/2_1_floorplan.log

$(FLOW)/.pdn.stamp: $(FLOW)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ --files flow/pdn.tcl flow/common.tcl $(FLOW)/2_1_floorplan.odb $(CONFIG_FILES)

$(FLOW)/2_floorplan.odb: $(FLOW)/.pdn.stamp
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1 || { tail -30 $(LOGS)/2_2_pdn.log; exit 1; }

$(FLOW)/.global.stamp: $(FLOW)/2_floorplan.odb $(TIGHTEN)/tighten.json FORCE
	@$(STAMP) $@ --files flow/global_place.tcl flow/common.tcl $(LAYER_RC) $(FLOW)/2_floorplan.odb $(SDC_FILES) \
	  $(wildcard $(TIGHTEN)/*.tcl) $(CONFIG_FILES)

$(FLOW)/3_1_global.odb: $(FLOW)/.global.stamp
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/3_1_global.log 2>&1 || { tail -30 $(LOGS)/3_1_global.log; exit 1; }

$(FLOW)/.stitch.stamp: $(FLOW)/3_1_global.odb FORCE
	@$(STAMP) $@ --files flow/scan.py flow/odb_design.py $(FLOW)/3_1_global.odb $(REPORTS)/synth_units.json $(CONFIG_FILES)

$(FLOW)/3_2_stitched.odb: $(FLOW)/.stitch.stamp
	$(OPENROAD_PYTHON) flow/scan.py > $(LOGS)/3_2_stitch.log 2>&1 || { tail -30 $(LOGS)/3_2_stitch.log; exit 1; }
	@grep -E "^scan:" $(LOGS)/3_2_stitch.log

$(FLOW)/.place.stamp: $(FLOW)/3_2_stitched.odb FORCE
	@$(STAMP) $@ --files flow/detail_place.tcl flow/report_place.tcl flow/common.tcl $(LAYER_RC) $(FLOW)/3_2_stitched.odb $(SDC_FILES) \
	  $(wildcard $(TIGHTEN)/*.tcl) $(CONFIG_FILES)

$(FLOW)/3_place.odb: $(FLOW)/.place.stamp
	$(OPENROAD) flow/detail_place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -40 $(LOGS)/3_place.log; exit 1; }
	$(OPENROAD) flow/report_place.tcl > $(LOGS)/3_report.log 2>&1 || { tail -40 $(LOGS)/3_report.log; exit 1; }
	@grep -E "^(place|timing):" $(LOGS)/3_place.log $(LOGS)/3_report.log

# checks: the floorplan check on the legalized placement judges every item; on the stitched global placement it
# leaves the halos and the fences' outlines, which legalizing settles, to the first (it names them as LATER)
CHECK_FLOORPLAN_ARGS = --floorplan $(FLOW)/2_floorplan.odb --reports $(REPORTS) --config $(CONFIG_FILES) --pin-order $(PIN_ORDER)
FLOORPLAN_CHECK_FILTER = grep -v -E "^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039\])"
check-floorplan: $(FLOW)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW)/3_place.odb $(CHECK_FLOORPLAN_ARGS) 2>&1 | $(FLOORPLAN_CHECK_FILTER)

# the specification's floorplan figures (section Floorplan), from the floorplan and the legalized placement
floorplan-figures: $(FLOW)/2_1_floorplan.odb $(FLOW)/3_place.odb
	$(OPENROAD_PYTHON) scripts/floorplan_figures.py $(FLOW)/2_1_floorplan.odb $(REPORTS)/floorplan.json --placed $(FLOW)/3_place.odb 2>&1 \
	  | $(FLOORPLAN_CHECK_FILTER)

check-floorplan-global: $(FLOW)/3_2_stitched.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW)/3_2_stitched.odb --level global $(CHECK_FLOORPLAN_ARGS) 2>&1 | $(FLOORPLAN_CHECK_FILTER)

early: $(FLOW)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/3_place.odb --out $(SIGNOFF_OUT)/early

early-global: $(FLOW)/3_2_stitched.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/3_2_stitched.odb --out $(SIGNOFF_OUT)/early_global

# constraints on the synthesized netlist, for a level that CI does not place
early-synth: $(FLOW)/1_synth.v $(TIGHTEN)/tighten.json
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW)/1_synth.v --out $(SIGNOFF_OUT)/early_synth

# the flow as CI runs it: through global placement with the scan chains stitched
ci-flow: $(FLOW)/3_2_stitched.odb
	$(MAKE) --no-print-directory check-floorplan-global
	$(MAKE) --no-print-directory early-global

# interpolation error bound, in LSB
INTERPOLATION_BOUND_LSB = 2.2

# continuous integration: the flow through the stitched global placement runs in the background beside the first
# steps, which need no layout; each step is run, then the count is printed
CI_STEPS = "signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci" \
  "signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock --out $(SIGNOFF_OUT)/ci_eco" \
  "bash scripts/xcheck.sh" \
  "python3 model/interpolation_error.py --bound $(INTERPOLATION_BOUND_LSB)" \
  "$(MAKE) --no-print-directory draw19-proof" \
  "signoff run signoff/miastko_llrf_4ch.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/4ch/signoff/ci" \
  "signoff run signoff/eco/miastko_llrf_4ch.toml -j $(THREADS) --only lock --out build/4ch/signoff/ci_eco" \
  "$(MAKE) --no-print-directory DESIGN=miastko_llrf_4ch early-synth"
CI_FLOW_STEPS = "$(MAKE) --no-print-directory check-floorplan-global" \
  "$(MAKE) --no-print-directory early-global"
CI_FLOW_LOG = $(BUILD)/ci_flow.log

ci:
	@mkdir -p build; start=$$(date +%s); \
	{ $(MAKE) --no-print-directory stitched; status=$$?; \
	  echo "flow: exit status $$status, $$(( $$(date +%s) - start )) s after CI's start"; exit $$status; } \
	  > $(CI_FLOW_LOG) 2>&1 & flow=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if bash -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "== $(MAKE) --no-print-directory stitched (started beside the steps above; its log, $(CI_FLOW_LOG), follows)"; \
	if wait $$flow; then flow_ok=1; else flow_ok=0; fi; \
	cat $(CI_FLOW_LOG); echo "steps above and flow ended $$(( $$(date +%s) - start )) s after CI's start"; \
	if [ $$flow_ok = 1 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: make stitched"; fi; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "== $$step"; \
	  if [ $$flow_ok = 0 ]; then failed=$$((failed + 1)); echo "step not run, counted as failed: $$step"; \
	  elif bash -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# own checks on the final design, beside the sign-off command, with its extracted corners; each is run, then the
# count is printed
# (the lockstep simulation compares release 1.1's RTL with the present one, at release 1.2's level only; a
# derivative's settings leave it out)
LOCKSTEP_CHECK ?= "sh scripts/lockstep.sh"
OWN_CHECKS = "LEVEL_TOP=$(DESIGN) LEVEL_CHANNELS=$(NUM_CHANNELS) bash scripts/xcheck.sh $(CURDIR)/rtl $(CURDIR)/$(BUILD)/xcheck" \
  $(LOCKSTEP_CHECK) \
  "LEVEL_TOP=$(DESIGN) bash scripts/scan_shift.sh $(FINAL)/6_final.v $(REPORTS)/scan_chains.json $(BUILD)/own_checks/scan_shift_final" \
  "SPEF_DIR=$(SIGNOFF_OUT)/full/parasitics DATABASE=$(FINAL)/6_final.odb REPORT=$(BUILD)/own_checks/transitions/6_final.rpt \
    openroad -no_init -no_splash -exit scripts/check_transitions.tcl" \
  "$(OPENROAD_PYTHON) scripts/check_clock_trunks.py $(FINAL)/6_final.odb --design $(DESIGN_FILE) \
    --report $(BUILD)/own_checks/clock_trunks/6_final.rpt" \
  "$(OPENROAD_PYTHON) scripts/check_targets.py --floorplan $(FLOW)/2_floorplan.odb --netlist $(FLOW)/1_synth.v \
    --units $(REPORTS)/synth_units.json --signoff $(ECO_SIGNOFF_CONFIG)"

own-checks: $(FINAL)/6_final.odb
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if bash -c "$$check"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "check failed: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# mutant draw 19 (frequency-program bank 1 written through to its output) against the unit as written, and the
# decoder timing that this rests on, both by k-induction; DRAW19_DECODER_TASK=tight claims one free cycle more than
# the decoder leaves and fails, DRAW19_TASK=unheld drops the decoder hold after an event and fails
DRAW19_DECODER_TASK ?= prove
DRAW19_TASK ?= prove
draw19-proof:
	@mkdir -p build/formal
	cd formal && sby -f -d ../build/formal/draw19_decoder_$(DRAW19_DECODER_TASK) draw19_decoder.sby $(DRAW19_DECODER_TASK)
	cd formal && sby -f -d ../build/formal/draw19_$(DRAW19_TASK) draw19.sby $(DRAW19_TASK)

# every stage from the checkout to the released stream, the clock trunk ECO on it, then the ECO's whole sign-off and
# the own checks on the ECO database
signoff: $(FLOW)/6_final.gds
	$(MAKE) --no-print-directory eco-signoff

# the sign-off's workload power by group and unit, with the registers' toggle rates
power-breakdown: $(FINAL)/6_final.odb
	$(OPENROAD_PYTHON) scripts/power_breakdown.py $(FINAL)/6_final.odb $(SIGNOFF_OUT)/full/power/instances.tsv \
	  --activity $(SIGNOFF_OUT)/full/activity/activity.tcl --out $(SIGNOFF_OUT)/full/power_breakdown.txt

layout-picture: $(FINAL)/6_final.gds
	klayout -zz -r flow/layout_picture.py -rd gds=$(FINAL)/6_final.gds -rd picture=$(LAYOUT_PICTURE) -rd width=1200

# pin order for the neighbours, regenerated from the floorplan and committed
pin-order: $(FLOW)/2_floorplan.odb
	$(OPENROAD_PYTHON) flow/pin_order.py $(FLOW)/2_floorplan.odb $(PIN_ORDER)

# IR feed points where the chip's TopMetal2 straps cross the supply pins, regenerated from the floorplan and committed
IR_FEED_PITCH_UM = 75
power-sources: $(FLOW)/2_floorplan.odb
	$(OPENROAD_PYTHON) flow/power_sources.py $(FLOW)/2_floorplan.odb signoff/$(DESIGN).power.toml $(IR_FEED_PITCH_UM)

# wire estimates fitted to the sign-off's maximum-RC extraction of a routed run, regenerated and committed
RC_RUN ?= $(shell git rev-parse --short HEAD)
layer-rc: $(FLOW)/6_final.odb
	$(OPENROAD_PYTHON) flow/layer_rc.py --database $(FLOW)/6_final.odb \
	  --spef $(SIGNOFF_OUT)/full/parasitics/slow_1p08V_125C.spef --run "$(RC_RUN)" --output $(LAYER_RC)

clean-flow:
	rm -rf $(FLOW)

include flow/back_end.mk
include eco/eco.mk
include flow/views.mk

FORCE:
