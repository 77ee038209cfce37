FLOW_DIR ?= build/flow

.PHONY: measure cell-classes cell-classes-test hold-classes hold-classes-test clock-arrivals clock-arrivals-test \
	power-signoff power-groups power-groups-test recovery-targets recovery-targets-test

# The measurements read a database that is already built and never start the flow for it, so that they run
# as well on a copied database. MEASURE_STAGE names it: final, or an earlier stage such as groute or cts.
MEASURE_STAGE ?= final
MEASURE_ODB = $(FLOW_DIR)/$(MEASURE_STAGE).odb
MEASURE_THREADS ?= 2
MEASURE_OPENROAD = timeout 3600 openroad -no_init -exit -threads $(MEASURE_THREADS)
SPARE_PREFIX ?= spare_
export MEASURE_THREADS SPARE_PREFIX

measure: cell-classes hold-classes clock-arrivals

# CELLS BY CLASS
cell-classes:
	MEASURE_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/cell_classes.tcl > $(FLOW_DIR)/cell_classes_$(MEASURE_STAGE).log 2>&1 \
	  || { grep -E 'FAIL|Error|no class' $(FLOW_DIR)/cell_classes_$(MEASURE_STAGE).log | head -25; exit 1; }
	@grep '^cell_classes:' $(FLOW_DIR)/cell_classes_$(MEASURE_STAGE).log

cell-classes-test:
	tests/cell_classes_cases.sh $(MEASURE_STAGE)

# HOLD CELLS BY PATH
hold-classes:
	MEASURE_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) scripts/hold_classes.tcl > $(FLOW_DIR)/hold_classes_$(MEASURE_STAGE).log 2>&1 \
	  || { grep -E 'FAIL|Error' $(FLOW_DIR)/hold_classes_$(MEASURE_STAGE).log | head -5; exit 1; }
	@grep '^hold_classes:' $(FLOW_DIR)/hold_classes_$(MEASURE_STAGE).log

hold-classes-test:
	tests/hold_classes_cases.sh $(MEASURE_STAGE)

# CLOCK ARRIVAL AT EACH CORNER
# scripts/clock_report.tcl once a corner (SS, TT, FF); the two-corner report of the flow stays as it is.
clock-arrivals:
	scripts/clock_arrivals.sh $(MEASURE_STAGE)

clock-arrivals-test:
	tests/clock_arrivals_cases.sh $(MEASURE_STAGE)

# POWER BY CLASS
# The sign-off figure is broken down from the table of the command's own power check, which a whole sign-off
# run leaves in build/signoff/rre and power-signoff writes alone (about 8 minutes). The check judges the
# database that signoff/rre.toml names, so MEASURE_STAGE must be that one (final); any other fails the join.
POWER_RUN ?= build/signoff/rre

power-signoff:
	signoff run signoff/rre.toml --only power --out $(POWER_RUN) -j $(MEASURE_THREADS)

power-groups: cell-classes
	scripts/power_groups.sh $(MEASURE_STAGE) $(POWER_RUN)

power-groups-test:
	tests/power_groups_cases.sh $(MEASURE_STAGE) $(POWER_RUN)

# RELEASE 1.1 TARGETS
# Hold cells, cells without spares and the mean clk register arrival at each corner on the final database,
# from the two reports above.
recovery-targets:
	$(MAKE) --no-print-directory MEASURE_STAGE=final cell-classes clock-arrivals
	scripts/recovery_targets.sh $(FLOW_DIR)/reports/cell_classes_final.tsv $(FLOW_DIR)/reports/clock_arrivals_final.tsv

recovery-targets-test:
	tests/recovery_targets_cases.sh
