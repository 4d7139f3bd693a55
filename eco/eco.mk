# Clock trunk ECO: a metal-only change on the released routed database (build/flow/6_final.*), written into its own
# folder. Each stage reruns when the content of its inputs changes. The ECO's stages have no make prerequisite on
# the flow, so that eco-signoff works from an existing released database; signoff builds the flow first.

ECO = $(BUILD)/eco
# the thread count is pinned: the router's result repeats exactly at a fixed count
ECO_THREADS = 8
# rounds of the scratch routing: each frees the neighbours named in the last one's violations, or keeps a changed
# net off a spot where it left the trunk rule (run 31: 41, 26, 15, 6, 7 and 2 violations in six rounds; 64 router
# iterations a round in place of 20 still left 34 in its first)
ECO_ROUNDS = 10
ECO_END_ITERATION = 20
ECO_SIGNOFF_CONFIG = signoff/eco/$(DESIGN).toml
ECO_OPENROAD_PYTHON = openroad -python -no_splash -threads $(ECO_THREADS) -exit

.PHONY: eco-build eco-signoff
eco-build: $(ECO)/6_final.gds $(ECO)/misses_after.json $(ECO)/record.txt

$(ECO)/.misses.stamp: FORCE
	@$(STAMP) $@ --files eco/misses.py eco/trunk_misses.py scripts/check_clock_trunks.py $(FLOW)/6_final.odb $(DESIGN_FILE) \
	  $(SLOW_LIB) $(TECH_LEF)

$(ECO)/misses_before.json: $(ECO)/.misses.stamp
	@mkdir -p $(ECO)/logs
	$(ECO_OPENROAD_PYTHON) eco/misses.py $(FLOW)/6_final.odb --out $@ > $(ECO)/logs/1_misses.log 2>&1 \
	  || { tail -20 $(ECO)/logs/1_misses.log; exit 1; }
	@grep "^misses:" $(ECO)/logs/1_misses.log

$(ECO)/.route.stamp: $(ECO)/misses_before.json FORCE
	@$(STAMP) $@ --files eco/route_rounds.py eco/scratch_route.py eco/misses.py eco/trunk_misses.py scripts/check_clock_trunks.py \
	  $(FLOW)/6_final.def $(FLOW)/6_final.odb $(ECO)/misses_before.json $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --values "THREADS=$(ECO_THREADS)" "ROUNDS=$(ECO_ROUNDS) $(ECO_END_ITERATION)"

$(ECO)/scratch.odb: $(ECO)/.route.stamp
	@mkdir -p $(ECO)/logs
	THREADS=$(ECO_THREADS) python3 eco/route_rounds.py --def $(FLOW)/6_final.def --misses $(ECO)/misses_before.json \
	  --released $(FLOW)/6_final.odb \
	  --work $(ECO)/rounds --out $@ --rounds $(ECO_ROUNDS) --end-iteration $(ECO_END_ITERATION) \
	  > $(ECO)/logs/2_route.log 2>&1 || { tail -20 $(ECO)/logs/2_route.log; exit 1; }
	@grep "^route_rounds:" $(ECO)/logs/2_route.log

$(ECO)/.splice.stamp: $(ECO)/scratch.odb FORCE
	@$(STAMP) $@ --files eco/splice.py eco/finish.tcl eco/second_pass.py eco/write_def.py eco/drc_nets.py eco/route_rounds.py \
	  eco/scratch_route.py eco/misses.py eco/trunk_misses.py scripts/check_clock_trunks.py $(FLOW)/6_final.odb \
	  $(FLOW)/6_final.sdc $(ECO)/scratch.odb $(ECO)/scratch.changed.txt --values "FILL=$(FILL_CELLS)" \
	  "THREADS=$(ECO_THREADS)" "ROUNDS=$(ECO_ROUNDS) $(ECO_END_ITERATION)"

# the first pass spliced, then the second pass on what it left (eco/second_pass.py), then the final database
$(ECO)/6_final.odb: $(ECO)/.splice.stamp
	$(ECO_OPENROAD_PYTHON) eco/splice.py $(FLOW)/6_final.odb $(ECO)/scratch.odb $(ECO)/scratch.changed.txt \
	  --out $(ECO)/5_spliced.odb > $(ECO)/logs/3_splice.log 2>&1 || { tail -20 $(ECO)/logs/3_splice.log; exit 1; }
	@grep "^splice:" $(ECO)/logs/3_splice.log
	@rm -rf $(ECO)/pass2
	THREADS=$(ECO_THREADS) python3 eco/second_pass.py --spliced $(ECO)/5_spliced.odb --released $(FLOW)/6_final.odb \
	  --changed $(ECO)/scratch.changed.txt \
	  --work $(ECO)/pass2 --out $(ECO)/5_pass2.odb --rounds $(ECO_ROUNDS) --end-iteration $(ECO_END_ITERATION) \
	  > $(ECO)/logs/3_pass2.log 2>&1 || { tail -20 $(ECO)/logs/3_pass2.log; exit 1; }
	@grep -E "^(eco_pass2|route_rounds|splice):" $(ECO)/logs/3_pass2.log
	@mkdir -p $(ECO)/reports
	ECO_DIR=$(ECO) RELEASE_DIR=$(FLOW) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit eco/finish.tcl \
	  > $(ECO)/logs/4_finish.log 2>&1 || { tail -20 $(ECO)/logs/4_finish.log; exit 1; }
	@grep "^eco_finish:" $(ECO)/logs/4_finish.log

$(ECO)/misses_after.json: $(ECO)/6_final.odb eco/misses.py
	$(ECO_OPENROAD_PYTHON) eco/misses.py $(ECO)/6_final.odb --out $@ > $(ECO)/logs/5_misses.log 2>&1 \
	  || { tail -20 $(ECO)/logs/5_misses.log; exit 1; }
	@grep "^misses:" $(ECO)/logs/5_misses.log

# the ECO's rounds, the nets it routed with what freed each, and the pairs routed apart
$(ECO)/record.txt: $(ECO)/6_final.odb scripts/eco_record.py
	python3 scripts/eco_record.py --misses $(ECO)/misses_before.json --first $(ECO)/scratch.rounds.json \
	  --second $(ECO)/pass2/pass2.json > $@.tmp && mv $@.tmp $@
	@tail -1 $@

$(ECO)/.gds.stamp: $(ECO)/6_final.odb FORCE
	@$(STAMP) $@ --files flow/stream_gds.py $(ECO)/6_final.def $(KLAYOUT_TECH) $(GDS_FILES)

$(ECO)/6_final.gds: $(ECO)/.gds.stamp
	FLOW_DIR=$(ECO) klayout -zz -r flow/stream_gds.py > $(ECO)/logs/6_gds.log 2>&1 || { tail -30 $(ECO)/logs/6_gds.log; exit 1; }
	@grep -E "^gds:" $(ECO)/logs/6_gds.log

# the ECO's sign-off and the own checks on the ECO database, from an existing released database
# Both run whatever the other gives, and the target fails if either failed.
eco-signoff: eco-build
	@signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT)/full; signoff_status=$$?; \
	$(MAKE) --no-print-directory own-checks; checks_status=$$?; \
	echo "eco-signoff: signoff exit $$signoff_status, own checks exit $$checks_status"; \
	test $$signoff_status -eq 0 && test $$checks_status -eq 0
