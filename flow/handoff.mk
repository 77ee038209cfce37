# HAND-OFF VIEWS
# make handoff HANDOFF_LEVEL=rre_eco writes the ECO level's views. That level's database, GDS, technology LEF
# and extraction rules come from build/eco/, where the ECO stage writes them.
HANDOFF_LEVEL ?= rre

HANDOFF_ODB_rre := build/flow/final.odb
HANDOFF_GDS_rre := build/flow/final.gds
HANDOFF_TECH_LEF_rre := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_RCX_RULES_rre := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

HANDOFF_ODB_rre_eco := build/eco/final.odb
HANDOFF_GDS_rre_eco := build/eco/final.gds
HANDOFF_TECH_LEF_rre_eco := build/kit/asap7_tech_1x_201209.lef
HANDOFF_RCX_RULES_rre_eco := build/kit/rcx_patterns.rules

HANDOFF_ODB := $(HANDOFF_ODB_$(HANDOFF_LEVEL))
HANDOFF_GDS := $(HANDOFF_GDS_$(HANDOFF_LEVEL))
HANDOFF_TECH_LEF := $(HANDOFF_TECH_LEF_$(HANDOFF_LEVEL))
HANDOFF_RCX_RULES := $(HANDOFF_RCX_RULES_$(HANDOFF_LEVEL))
HANDOFF_DIR := build/handoff/$(HANDOFF_LEVEL)
HANDOFF_VIEW_SDC := $(HANDOFF_DIR)/work/rre_views.sdc

export HANDOFF_ODB HANDOFF_TECH_LEF HANDOFF_RCX_RULES HANDOFF_DIR HANDOFF_VIEW_SDC

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/,rre.lef rre.v rre_pins.csv rre_spares.csv)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rre_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rre_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rre_$(corner).lib)
HANDOFF_FILES := $(HANDOFF_DIR)/rre.gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@grep -h '^handoff:' $(HANDOFF_DIR)/work/*.log
	@ls -l $(HANDOFF_FILES)

$(HANDOFF_DIR)/rre.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLIST, PIN ORDER AND SPARE LIST
$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) $(HANDOFF_TECH_LEF) flow/setup.tcl flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	$(OPENROAD) -log $(HANDOFF_DIR)/work/layout.log flow/handoff_layout.tcl > /dev/null

# PARASITICS
$(HANDOFF_SPEF) &: $(HANDOFF_ODB) $(HANDOFF_TECH_LEF) $(HANDOFF_RCX_RULES) flow/setup.tcl flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_DIR)/work
	$(OPENROAD) -log $(HANDOFF_DIR)/work/spef.log flow/handoff_spef.tcl > /dev/null

# CONSTRAINTS BY MODE
$(HANDOFF_SDC): $(HANDOFF_DIR)/rre_%.sdc: $(HANDOFF_SPEF) $(CONSTRAINTS) flow/setup.tcl flow/util.tcl flow/handoff_sdc.tcl
	HANDOFF_MODE=$* $(OPENROAD) -log $(HANDOFF_DIR)/work/sdc_$*.log flow/handoff_sdc.tcl > /dev/null

# The timing views are written from the func constraints without the port drivers.
$(HANDOFF_VIEW_SDC): $(HANDOFF_DIR)/rre_func.sdc
	grep -v '^set_driving_cell ' $< > $@
	! grep -q set_driving_cell $@

# TIMING VIEWS
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/rre_%.lib: $(HANDOFF_DIR)/rre_%.spef $(HANDOFF_VIEW_SDC) flow/setup.tcl flow/handoff_liberty.tcl
	HANDOFF_CORNER=$* $(OPENROAD) -log $(HANDOFF_DIR)/work/liberty_$*.log flow/handoff_liberty.tcl > /dev/null

SIGNOFF_SCRIPTS += handoff
