KIT_UPDATE_DIR := build/kit
KIT_UPDATE := $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_DIR)/banned_cells.tcl $(KIT_UPDATE_DIR)/setRC.tcl \
	$(KIT_UPDATE_DIR)/rcx_patterns.rules $(KIT_UPDATE_DIR)/asap7_tech_1x_201209.lef

.PHONY: kit-update kit-update-test

# KIT UPDATE
kit-update: $(KIT_UPDATE)

$(KIT_UPDATE) &: scripts/kit_update.py
	python3 scripts/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(KIT_UPDATE_DIR)

kit-update-test:
	tests/kit_update_cases.sh
