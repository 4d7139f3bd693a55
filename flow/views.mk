# hand-off views, from the final database (FINAL, the clock trunk ECO's) and the sign-off's extracted corners

VIEWS = $(FINAL)/views
VIEWS_SPEF_DIR ?= $(SIGNOFF_OUT)/full/parasitics
VIEWS_THREADS ?= 1
VIEWS_OPENROAD = THREADS=$(VIEWS_THREADS) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_PYTHON = THREADS=$(VIEWS_THREADS) openroad -python -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef)
VIEWS_SCRIPTS = flow/views.mk flow/common.tcl

VIEWS_LIBERTY = $(VIEWS)/lib/$(DESIGN)_slow_1p08V_125C_aged.lib $(VIEWS)/lib/$(DESIGN)_slow_1p08V_125C_fresh.lib \
  $(VIEWS)/lib/$(DESIGN)_typ_1p20V_25C.lib $(VIEWS)/lib/$(DESIGN)_fast_1p32V_m40C.lib
VIEWS_SDC = $(foreach mode,func func_fresh shift shift_fresh,$(VIEWS)/sdc/$(mode).sdc)
VIEWS_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS_LIBERTY) $(VIEWS_SDC) \
  $(VIEWS)/netlist/$(DESIGN)_scan.v $(VIEWS)/netlist/$(DESIGN)_final.v \
  $(VIEWS)/spef/$(DESIGN)_slow_1p08V_125C_max_rc.spef $(VIEWS)/spef/$(DESIGN)_fast_1p32V_m40C_min_rc.spef
# reports whose checks may fail; each keeps its output and exit status, and the views target fails after them
VIEWS_RECORDS = $(VIEWS)/pin_order.log $(VIEWS)/scan_chains.log $(VIEWS)/clock_trunks.log $(VIEWS)/transitions.log

.PHONY: views view-checks
.SECONDARY: $(VIEWS_SDC) $(VIEWS)/lib/func_model.sdc $(VIEWS)/lib/func_fresh_model.sdc

views: $(VIEWS_FILES) $(VIEWS_RECORDS)
	@python3 flow/views/summary.py $(VIEWS) $(VIEWS_FILES) --records $(VIEWS_RECORDS) | tee $(VIEWS)/summary.txt

# a command's output and exit status, kept whether it passes or not
define view_record
	@mkdir -p $(VIEWS)
	@{ $(2); } > $(1).tmp 2>&1; status=$$?; echo "exit status $$status" >> $(1).tmp; mv $(1).tmp $(1); \
	  tail -n 2 $(1) | head -n 1; test $$status -eq 0 || echo "views: $(notdir $(1)) records a failure (exit $$status)"
endef

# stream
$(VIEWS)/$(DESIGN).gds: $(FINAL)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# abstract
$(VIEWS)/work/abstract_raw.lef: $(FINAL)/6_final.odb flow/views/abstract.tcl
	@mkdir -p $(VIEWS)/work $(VIEWS)/logs
	VIEW_DATABASE=$< VIEW_OUT=$@ $(VIEWS_OPENROAD) flow/views/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/abstract.log; exit 1; }

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/work/abstract_raw.lef flow/views/abstract_lef.py
	$(VIEWS_PYTHON) flow/views/abstract_lef.py $(FINAL)/6_final.odb $< $@ > $(VIEWS)/logs/abstract_lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/abstract_lef.log; exit 1; }
	@grep "^abstract:" $(VIEWS)/logs/abstract_lef.log

# constraints of each mode as the chip applies them, written at the slow corner
$(VIEWS)/sdc/%.sdc: $(FINAL)/6_final.odb $(VIEWS_SPEF) $(SDC_FILES) $(TIGHTEN)/tighten.json flow/views/sdc.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS)/sdc $(VIEWS)/logs
	VIEW_DATABASE=$< VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEW_CORNER=slow_1p08V_125C VIEW_MODE=$(firstword $(subst _, ,$*)) \
	  VIEW_AGING=$(if $(findstring _fresh,$*),0,1) VIEW_OUT=$@ $(VIEWS_OPENROAD) flow/views/sdc.tcl \
	  > $(VIEWS)/logs/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/sdc_$*.log; exit 1; }

# Liberty, one session for each corner; the model's constraints leave out the driving cell, which write_timing_model
# would count into every arc
$(VIEWS)/lib/%_model.sdc: $(VIEWS)/sdc/%.sdc
	@mkdir -p $(VIEWS)/lib
	grep -v '^set_driving_cell ' $< > $@.tmp
	! grep -q driving $@.tmp
	mv $@.tmp $@

define view_liberty
$(VIEWS)/lib/$(DESIGN)_$(1).lib: $(VIEWS)/lib/$(3)_model.sdc $(FINAL)/6_final.odb $(VIEWS_SPEF) flow/views/liberty.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS)/logs
	VIEW_DATABASE=$(FINAL)/6_final.odb VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEW_CORNER=$(2) VIEW_SDC=$$< VIEW_OUT=$$@ \
	  $(VIEWS_OPENROAD) flow/views/liberty.tcl > $(VIEWS)/logs/liberty_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/liberty_$(1).log; exit 1; }
endef
$(eval $(call view_liberty,slow_1p08V_125C_aged,slow_1p08V_125C,func))
$(eval $(call view_liberty,slow_1p08V_125C_fresh,slow_1p08V_125C,func_fresh))
$(eval $(call view_liberty,typ_1p20V_25C,typ_1p20V_25C,func))
$(eval $(call view_liberty,fast_1p32V_m40C,fast_1p32V_m40C,func))

# netlists: after scan stitching, which is the first netlist with the scan flip-flops and chains, and the final one
$(VIEWS)/netlist/$(DESIGN)_scan.v: $(FLOW)/3_2_stitched.odb flow/views/netlist.tcl
	@mkdir -p $(VIEWS)/netlist $(VIEWS)/logs
	VIEW_DATABASE=$< VIEW_OUT=$@ $(VIEWS_OPENROAD) flow/views/netlist.tcl > $(VIEWS)/logs/netlist_scan.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/netlist_scan.log; exit 1; }

$(VIEWS)/netlist/$(DESIGN)_final.v: $(FINAL)/6_final.v
	@mkdir -p $(VIEWS)/netlist
	cp $< $@

# parasitics at maximum and minimum RC
$(VIEWS)/spef/$(DESIGN)_slow_1p08V_125C_max_rc.spef: $(VIEWS_SPEF_DIR)/slow_1p08V_125C.spef
	@mkdir -p $(VIEWS)/spef
	cp $< $@

$(VIEWS)/spef/$(DESIGN)_fast_1p32V_m40C_min_rc.spef: $(VIEWS_SPEF_DIR)/fast_1p32V_m40C.spef
	@mkdir -p $(VIEWS)/spef
	cp $< $@

# pin order for the neighbours from the routed pins, against the committed file
$(VIEWS)/pin_order.log: $(FINAL)/6_final.odb $(PIN_ORDER) flow/views/pin_order.py
	$(call view_record,$@,$(VIEWS_PYTHON) flow/views/pin_order.py $(FINAL)/6_final.odb $(PIN_ORDER) $(VIEWS))

# scan chains as stitched, traced through the routed database
$(VIEWS)/scan_chains.log: $(FINAL)/6_final.odb $(REPORTS)/scan_chains.json flow/views/scan_chains.py
	$(call view_record,$@,$(VIEWS_PYTHON) flow/views/scan_chains.py $(FINAL)/6_final.odb $(REPORTS)/scan_chains.json \
	  $(VIEWS)/scan_chains.txt)

# clock trunk report and transition results, measured on the routed design
$(VIEWS)/clock_trunks.log: $(FINAL)/6_final.odb scripts/check_clock_trunks.py
	$(call view_record,$@,$(VIEWS_PYTHON) scripts/check_clock_trunks.py $(FINAL)/6_final.odb --design $(DESIGN_FILE) \
	  --report $(abspath $(VIEWS))/clock_trunks.rpt)

# the check runs its three corners side by side, one thread each
$(VIEWS)/transitions.log: $(FINAL)/6_final.odb $(VIEWS_SPEF) scripts/check_transitions.tcl
	$(call view_record,$@,SPEF_DIR=$(abspath $(VIEWS_SPEF_DIR)) DATABASE=$(abspath $(FINAL))/6_final.odb \
	  REPORT=$(abspath $(VIEWS))/transitions.rpt openroad -no_init -no_splash -exit scripts/check_transitions.tcl)

# own checks of the views
view-checks: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(VIEWS_LIBERTY) $(VIEWS)/lib/func_model.sdc \
  $(VIEWS)/lib/func_fresh_model.sdc
	@passed=0; failed=0; \
	for check in "$(PYTHON_EXE) scripts/check_lef.py $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).gds $(PIN_ORDER) \
	    --map $(KLAYOUT_MAP)" \
	  "python3 scripts/check_liberty.py --views $(VIEWS) --netlist $(FINAL)/6_final.v --spef-dir $(VIEWS_SPEF_DIR) \
	    --threads $(VIEWS_THREADS)"; do \
	  echo "== $$check"; \
	  if bash -c "$$check"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "check failed: $$check"; fi; \
	done; \
	echo "view checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
