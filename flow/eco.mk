KIT_UPDATE_DIR := build/kit
KIT_UPDATE := $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/banned_cells.tcl $(KIT_UPDATE_DIR)/setRC.tcl \
	$(KIT_UPDATE_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef

ECO_DIR := build/eco
ECO_START ?= $(FLOW_DIR)/final.odb
ECO_START_SPEF ?= $(FLOW_DIR)/final.spef
# Thread counts are pinned, as for rre, so that a rebuild repeats a recorded run. The repair sessions are
# mostly serial; the router runs under HEAVY_LOCK (flow/Makefile.inc), so no sign-off run shares the machine's memory
# with it.
ECO_THREADS := 3
ECO_ROUTE_THREADS := 8
ECO_SETUP := $(FLOW_SETUP) flow/corners.tcl flow/eco_setup.tcl $(KIT_UPDATE) $(CONSTRAINTS)

# Each stage hangs on a digest of its inputs' content, as the stages of rre do, so that a new checkout
# over an existing build/ reruns only what changed.
define eco_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: kit-update kit-update-test eco eco-route eco-gds eco-timing eco-changes eco-banned eco-banned-test \
	eco-handoff eco-signoff eco-cell-mix eco-check-floorplan eco-scan-shift eco-check-changes eco-check-changes-test

# KIT UPDATE
kit-update: $(KIT_UPDATE)

$(KIT_UPDATE_DIR)/kit.digest: FORCE
	$(call eco_digest,scripts/kit_update.py)

$(KIT_UPDATE) &: $(KIT_UPDATE_DIR)/kit.digest
	python3 scripts/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(KIT_UPDATE_DIR)

kit-update-test:
	tests/kit_update_cases.sh

# SWAP, TIMING, REPAIR AND ROUTE, IN ROUNDS
# flow/eco_rounds.sh: each round times and repairs at SS (setup and slew; the first round also swaps the
# banned cells), then hold at TT and FF, and at SS once more for what their buffers cost, routes the
# changed nets again, checks antennas, fills and writes the views at the new capacitance. A later round
# starts from the extraction of the earlier route. ECO_ROUTE_END_ITER caps the router's iterations.
ECO_ROUNDS := 2
ECO_ROUTE_END_ITER ?=
export ECO_ROUTE_END_ITER
ECO_SCRIPTS := flow/eco_rounds.sh flow/eco_extract.tcl flow/eco.tcl flow/eco_corner.tcl flow/slew_patch.tcl flow/eco_route.tcl \
	flow/eco_route.sh

eco eco-route: $(ECO_DIR)/final.odb

$(ECO_DIR)/route.settings: FORCE
	@mkdir -p $(@D)
	@echo "threads $(ECO_THREADS) $(ECO_ROUTE_THREADS) rounds $(ECO_ROUNDS) end_iteration $(ECO_ROUTE_END_ITER)" > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_DIR)/eco.digest: $(ECO_START) $(KIT_UPDATE) $(ECO_DIR)/route.settings $(FLOW_SETTINGS) FORCE
	$(call eco_digest,$(ECO_START) $(ECO_DIR)/route.settings $(ECO_SETUP) $(ECO_SCRIPTS))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/changed_instances.tsv &: \
		$(ECO_DIR)/eco.digest
	flow/eco_rounds.sh $(ECO_THREADS) $(ECO_ROUTE_THREADS) $(ECO_ROUNDS) > $(ECO_DIR)/eco.out 2>&1 \
	  || { tail -30 $(ECO_DIR)/eco.out; exit 1; }
	@grep '^eco:' $(ECO_DIR)/eco.out

# The committed list of changed instances.
eco-changes: $(ECO_DIR)/changed_instances.tsv
	cp $< eco/changed_instances.tsv

# GDS
eco-gds: $(ECO_DIR)/final.gds

ECO_LEFS := $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef $(filter-out %/asap7_tech_1x_201209.lef,$(KIT_LEFS))

$(ECO_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt $(KIT_UPDATE)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_LEFS) --reference-dir $(ECO_DIR)

# The SRAMs have no layout in the kit, so they stay empty cells in the stream, as for rre.
$(ECO_DIR)/gds.digest: $(ECO_DIR)/final.def $(ECO_DIR)/klayout.lyt FORCE
	$(call eco_digest,$(ECO_DIR)/final.def $(ECO_DIR)/klayout.lyt)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.digest
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rre -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail $(ECO_DIR)/gds.log; exit 1; }

# TIMING BY MODE AND CORNER
# The frozen layout at the kit's and at the new capacitance, the swapped one before repair, the repaired
# one of the first round before its detailed route (changed nets estimated), and the ECO's result.
define eco_timing_rule
$(ECO_DIR)/reports/timing_$(1)_$(4)_$(5).txt: $(2) $(3) $(ECO_SETUP) flow/eco_timing.tcl
	@mkdir -p $(ECO_DIR)/reports
	ECO_TIMING_LABEL=$(1) ECO_TIMING_MODE=$(4) ECO_TIMING_CORNER=$(5) ECO_TIMING_ODB=$(2) ECO_TIMING_SPEF=$(3) \
	  ECO_TIMING_ESTIMATE=$(if $(filter repaired,$(1)),1,0) ECO_DIR=$(ECO_DIR)/round1 ECO_TIMING_REPORTS=$(ECO_DIR)/reports \
	  openroad -no_init -exit -threads 1 -log $(ECO_DIR)/timing_$(1)_$(4)_$(5).log flow/eco_timing.tcl > /dev/null
ECO_TIMING += $(ECO_DIR)/reports/timing_$(1)_$(4)_$(5).txt
endef

ECO_TIMING :=
$(foreach mode,func shift,$(foreach corner,SS TT FF, \
  $(eval $(call eco_timing_rule,frozen_kit,$(ECO_START),$(ECO_START_SPEF),$(mode),$(corner))) \
  $(eval $(call eco_timing_rule,frozen,$(ECO_START),$(ECO_DIR)/round1/start.spef,$(mode),$(corner))) \
  $(eval $(call eco_timing_rule,swapped,$(ECO_DIR)/round1/swapped.odb,$(ECO_DIR)/round1/start.spef,$(mode),$(corner))) \
  $(eval $(call eco_timing_rule,repaired,$(ECO_DIR)/round1/eco.odb,$(ECO_DIR)/round1/start.spef,$(mode),$(corner))) \
  $(eval $(call eco_timing_rule,final,$(ECO_DIR)/final.odb,$(ECO_DIR)/final.spef,$(mode),$(corner)))))

# Each session takes about 2 GB and mostly one core; make -j3 runs three at once.
eco-timing: $(ECO_TIMING)
	@cat $(ECO_TIMING)

# NO BANNED CELL
eco-banned: $(ECO_DIR)/final.odb $(KIT_UPDATE)
	scripts/check_banned.sh $(ECO_DIR)/final.odb $(KIT_UPDATE_DIR)/banned_cells.txt

eco-banned-test: $(ECO_DIR)/final.odb $(KIT_UPDATE)
	tests/check_banned_cases.sh $(ECO_DIR)/final.odb

# CHANGED INSTANCES AS BUILT
eco-check-changes: $(ECO_DIR)/final.odb $(ECO_DIR)/changed_instances.tsv
	scripts/check_changes.sh $(ECO_DIR)/final.odb $(ECO_DIR)/changed_instances.tsv

eco-check-changes-test: $(ECO_DIR)/final.odb $(ECO_DIR)/changed_instances.tsv
	tests/check_changes_cases.sh $(ECO_DIR)/final.odb $(ECO_DIR)/changed_instances.tsv

# SIGN-OFF
# The command's run on rre_eco, then the project's own checks on the ECO database; every one runs even after a
# failure. The level's pin order is built first, since the run compares it with the committed one of rre.
ECO_SIGNOFF_SCRIPTS := kit-update-test eco-banned eco-banned-test eco-check-changes eco-check-changes-test eco-cell-mix \
	eco-check-floorplan eco-scan-shift eco-handoff

eco-signoff: $(FLOW_DIR)/synth.v $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(KIT_UPDATE)
	@$(MAKE) --no-print-directory HANDOFF_LEVEL=rre_eco build/handoff/rre_eco/rre_pins.csv
	@{ flock $(HEAVY_LOCK) signoff run signoff/rre_eco.toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS); \
	  echo $$? > $(ECO_DIR)/signoff.status; } 2>&1 | tee $(ECO_DIR)/signoff.out
	@rm -f $(ECO_DIR)/scripts.failed; touch $(ECO_DIR)/scripts.failed
	@for check in $(ECO_SIGNOFF_SCRIPTS); do \
	  flock $(SCRIPTS_LOCK) $(MAKE) --no-print-directory $$check \
	    || { echo "FAIL $$check"; echo $$check >> $(ECO_DIR)/scripts.failed; }; \
	done
	@scripts/verdict.sh rre_eco $(ECO_DIR) "$(ECO_SIGNOFF_SCRIPTS)"

eco-handoff:
	$(MAKE) --no-print-directory HANDOFF_LEVEL=rre_eco handoff

# BOTH LEVELS
# The ECO needs only rre's final database, so once rre's inputs are built the ECO level is built and judged
# in a make of its own beside rre's sign-off run, its lines marked [rre_eco]. Were both makes to start with
# rre unbuilt, they would build the same stages at once, so a failed rre build leaves the levels one after
# the other. Each level is judged even when the other fails; the verdicts come last, one line a level.
signoff:
	@rm -f $(addprefix $(FLOW_DIR)/,signoff.status signoff.out scripts.failed) \
	  $(addprefix $(ECO_DIR)/,signoff.status signoff.out scripts.failed)
	@mkdir -p build
	-@if $(MAKE) --no-print-directory $(SIGNOFF_RRE_INPUTS); then \
	  { $(MAKE) --no-print-directory eco-signoff 2>&1 | sed -u 's/^/[rre_eco] /'; } & \
	  $(MAKE) --no-print-directory signoff-rre; \
	  wait; \
	else \
	  $(MAKE) --no-print-directory signoff-rre; \
	  $(MAKE) --no-print-directory eco-signoff; \
	fi
	@scripts/verdict.sh rre $(FLOW_DIR) "$(SIGNOFF_SCRIPTS)"; rre=$$?; \
	scripts/verdict.sh rre_eco $(ECO_DIR) "$(ECO_SIGNOFF_SCRIPTS)"; eco=$$?; \
	[ $$rre -eq 0 ] && [ $$eco -eq 0 ]

eco-cell-mix: $(ECO_DIR)/final.odb
	scripts/cell_mix.sh $(ECO_DIR)/final.odb

eco-check-floorplan: $(ECO_DIR)/final.odb
	CHECK_ODB=$(ECO_DIR)/final.odb $(OPENROAD) -log $(ECO_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null

eco-scan-shift: $(ECO_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.txt
	scripts/scan_shift.sh $(ECO_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.txt
