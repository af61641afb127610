SHELL := /bin/bash
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/channel_tracker/config.mk

DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
# release 1.1's changed databases of A and B, which sign-off and the project's checks judge
CHANGE_A := build/$(DESIGN)_1_1
CHANGE_B := build/$(DESIGN)_revb_1_1
CHECKED ?= $(CHANGE_A)
# The base stages build release 1.0 from its own sources, the six changed modules kept in flow/release_1_0, so
# that release 1.1's change edits release 1.0's databases (doc/release_1_1.rst).
BASE_JSON := flow/release_1_0/design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BASE_JSON)"))["files"]))')
SYNTH_SCRIPTS := flow/lib/synth.tcl flow/lib/libraries.tcl
LAYOUT_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/lib/units.tcl
PLACE_SCRIPTS := $(LAYOUT_SCRIPTS) flow/lib/place.tcl flow/lib/report.tcl
CTS_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/scan.tcl flow/lib/corners.tcl flow/lib/clock.tcl flow/lib/report.tcl flow/lib/cts.tcl flow/channel_tracker/clock.tcl
GROUTE_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/corners.tcl flow/lib/report.tcl flow/lib/groute.tcl
ROUTE_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/corners.tcl flow/lib/report.tcl flow/lib/route.tcl
ECO_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/corners.tcl flow/lib/report.tcl flow/lib/clock.tcl flow/lib/eco.tcl
FINISH_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/finish.tcl
HANDOFF_SCRIPTS := flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/handoff.tcl
CORNERS := SS TT FF
MODES := func shift
KIT := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
# the kit has no layout of the SRAMs, so they stay empty cells in the GDS
EMPTY_CELLS := ^($(shell echo $(MACROS) | tr ' ' '|'))$$
TOOL_ENV := BLOCK_SETUP=$(BLOCK_SETUP) BLOCK_LAYOUT=$(BLOCK_LAYOUT) BUILD_DIR=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) TMPDIR=/tmp

# runs a tool with its log under the build (or under the folder given third), and shows the log's end when the
# tool fails
define logged
@mkdir -p $(or $(3),$(BUILD))/logs $(or $(3),$(BUILD))/reports
@echo "$(1): log in $(or $(3),$(BUILD))/logs/$(1).log"
@$(TOOL_ENV) $(2) > $(or $(3),$(BUILD))/logs/$(1).log 2>&1 || { tail -n 30 $(or $(3),$(BUILD))/logs/$(1).log; exit 1; }
endef

# A stage reruns when what its scripts, settings or sources contain changes, not their dates, because a fresh
# checkout dates every file anew. Each stamp holds the checksums of one stage's inputs and is rewritten only when
# one of them differs, and the stage's database depends on the stamp and on the database before it.
STAMPS := $(BUILD)/stamps
INPUTS_views := flow/lib/views.tcl
INPUTS_synth := $(RTL) $(BASE_JSON) $(SYNTH_SCRIPTS) $(BLOCK_SETUP)
INPUTS_floorplan := $(BLOCK_SCRIPTS) $(LAYOUT_SCRIPTS)
INPUTS_place := $(BLOCK_SETUP) $(BLOCK_LAYOUT) $(BLOCK_SDC) $(PLACE_SCRIPTS)
INPUTS_cts := $(BLOCK_SETUP) $(BLOCK_SDC) $(CTS_SCRIPTS)
INPUTS_groute := $(BLOCK_SETUP) $(BLOCK_SDC) $(GROUTE_SCRIPTS)
INPUTS_route := $(BLOCK_SETUP) $(BLOCK_SDC) $(ROUTE_SCRIPTS)
INPUTS_eco := $(BLOCK_SETUP) $(BLOCK_SDC) $(ECO_SCRIPTS)
INPUTS_final := $(BLOCK_SETUP) $(BLOCK_LAYOUT) $(BLOCK_SDC) $(FINISH_SCRIPTS)
INPUTS_handoff := constraints/channel_tracker_views.sdc $(BLOCK_SDC) $(HANDOFF_SCRIPTS)

# the stamps of any folder, so that the hand-off of another folder has its own
.PHONY: FORCE
%.sum: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $(INPUTS_$(basename $(@F))) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.DEFAULT_GOAL := place
.PHONY: views synth floorplan place cts groute route eco final gds handoff pin-orders picture check-floorplan check-floorplan-fault check-placement-fault clean
views: $(BUILD)/views/.done
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/views/.done: $(STAMPS)/views.sum
	tclsh flow/lib/views.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM $(BUILD)/views $(MACROS)
	@touch $@

# A netlist equal to the one before keeps its date, and its stamp takes that date too, so that a new list of the
# same sources reruns no later stage.
$(BUILD)/synth.v: $(STAMPS)/synth.sum $(BUILD)/views/.done
	@mkdir -p $(BUILD)/synth
	@rm -f $(BUILD)/synth/previous.v; if [ -f $@ ]; then cp -p $@ $(BUILD)/synth/previous.v; fi
	$(call logged,synth,env DESIGN_JSON=$(BASE_JSON) yosys -c flow/lib/synth.tcl)
	@if cmp -s $@ $(BUILD)/synth/previous.v; then touch -r $(BUILD)/synth/previous.v $@ $(STAMPS)/synth.sum; \
	  echo "synthesized netlist unchanged"; fi
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/synth/stat.rpt | awk '{print "synthesized cells " $$1}' | tee $(BUILD)/synth_cells.txt
	@test -s $(BUILD)/synth_cells.txt

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sum $(BUILD)/synth.v
	$(call logged,floorplan,openroad -exit flow/channel_tracker/floorplan.tcl)
	@cat $(BUILD)/reports/outline.rpt

$(BUILD)/place.odb: $(STAMPS)/place.sum $(BUILD)/floorplan.odb
	$(call logged,place,openroad -exit flow/lib/place.tcl)
	@cat $(BUILD)/reports/place_timing.rpt

$(BUILD)/cts.odb: $(STAMPS)/cts.sum $(BUILD)/place.odb
	$(call logged,cts,openroad -exit flow/lib/cts.tcl)
	@cat $(BUILD)/reports/cts_timing.rpt $(BUILD)/reports/cts_hold.rpt

$(BUILD)/groute.odb: $(STAMPS)/groute.sum $(BUILD)/cts.odb
	$(call logged,groute,openroad -exit flow/lib/groute.tcl)
	@cat $(BUILD)/reports/groute_timing.rpt $(BUILD)/reports/groute_hold.rpt $(BUILD)/reports/groute_density.rpt

$(BUILD)/route.odb: $(STAMPS)/route.sum $(BUILD)/groute.odb
	$(call logged,route,openroad -exit flow/lib/route.tcl)
	@cat $(BUILD)/reports/route_timing.rpt $(BUILD)/reports/route_hold.rpt

$(BUILD)/eco.odb: $(STAMPS)/eco.sum $(BUILD)/route.odb
	$(call logged,eco,openroad -exit flow/lib/eco.tcl)
	@cat $(BUILD)/reports/eco_timing.rpt $(BUILD)/reports/eco_hold.rpt

# fill, the final database and netlists
# FINISH_DB=$(BUILD)/route.odb finishes a run that skips the ECO
FINISH_DB ?= $(BUILD)/eco.odb
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_physical.v &: $(STAMPS)/final.sum $(FINISH_DB)
	$(call logged,finish,env ROUTE_DB=$(FINISH_DB) openroad -exit flow/lib/finish.tcl)

# the stream reader finds the LEFs relative to the DEF's folder
.PRECIOUS: %/klayout.lyt
%/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $* --lef-files $(STREAM_LEFS)

%/final.gds: %/final.def %/klayout.lyt
	$(call logged,gds,env GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$*/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$*)

# The views for the chip, from the final database, netlist and DEF of a design folder. HANDOFF_FROM names a
# folder whose final database another flow made (revision B's), or a copy, and make then takes those as they are.
HANDOFF_FROM ?= $(CHANGE_A)
HANDOFF := $(HANDOFF_FROM)/handoff
HANDOFF_TOOL = $(call logged,$(1),env BUILD_DIR=$(HANDOFF_FROM) $(2) openroad -exit flow/lib/handoff.tcl,$(HANDOFF_FROM))
handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(@D)
	cp --reflink=auto $< $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FROM)/final.v
	@mkdir -p $(@D)
	cp --reflink=auto $< $@

$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_FROM)/stamps/handoff.sum $(HANDOFF_FROM)/final.odb
	$(call HANDOFF_TOOL,handoff_abstract,)

$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_FROM)/stamps/handoff.sum $(HANDOFF_FROM)/final.odb
	$(call HANDOFF_TOOL,handoff_$*,HANDOFF_MODE=$*)

$(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_FROM)/stamps/handoff.sum $(HANDOFF_FROM)/final.odb
	$(call HANDOFF_TOOL,handoff_$*,HANDOFF_CORNER=$*)

# The pin orders that the neighbours need, as tables in doc/pins, generated from a final database and committed
# with their generator. REVISION names the tables (a or b).
REVISION ?= a
PIN_EDGES := north south west
PIN_ORDERS := $(foreach edge,$(PIN_EDGES),doc/pins/$(DESIGN)_$(REVISION)_$(edge).csv)
pin-orders: $(PIN_ORDERS)

$(PIN_ORDERS) &: $(HANDOFF_FROM)/final.odb flow/lib/pin_order.tcl
	$(call logged,pin_order,env PIN_DB=$(HANDOFF_FROM)/final.odb PIN_EDGES="$(PIN_EDGES)" PIN_TABLES=doc/pins/$(DESIGN)_$(REVISION) \
	  PIN_COMMAND="make pin-orders HANDOFF_FROM=$(HANDOFF_FROM) REVISION=$(REVISION)" openroad -exit flow/lib/pin_order.tcl,$(HANDOFF_FROM))

# the pictures in doc/images are generated from the placed and final databases by these two scripts, and are
# committed with them
picture: doc/images/placement.png doc/images/layout.png

doc/images/placement.png: $(BUILD)/place.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call logged,picture,env PICTURE_DB=$(BUILD)/place.odb PICTURE_BOXES=$(BUILD)/reports/place_boxes.txt openroad -exit flow/lib/picture.tcl)
	@mkdir -p $(dir $@)
	python3 flow/lib/picture.py $(BUILD)/reports/place_boxes.txt $@

# box outlined on the layout, in microns: the routing hot spot of run P14 over the packed output stage
HOT_SPOT := 170 0 200 20

doc/images/layout.png: $(CHECKED)/final.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call logged,layout_picture,env PICTURE_DB=$(CHECKED)/final.odb PICTURE_BOXES=$(BUILD)/reports/final_boxes.txt PICTURE_WIRES=1 openroad -exit flow/lib/picture.tcl)
	@mkdir -p $(dir $@)
	python3 flow/lib/picture.py $(BUILD)/reports/final_boxes.txt $@ --outline $(HOT_SPOT)

# the project's floorplan and scan targets, on the placed database
check-floorplan: $(BUILD)/place.odb flow/checks/floorplan.tcl
	$(TOOL_ENV) CHECK_DB=$(BUILD)/place.odb CHECK_STAGE=place openroad -exit flow/checks/floorplan.tcl

# the same check must fail on a floorplan whose buffer macros stand in the strip that revision B gives away
check-floorplan-fault: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/fault
	ln -sf ../synth.v $(BUILD)/fault/synth.v
	ln -sfn ../views $(BUILD)/fault/views
	sed 's/- \$$north_keepout - \$$height/- $$north_keepout + 4.0 - $$height/' flow/channel_tracker/floorplan.tcl > $(BUILD)/fault/floorplan.tcl
	@grep -q 'north_keepout + 4.0' $(BUILD)/fault/floorplan.tcl || { echo "fault not planted"; exit 1; }
	$(TOOL_ENV) BUILD_DIR=$(BUILD)/fault openroad -exit $(BUILD)/fault/floorplan.tcl > $(BUILD)/fault/floorplan.log 2>&1
	! $(TOOL_ENV) BUILD_DIR=$(BUILD)/fault CHECK_DB=$(BUILD)/fault/floorplan.odb CHECK_STAGE=floorplan \
	  openroad -exit flow/checks/floorplan.tcl > $(BUILD)/fault/check.log 2>&1
	grep "^FAIL north keep-out" $(BUILD)/fault/check.log
	@echo "floorplan check fails on the moved macros, as it must"

# and on a placement whose output stage registers stand at the west edge
check-placement-fault: $(BUILD)/place.odb flow/checks/floorplan.tcl flow/checks/misplace.tcl
	@mkdir -p $(BUILD)/fault
	$(TOOL_ENV) FAULT_SOURCE_DB=$(BUILD)/place.odb FAULT_DB=$(BUILD)/fault/place.odb openroad -exit flow/checks/misplace.tcl > $(BUILD)/fault/misplace.log 2>&1
	! $(TOOL_ENV) CHECK_DB=$(BUILD)/fault/place.odb CHECK_STAGE=place openroad -exit flow/checks/floorplan.tcl > $(BUILD)/fault/place_check.log 2>&1
	grep "^FAIL demap_ port registers" $(BUILD)/fault/place_check.log
	grep "^FAIL center registers" $(BUILD)/fault/place_check.log
	@echo "floorplan check fails on the moved output stage, as it must"

# scan shift through every chain of a database, and the same run with one chain broken, which must fail
SCAN_DB ?= $(CHECKED)/final.odb
.PHONY: scan-shift scan-shift-fault
scan-shift:
	tests/scan/run.sh $(SCAN_DB)

scan-shift-fault:
	tests/scan/run.sh --deliberate $(SCAN_DB)

# the clock targets at the slow and the fast corner, on the clock tree database. CLOCKS_DB selects another, and
# CLOCKS_SPEF, a pattern with % for the corner, its extracted parasitics (for the final database:
# CLOCKS_DB=$(BUILD)/final.odb CLOCKS_SPEF=$(HANDOFF)/$(DESIGN)_%.spef).
CLOCKS_DB ?= $(BUILD)/cts.odb
CLOCKS_SPEF ?=
check-clocks: $(CLOCKS_DB) flow/checks/clocks.tcl
	@mkdir -p $(CHECKED)/logs
	@status=0; for corner in SS FF; do \
	  rm -f $(CHECKED)/reports/clocks_$$corner.rpt; \
	  $(TOOL_ENV) BUILD_DIR=$(CHECKED) CHECK_DB=$(CLOCKS_DB) CHECK_SPEF=$(subst %,$$corner,$(CLOCKS_SPEF)) CHECK_CORNER=$$corner \
	    openroad -exit flow/checks/clocks.tcl > $(CHECKED)/logs/clocks_$$corner.log 2>&1 || status=1; \
	  cat $(CHECKED)/reports/clocks_$$corner.rpt 2>/dev/null || tail -n 20 $(CHECKED)/logs/clocks_$$corner.log; \
	done; exit $$status

# utilization, SLVT share, scan chains and routing layers of the final database
check-targets: $(CHECKED)/final.odb flow/checks/targets.tcl
	@mkdir -p $(CHECKED)/logs
	rm -f $(CHECKED)/reports/targets.rpt
	$(TOOL_ENV) BUILD_DIR=$(CHECKED) CHECK_DB=$(CHECKED)/final.odb openroad -exit flow/checks/targets.tcl > $(CHECKED)/logs/targets.log 2>&1; \
	status=$$?; cat $(CHECKED)/reports/targets.rpt; exit $$status

# the clocks check must fail at the fast corner on a tree whose demap_valid register is clocked late
check-clocks-fault: $(BUILD)/cts.odb flow/checks/clocks.tcl flow/checks/skew_fault.tcl
	@mkdir -p $(BUILD)/fault
	ln -sfn ../views $(BUILD)/fault/views
	rm -f $(BUILD)/fault/reports/clocks_FF.rpt
	$(TOOL_ENV) FAULT_SOURCE_DB=$(BUILD)/cts.odb FAULT_DB=$(BUILD)/fault/cts.odb openroad -exit flow/checks/skew_fault.tcl > $(BUILD)/fault/skew_fault.log 2>&1
	! $(TOOL_ENV) BUILD_DIR=$(BUILD)/fault CHECK_DB=$(BUILD)/fault/cts.odb CHECK_CORNER=FF openroad -exit flow/checks/clocks.tcl > $(BUILD)/fault/clocks.log 2>&1
	grep "^FAIL demap_ output registers: .*demap_valid" $(BUILD)/fault/reports/clocks_FF.rpt
	@echo "clocks check fails on the late port register, as it must"

# and the targets check on a final database with each target missed
check-targets-fault: $(CHECKED)/final.odb flow/checks/targets.tcl flow/checks/targets_fault.tcl
	@mkdir -p $(CHECKED)/fault
	ln -sfn ../views $(CHECKED)/fault/views
	rm -f $(CHECKED)/fault/reports/targets.rpt
	$(TOOL_ENV) FAULT_SOURCE_DB=$(CHECKED)/final.odb FAULT_DB=$(CHECKED)/fault/final.odb openroad -exit flow/checks/targets_fault.tcl > $(CHECKED)/fault/targets_fault.log 2>&1
	! $(TOOL_ENV) BUILD_DIR=$(CHECKED)/fault CHECK_DB=$(CHECKED)/fault/final.odb openroad -exit flow/checks/targets.tcl > $(CHECKED)/fault/targets.log 2>&1
	grep "^FAIL outline utilization" $(CHECKED)/fault/reports/targets.rpt
	grep "^FAIL utilization" $(CHECKED)/fault/reports/targets.rpt
	grep "^FAIL SLVT share" $(CHECKED)/fault/reports/targets.rpt
	grep "^FAIL scan chains" $(CHECKED)/fault/reports/targets.rpt
	grep "^FAIL routing layers: wires above" $(CHECKED)/fault/reports/targets.rpt
	@echo "targets check fails on each planted miss, as it must"

# Every stage from the sources to GDS and the hand-off views, the sign-off command and the project's checks, for
# release 1.1 of both revisions. A's base stages, change and the change's ECO stage run first and alone. Then A's finish and checks
# (signoff-a) run beside B's base stages and change from A's base final database (revb-signoff), so that no two
# detailed routes meet. It takes hours and stays out of CI. Each part runs even when an earlier one fails, and
# the last lines give a verdict for each revision that names every failed project check and its failed items.
# make exits with an error when a revision is not signed off by the sign-off command or fails a project check
# with an item that is not a row of signoff/pending.
.PHONY: check-clocks check-targets check-clocks-fault check-targets-fault signoff signoff-a
signoff:
	@rm -f build/signoff/$(DESIGN).verdict build/signoff/$(DESIGN)_revb.verdict
	-$(MAKE) change-eco
	-$(MAKE) -j 2 -k signoff-a revb-signoff
	@status=0; for name in $(DESIGN) $(DESIGN)_revb; do \
	  cat build/signoff/$$name.verdict 2>/dev/null || { echo "$$name: stopped before its checks; NOT signed off"; status=1; }; \
	  grep -q "; signed off by" build/signoff/$$name.verdict 2>/dev/null || status=1; \
	done; exit $$status

# each check's result goes to a file that flow/checks/verdict.sh reads, with the reports whose items may be pending
define check_result
if $(2); then echo "$(1) pass $(3)" >> $$results; else echo "$(1) fail $(3)" >> $$results; fi
endef

signoff-a: $(CHANGE_A)/final.gds $(CHANGE_A)/synth.v
	@mkdir -p build/signoff; results=build/signoff/$(DESIGN).results; : > $$results; \
	$(call check_result,handoff,$(MAKE) handoff HANDOFF_FROM=$(CHANGE_A)); \
	signoff run signoff/$(DESIGN).toml -j 8 --out build/signoff/$(DESIGN) | tee build/signoff/$(DESIGN).log; \
	echo "signoff $$(tail -n 1 build/signoff/$(DESIGN).log | grep -o '^SIGNOFF [A-Z]*' || echo none)" >> $$results; \
	$(call check_result,four-state,tests/fourstate/run.sh); \
	$(call check_result,scan-shift,tests/scan/run.sh $(CHANGE_A)/final.odb); \
	$(call check_result,scan-shift-fault,tests/scan/run.sh --deliberate $(CHANGE_A)/final.odb); \
	$(call check_result,clock-tree,$(MAKE) check-clocks CHECKED=$(CHANGE_A) CLOCKS_DB=$(CHANGE_A)/final.odb CLOCKS_SPEF=$(CHANGE_A)/handoff/$(DESIGN)_%.spef,SS=$(CHANGE_A)/reports/clocks_SS.rpt FF=$(CHANGE_A)/reports/clocks_FF.rpt); \
	$(call check_result,clocks-fault,$(MAKE) check-clocks-fault); \
	$(call check_result,targets,$(MAKE) check-targets check-targets-fault CHECKED=$(CHANGE_A)); \
	$(call check_result,drop,$(MAKE) drop CHECKED=$(CHANGE_A)); \
	flow/checks/verdict.sh $(DESIGN) $$results

clean:
	rm -rf $(BUILD)

include tb/bench.mk

# a window of the workload run, dumped for the drop analysis
WORKLOAD_VCD := build/workload/workload.vcd
$(WORKLOAD_VCD): $(BENCH_SOURCES) tb/workload_dump.sv
	@mkdir -p build/workload
	verilator --binary --timing --trace -Wno-fatal -j 2 --timescale 1ns/1ps --top-module workload_dump \
	  --Mdir build/workload/obj $(addprefix -I,$(BENCH_INC)) $(BENCH_SOURCES) tb/workload_dump.sv > build/workload/build.log 2>&1 \
	  || { tail -n 30 build/workload/build.log; exit 1; }
	build/workload/obj/Vworkload_dump +test=workload +period_ns=$(BENCH_PERIOD) > build/workload/run.log 2>&1
	@test -s $@

# static drop on the final database of revision A and on the estimate of B made from it. The feed points of A's
# worst offset become sign-off's power sources in a generated file.
DROP_ENV = $(TOOL_ENV) BUILD_DIR=$(CHECKED) DROP_DB=$(CHECKED)/final.odb DROP_VCD=$(WORKLOAD_VCD) DROP_VCD_SCOPE=workload_dump.bench.dut
.PHONY: drop
drop: $(CHECKED)/final.odb $(WORKLOAD_VCD) flow/checks/drop.tcl flow/checks/feeds.tcl flow/checks/activity.py
	@mkdir -p $(CHECKED)/logs
	@failed=0; \
	$(DROP_ENV) DROP_OUTLINE=A DROP_GRID=keep DROP_DIR=$(CHECKED)/drop/A openroad -exit flow/checks/drop.tcl > $(CHECKED)/logs/drop_A.log 2>&1 || failed=1; \
	$(DROP_ENV) DROP_OUTLINE=B DROP_DIR=$(CHECKED)/drop/B openroad -exit flow/checks/drop.tcl > $(CHECKED)/logs/drop_B.log 2>&1 || failed=1; \
	cat $(CHECKED)/drop/A/drop.rpt $(CHECKED)/drop/B/drop.rpt || failed=1; \
	exit $$failed

signoff/channel_tracker.feeds.toml: $(CHECKED)/drop/A/channel_tracker.feeds.toml
	{ echo "# generated by 'make signoff/channel_tracker.feeds.toml' from the final database's M9 straps and the plan's feed model (flow/checks/drop.tcl); do not edit"; cat $<; } > $@
include flow/channel_tracker_revb/revb.mk
include flow/release_1_1/release.mk
