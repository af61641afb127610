# Release 1.1 is release 1.0's routed database of each revision before fill, changed by flow/release_1_1/clipped.tcl
# in the change stage, mended where it fails on its extracted parasitics by the change's ECO stage
# (flow/lib/change_eco.tcl), then filled and finished as release 1.0 was. The base stages above and in revb.mk build
# release 1.0 alone (make eco revb-eco, or make final revb-final for its finished databases).
CHANGE_SCRIPT := flow/release_1_1/clipped.tcl
CHANGE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CHANGE_INPUTS_synth := $(CHANGE_RTL) $(DESIGN_JSON) $(SYNTH_SCRIPTS) $(BLOCK_SETUP)
CHANGE_INPUTS_change := $(BLOCK_SETUP) $(BLOCK_LAYOUT) $(BLOCK_SDC) $(CHANGE_SCRIPT) flow/lib/change.tcl \
  flow/lib/change_access.tcl flow/lib/change_route.tcl flow/lib/wires.tcl \
  flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/corners.tcl flow/lib/report.tcl
CHANGE_INPUTS_change_eco := $(BLOCK_SETUP) $(BLOCK_LAYOUT) $(BLOCK_SDC) flow/lib/change_eco.tcl \
  flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/corners.tcl flow/lib/report.tcl
CHANGE_INPUTS_final := $(INPUTS_final)
CHANGE_INPUTS_handoff := $(INPUTS_handoff)
REVB_CHANGE_INPUTS_change := $(CHANGE_INPUTS_change) $(REVB_LAYOUT)
REVB_CHANGE_INPUTS_change_eco := $(BLOCK_SETUP) $(BLOCK_LAYOUT) $(BLOCK_SDC) flow/lib/change_eco.tcl \
  flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/corners.tcl flow/lib/report.tcl
CHANGE_INPUTS_final := $(INPUTS_final) $(REVB_LAYOUT)

$(CHANGE_A)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $(CHANGE_INPUTS_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(CHANGE_B)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $(or $(REVB_CHANGE_INPUTS_$*),$(CHANGE_INPUTS_$*)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: change-synth change change-eco change-final revb-change revb-change-eco revb-change-final
change-synth: $(CHANGE_A)/synth.v
change: $(CHANGE_A)/change.odb
change-eco: $(CHANGE_A)/change_eco.odb
change-final: $(CHANGE_A)/final.odb
revb-change: $(CHANGE_B)/change.odb
revb-change-eco: $(CHANGE_B)/change_eco.odb
revb-change-final: $(CHANGE_B)/final.odb

$(CHANGE_A)/views $(CHANGE_B)/views: | $(BUILD)/views/.done
	@mkdir -p $(@D)
	ln -sfn $(abspath $(BUILD)/views) $@

# release 1.1's RTL, synthesized alone: the sign-off command proves the changed databases against it
$(CHANGE_A)/synth.v: $(CHANGE_A)/stamps/synth.sum | $(CHANGE_A)/views
	@mkdir -p $(CHANGE_A)/synth
	$(call logged,synth,env BUILD_DIR=$(CHANGE_A) yosys -c flow/lib/synth.tcl,$(CHANGE_A))

$(CHANGE_A)/change.odb: $(CHANGE_A)/stamps/change.sum $(BUILD)/eco.odb | $(CHANGE_A)/views
	$(call logged,change,env BUILD_DIR=$(CHANGE_A) CHANGE_BASE=$(BUILD) CHANGE_SCRIPT=$(CHANGE_SCRIPT) \
	  openroad -exit flow/lib/change.tcl,$(CHANGE_A))
	@cat $(CHANGE_A)/reports/change_cells.rpt $(CHANGE_A)/reports/change_timing.rpt $(CHANGE_A)/reports/change_hold.rpt

# the change's ECO stage mends what fails on the change's extracted parasitics (flow/lib/change_eco.tcl)
$(CHANGE_A)/change_eco.odb: $(CHANGE_A)/stamps/change_eco.sum $(CHANGE_A)/change.odb
	$(call logged,change_eco,env BUILD_DIR=$(CHANGE_A) CHANGE_BASE=$(BUILD) openroad -exit flow/lib/change_eco.tcl,$(CHANGE_A))
	@cat $(CHANGE_A)/reports/change_eco.rpt $(CHANGE_A)/reports/change_eco_timing.rpt $(CHANGE_A)/reports/change_eco_hold.rpt

$(CHANGE_A)/final.odb $(CHANGE_A)/final.def $(CHANGE_A)/final.v $(CHANGE_A)/final_physical.v &: \
  $(CHANGE_A)/stamps/final.sum $(CHANGE_A)/change_eco.odb
	$(call logged,finish,env BUILD_DIR=$(CHANGE_A) ROUTE_DB=$(CHANGE_A)/change_eco.odb openroad -exit flow/lib/finish.tcl,$(CHANGE_A))

$(CHANGE_B)/change.odb: $(CHANGE_B)/stamps/change.sum $(REVB_BUILD)/eco.odb | $(CHANGE_B)/views
	$(call logged,change,env BLOCK_LAYOUT=$(REVB_LAYOUT) BUILD_DIR=$(CHANGE_B) CHANGE_BASE=$(REVB_BUILD) \
	  CHANGE_SCRIPT=$(CHANGE_SCRIPT) openroad -exit flow/lib/change.tcl,$(CHANGE_B))
	@cat $(CHANGE_B)/reports/change_cells.rpt $(CHANGE_B)/reports/change_timing.rpt $(CHANGE_B)/reports/change_hold.rpt

$(CHANGE_B)/change_eco.odb: $(CHANGE_B)/stamps/change_eco.sum $(CHANGE_B)/change.odb
	$(call logged,change_eco,env BLOCK_LAYOUT=$(REVB_LAYOUT) BUILD_DIR=$(CHANGE_B) CHANGE_BASE=$(REVB_BUILD) openroad -exit flow/lib/change_eco.tcl,$(CHANGE_B))
	@cat $(CHANGE_B)/reports/change_eco.rpt $(CHANGE_B)/reports/change_eco_timing.rpt $(CHANGE_B)/reports/change_eco_hold.rpt

$(CHANGE_B)/final.odb $(CHANGE_B)/final.def $(CHANGE_B)/final.v $(CHANGE_B)/final_physical.v &: \
  $(CHANGE_B)/stamps/final.sum $(CHANGE_B)/change_eco.odb
	$(call logged,finish,env BLOCK_LAYOUT=$(REVB_LAYOUT) BUILD_DIR=$(CHANGE_B) ROUTE_DB=$(CHANGE_B)/change_eco.odb \
	  openroad -exit flow/lib/finish.tcl,$(CHANGE_B))
