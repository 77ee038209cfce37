FLOW_DIR ?= build/flow

.PHONY: checks checks-test four-state-sim four-state-sim-test cell-mix cell-mix-test flow-checks-test

checks: four-state-sim cell-mix
checks-test: four-state-sim-test cell-mix-test flow-checks-test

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

# FLOW CHECK CASES
flow-checks-test: $(FLOW_DIR)/place.odb
	tests/flow_checks_cases.sh
