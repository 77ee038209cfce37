FLOW_DIR ?= build/flow

.PHONY: placement-png checks checks-test four-state-sim four-state-sim-test cell-mix cell-mix-test flow-checks-test \
	latency-bound latency-bound-test scan-spares-test check-changes-test

checks: four-state-sim cell-mix
checks-test: four-state-sim-test cell-mix-test flow-checks-test check-changes-test

# FOUR-STATE SIMULATION
four-state-sim:
	scripts/four_state_sim.sh

four-state-sim-test:
	tests/four_state_sim_cases.sh

# CELL COUNT AND SLVT SHARE
cell-mix: $(FLOW_DIR)/place.odb
	scripts/cell_mix.sh

cell-mix-test:
	tests/cell_mix_cases.sh

# STAGING READ TO RESPONSE PORT
latency-bound:
	scripts/latency_bound.sh

latency-bound-test:
	tests/latency_bound_cases.sh

# CHANGED-INSTANCE LIST AGAINST A DATABASE
# The cases that need no ECO run, on the placed database.
check-changes-test: $(FLOW_DIR)/place.odb
	tests/check_changes_cases.sh $(FLOW_DIR)/place.odb

# FLOW CHECK CASES
flow-checks-test: $(FLOW_DIR)/place.odb
	tests/flow_checks_cases.sh

# SPARE FLOPS AGAINST THE CHAIN STITCHING AND REORDER
scan-spares-test: $(FLOW_DIR)/place.odb $(FLOW_DIR)/scan.odb
	tests/scan_spares_cases.sh

# PLACEMENT PICTURE
placement-png: $(FLOW_DIR)/place.odb flow/placement_png.py
	echo "read_db $(FLOW_DIR)/place.odb; write_def $(FLOW_DIR)/place.def; exit" > $(FLOW_DIR)/write_def.tcl
	openroad -no_init -exit $(FLOW_DIR)/write_def.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(FLOW_DIR)/place.def -rd out=$(FLOW_DIR)/reports/placement.png \
	  -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -r flow/placement_png.py
