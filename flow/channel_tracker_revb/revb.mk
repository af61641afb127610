# Revision B starts from revision A's final database. Its own stage cuts the strip, and A's clock, route, ECO and
# finish stages then run on B's build folder. Stamps decide reruns by content, as for A, and the shared rules make
# B's GDS, hand-off views and pin orders from that folder.
REVB_BUILD ?= build/$(DESIGN)_revb
REVB_START ?= $(BUILD)/final.odb
REVB_STAMPS := $(REVB_BUILD)/stamps
REVB_LAYOUT := flow/channel_tracker_revb/layout.tcl
REVB_ENV := BLOCK_SETUP=$(BLOCK_SETUP) BLOCK_LAYOUT=$(REVB_LAYOUT) BUILD_DIR=$(REVB_BUILD) DESIGN_JSON=$(DESIGN_JSON) TMPDIR=/tmp
# report lets a trial on an older database of A go on past west or east pins outside B's band
REVB_PIN_BAND ?= fail

define revb_logged
@mkdir -p $(REVB_BUILD)/logs $(REVB_BUILD)/reports
@echo "revision B $(1): log in $(REVB_BUILD)/logs/$(1).log"
@$(REVB_ENV) $(2) > $(REVB_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(REVB_BUILD)/logs/$(1).log; exit 1; }
endef

REVB_INPUTS_place := $(BLOCK_SETUP) $(BLOCK_LAYOUT) $(REVB_LAYOUT) flow/channel_tracker_revb/cut.tcl flow/channel_tracker/pdn.tcl \
  flow/lib/common.tcl flow/lib/libraries.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/units.tcl
REVB_INPUTS_cts := $(INPUTS_cts) $(BLOCK_LAYOUT) $(REVB_LAYOUT) flow/channel_tracker_revb/cts.tcl flow/lib/units.tcl
REVB_INPUTS_groute := $(INPUTS_groute) $(BLOCK_LAYOUT) $(REVB_LAYOUT)
REVB_INPUTS_route := $(INPUTS_route) $(BLOCK_LAYOUT) $(REVB_LAYOUT)
REVB_INPUTS_eco := $(INPUTS_eco) $(BLOCK_LAYOUT) $(REVB_LAYOUT)
REVB_INPUTS_final := $(INPUTS_final) $(BLOCK_LAYOUT) $(REVB_LAYOUT)
# B's hand-off stamp is made here too, with A's inputs, because the shared hand-off rules run with A's settings
REVB_INPUTS_handoff := $(INPUTS_handoff)

$(REVB_STAMPS)/%.sum: FORCE
	@mkdir -p $(REVB_STAMPS)
	@new=$@.$$$$; md5sum $(REVB_INPUTS_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: revb-place revb-cts revb-groute revb-route revb-eco revb-final revb-gds revb-handoff revb-pin-orders
revb-place: $(REVB_BUILD)/place.odb
revb-cts: $(REVB_BUILD)/cts.odb
revb-groute: $(REVB_BUILD)/groute.odb
revb-route: $(REVB_BUILD)/route.odb
revb-eco: $(REVB_BUILD)/eco.odb
revb-final: $(REVB_BUILD)/final.odb
revb-gds: $(REVB_BUILD)/final.gds

# a trial's overrides never reach a hand-off or a sign-off of B
define revb_release_only
@test "$(REVB_START)" = "$(BUILD)/final.odb" && test "$(REVB_PIN_BAND)" = fail || \
  { echo "revision B's hand-off and sign-off take A's final database and stop on a pin outside B's band; REVB_START or REVB_PIN_BAND is set"; exit 1; }
endef

# B's GDS is built here, by the make that asks for the hand-off, so that A's chain under it is built by that make
# alone, once, also when make signoff runs A's checks beside B
revb-handoff: $(CHANGE_B)/final.gds
	$(revb_release_only)
	$(MAKE) handoff HANDOFF_FROM=$(CHANGE_B)

revb-pin-orders:
	$(MAKE) pin-orders HANDOFF_FROM=$(CHANGE_B) REVISION=b

# B's routed layout, drawn as A's
.PHONY: revb-picture
revb-picture: doc/images/layout_revb.png
doc/images/layout_revb.png: $(CHANGE_B)/final.odb flow/lib/picture.tcl flow/lib/picture.py
	$(call revb_logged,layout_picture,env PICTURE_DB=$(CHANGE_B)/final.odb PICTURE_BOXES=$(REVB_BUILD)/reports/final_boxes.txt PICTURE_WIRES=1 openroad -exit flow/lib/picture.tcl)
	python3 flow/lib/picture.py $(REVB_BUILD)/reports/final_boxes.txt $@

# the SRAM views are revision A's
$(REVB_BUILD)/views: | $(BUILD)/views/.done
	@mkdir -p $(REVB_BUILD)
	ln -sfn $(abspath $(BUILD)/views) $@

$(REVB_BUILD)/place.odb: $(REVB_STAMPS)/place.sum $(REVB_START) | $(REVB_BUILD)/views
	$(call revb_logged,place,env REVB_START_DB=$(REVB_START) REVB_PIN_BAND=$(REVB_PIN_BAND) openroad -exit flow/channel_tracker_revb/cut.tcl)
	@cat $(REVB_BUILD)/reports/cut.rpt

$(REVB_BUILD)/cts.odb: $(REVB_STAMPS)/cts.sum $(REVB_BUILD)/place.odb
	$(call revb_logged,cts,openroad -exit flow/channel_tracker_revb/cts.tcl)
	@cat $(REVB_BUILD)/reports/cts_timing.rpt $(REVB_BUILD)/reports/cts_hold.rpt

$(REVB_BUILD)/groute.odb: $(REVB_STAMPS)/groute.sum $(REVB_BUILD)/cts.odb
	$(call revb_logged,groute,openroad -exit flow/lib/groute.tcl)
	@cat $(REVB_BUILD)/reports/groute_timing.rpt $(REVB_BUILD)/reports/groute_hold.rpt $(REVB_BUILD)/reports/groute_density.rpt

$(REVB_BUILD)/route.odb: $(REVB_STAMPS)/route.sum $(REVB_BUILD)/groute.odb
	$(call revb_logged,route,openroad -exit flow/lib/route.tcl)
	@cat $(REVB_BUILD)/reports/route_timing.rpt $(REVB_BUILD)/reports/route_hold.rpt

$(REVB_BUILD)/eco.odb: $(REVB_STAMPS)/eco.sum $(REVB_BUILD)/route.odb
	$(call revb_logged,eco,openroad -exit flow/lib/eco.tcl)
	@cat $(REVB_BUILD)/reports/eco_timing.rpt $(REVB_BUILD)/reports/eco_hold.rpt

# REVB_FINISH_DB=$(REVB_BUILD)/route.odb finishes a run that skips the ECO
REVB_FINISH_DB ?= $(REVB_BUILD)/eco.odb
$(REVB_BUILD)/final.odb $(REVB_BUILD)/final.def $(REVB_BUILD)/final.v $(REVB_BUILD)/final_physical.v &: \
  $(REVB_STAMPS)/final.sum $(REVB_FINISH_DB)
	$(call revb_logged,finish,env ROUTE_DB=$(REVB_FINISH_DB) openroad -exit flow/lib/finish.tcl)

# every pin of B against A's, and the same check on a copy of B with one east pin moved a track, which must fail
PINS_A_DB ?= $(CHANGE_A)/final.odb
PINS_B_DB ?= $(CHANGE_B)/final.odb
.PHONY: check-pins check-pins-fault
check-pins: $(PINS_A_DB) $(PINS_B_DB) flow/checks/pins.tcl
	$(REVB_ENV) PINS_A_DB=$(PINS_A_DB) PINS_B_DB=$(PINS_B_DB) openroad -exit flow/checks/pins.tcl

check-pins-fault: $(PINS_A_DB) $(PINS_B_DB) flow/checks/pins.tcl flow/checks/pins_fault.tcl
	@mkdir -p $(REVB_BUILD)/fault
	$(REVB_ENV) FAULT_SOURCE_DB=$(PINS_B_DB) FAULT_DB=$(REVB_BUILD)/fault/pins.odb openroad -exit flow/checks/pins_fault.tcl > $(REVB_BUILD)/fault/pins_fault.log 2>&1
	! $(REVB_ENV) PINS_A_DB=$(PINS_A_DB) PINS_B_DB=$(REVB_BUILD)/fault/pins.odb openroad -exit flow/checks/pins.tcl > $(REVB_BUILD)/fault/pins.log 2>&1
	grep "^FAIL east pins: scan_en" $(REVB_BUILD)/fault/pins.log
	@echo "pins check fails on the moved pin, as it must"

# B's targets check on a copy of B with one lane cell in the west unit's strip, which must fail
.PHONY: check-strip-fault
check-strip-fault: $(PINS_B_DB) flow/checks/targets.tcl flow/checks/strip_fault.tcl
	@mkdir -p $(REVB_BUILD)/fault/reports
	ln -sfn ../views $(REVB_BUILD)/fault/views
	rm -f $(REVB_BUILD)/fault/reports/targets.rpt
	$(REVB_ENV) FAULT_SOURCE_DB=$(PINS_B_DB) FAULT_DB=$(REVB_BUILD)/fault/strip.odb openroad -exit flow/checks/strip_fault.tcl > $(REVB_BUILD)/fault/strip_fault.log 2>&1
	! $(REVB_ENV) BUILD_DIR=$(REVB_BUILD)/fault CHECK_DB=$(REVB_BUILD)/fault/strip.odb openroad -exit flow/checks/targets.tcl > $(REVB_BUILD)/fault/targets.log 2>&1
	grep "^FAIL west strip" $(REVB_BUILD)/fault/reports/targets.rpt
	@echo "targets check fails on the lane cell in the strip, as it must"

# static drop on B's final database, whose feed points at the worst offset become sign-off's power sources
REVB_DROP_ENV = $(REVB_ENV) BUILD_DIR=$(CHANGE_B) DROP_DB=$(CHANGE_B)/final.odb DROP_VCD=$(WORKLOAD_VCD) DROP_VCD_SCOPE=workload_dump.bench.dut
.PHONY: revb-drop
revb-drop: $(CHANGE_B)/final.odb $(WORKLOAD_VCD) flow/checks/drop.tcl flow/checks/feeds.tcl flow/checks/activity.py
	@mkdir -p $(CHANGE_B)/logs
	$(REVB_DROP_ENV) DROP_OUTLINE=revb DROP_GRID=keep DROP_DIR=$(CHANGE_B)/drop openroad -exit flow/checks/drop.tcl > $(CHANGE_B)/logs/drop.log 2>&1; \
	status=$$?; cat $(CHANGE_B)/drop/drop.rpt || status=1; exit $$status

signoff/channel_tracker_revb.feeds.toml: $(CHANGE_B)/drop/channel_tracker.feeds.toml
	{ echo "# generated by 'make signoff/channel_tracker_revb.feeds.toml' from revision B's M9 straps and the plan's feed model (flow/checks/drop.tcl); do not edit"; cat $<; } > $@

# B's whole run: the GDS and hand-off views of its changed database, then the sign-off command and the project's
# checks, with a verdict as for A
.PHONY: revb-signoff
revb-signoff: $(CHANGE_B)/final.gds $(CHANGE_A)/synth.v
	$(revb_release_only)
	@mkdir -p build/signoff; results=build/signoff/$(DESIGN)_revb.results; : > $$results; \
	$(call check_result,handoff,$(MAKE) revb-handoff); \
	signoff run signoff/$(DESIGN)_revb.toml -j 8 --out build/signoff/$(DESIGN)_revb | tee build/signoff/$(DESIGN)_revb.log; \
	echo "signoff $$(tail -n 1 build/signoff/$(DESIGN)_revb.log | grep -o '^SIGNOFF [A-Z]*' || echo none)" >> $$results; \
	signoff run signoff/$(DESIGN)_revb_change.toml --only frozen -j 4 --out build/signoff/$(DESIGN)_revb_change | tee build/signoff/$(DESIGN)_revb_change.log; \
	$(call check_result,change-frozen,grep -Eq '^PASS +frozen' build/signoff/$(DESIGN)_revb_change.log); \
	$(call check_result,pins,$(MAKE) check-pins check-pins-fault check-strip-fault); \
	$(call check_result,scan-shift,tests/scan/run.sh $(CHANGE_B)/final.odb); \
	clocks=0; for corner in SS FF; do \
	  rm -f $(CHANGE_B)/reports/clocks_$$corner.rpt; \
	  $(REVB_ENV) BUILD_DIR=$(CHANGE_B) CHECK_DB=$(CHANGE_B)/final.odb CHECK_SPEF=$(CHANGE_B)/handoff/$(DESIGN)_$$corner.spef CHECK_CORNER=$$corner \
	    openroad -exit flow/checks/clocks.tcl > $(CHANGE_B)/logs/clocks_$$corner.log 2>&1 || clocks=1; \
	  cat $(CHANGE_B)/reports/clocks_$$corner.rpt 2>/dev/null || clocks=1; \
	done; \
	$(call check_result,clock-tree,test $$clocks -eq 0,SS=$(CHANGE_B)/reports/clocks_SS.rpt FF=$(CHANGE_B)/reports/clocks_FF.rpt); \
	rm -f $(CHANGE_B)/reports/targets.rpt; \
	$(REVB_ENV) BUILD_DIR=$(CHANGE_B) CHECK_DB=$(CHANGE_B)/final.odb openroad -exit flow/checks/targets.tcl > $(CHANGE_B)/logs/targets.log 2>&1; \
	targets=$$?; cat $(CHANGE_B)/reports/targets.rpt || targets=1; \
	$(call check_result,targets,test $$targets -eq 0); \
	$(call check_result,drop,$(MAKE) revb-drop); \
	flow/checks/verdict.sh $(DESIGN)_revb $$results
