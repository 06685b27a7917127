# Packetizer back end: clock trees, routing, routed ECO, fill, GDS and hand-off views
#
# The Makefile includes this after tools/tools.mk. Each stage reads the
# database of the stage before it and keeps a stamp of its inputs, as the
# front stages do.

backend_goal := $(.DEFAULT_GOAL)

KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
CELL_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
BACKEND_SCRATCH := build/backend_scratch
# Gate to detailed routing (flow/route.tcl). Global routes read setup about
# 0.5 ns below the sign-off's extracted figure, and with setup and slew
# repaired after detailed routing only, run 30 reached the gate at -0.48 ns
# with one track of overflow at the middle channel's crossing, which the
# detailed router cleared.
LEAST_SETUP_SLACK := -0.9
MOST_OVERFLOW := 1

.PHONY: cts route route-global usage eco fix final gds handoff handoff-eco check-handoff check-mesh-taps check-liberty check-same-outline backend signoff-layout signoff-block

# A back-end stage: $(call backend_stage,STAGE,SCRIPT,INPUT_DB)
backend_stage = STAGE_DIR=$(BUILD)/$(1) STAGE_IN=$(3) $(call layout,$(2),$(BUILD)/$(1)/$(1).log)

# Clock trees, repair at both corners, detailed placement
$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/stitch/$(DESIGN).def
	@$(call stamp,flow/cts.tcl flow/eco_room.tcl flow/padding.tcl $(SETTINGS) $(FUNC_SDC) $(SRAM_VIEWS) $(BUILD)/stitch/$(DESIGN).def,$(TOOL_VERSIONS) threads=$(THREADS))

$(BUILD)/cts/$(DESIGN).def: $(BUILD)/cts/inputs.sha
	$(call backend_stage,cts,flow/cts.tcl,$(BUILD)/stitch/$(DESIGN).odb)
	@cat $(BUILD)/cts/timing.txt $(BUILD)/cts/clock.txt

cts: $(BUILD)/cts/$(DESIGN).def

# Global route, repair, antennas and detailed route
$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/cts/$(DESIGN).def
	@$(call stamp,flow/route.tcl flow/congestion.tcl flow/eco_room.tcl flow/padding.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/cts/$(DESIGN).def,$(TOOL_VERSIONS) threads=$(THREADS) least_setup_slack=$(LEAST_SETUP_SLACK) most_overflow=$(MOST_OVERFLOW))

$(BUILD)/route/$(DESIGN).def: $(BUILD)/route/inputs.sha
	LEAST_SETUP_SLACK=$(LEAST_SETUP_SLACK) MOST_OVERFLOW=$(MOST_OVERFLOW) $(call backend_stage,route,flow/route.tcl,$(BUILD)/cts/$(DESIGN).odb)
	@cat $(BUILD)/route/timing.txt $(BUILD)/route/route.txt

route: $(BUILD)/route/$(DESIGN).def

# A trial that stops after global route and its repair, for judging a change
route-global: $(BUILD)/cts/$(DESIGN).def
	mkdir -p $(BACKEND_SCRATCH)/route_global
	GLOBAL_ONLY=1 LEAST_SETUP_SLACK=$(LEAST_SETUP_SLACK) MOST_OVERFLOW=$(MOST_OVERFLOW) STAGE_DIR=$(BACKEND_SCRATCH)/route_global STAGE_IN=$(BUILD)/cts/$(DESIGN).odb \
	  $(call layout,flow/route.tcl,$(BACKEND_SCRATCH)/route_global/route.log)
	@cat $(BACKEND_SCRATCH)/route_global/timing.txt $(BACKEND_SCRATCH)/route_global/route.txt

# Routed ECO
$(BUILD)/eco/inputs.sha: FORCE | $(BUILD)/route/$(DESIGN).def
	@$(call stamp,flow/route_eco.tcl flow/eco_room.tcl flow/padding.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/route/$(DESIGN).def,$(TOOL_VERSIONS) threads=$(THREADS))

$(BUILD)/eco/$(DESIGN).def: $(BUILD)/eco/inputs.sha
	$(call backend_stage,eco,flow/route_eco.tcl,$(BUILD)/route/$(DESIGN).odb)
	@cat $(BUILD)/eco/timing.txt $(BUILD)/eco/route.txt

eco: $(BUILD)/eco/$(DESIGN).def

# Sign-off repair on the parasitics that the sign-off extracts: each round
# extracts its start's DEF with OpenROAD's extractor at the slow and fast
# corners (flow/extract.tcl), lists the pins over the slew aim in OpenROAD's
# timer (flow/slew_check.tcl), and repairs on that in the router
# (flow/fix.tcl). A round's changes are routed again, which moves a few
# figures, so a second round takes what the first left. The result is then
# extracted once more and reported alone, as the stage's own check.
FIX_CORNERS := ss_100C_1v60 ff_n40C_1v95
FIX_ROUNDS := 1 2
define fix_extract
for corner in $(FIX_CORNERS); do \
  DEF=$(1).def CORNER=$$corner SPEF=$(2)/start_$$corner.spef \
    $(OPENROAD) -no_splash -threads $(THREADS) -exit -log $(2)/extract_$$corner.log flow/extract.tcl > /dev/null 2>&1 \
    || { grep -v '^\[INFO' $(2)/extract_$$corner.log | tail -30; exit 1; }; \
done; \
DEF=$(1).def SPEF=$(2)/start_ss_100C_1v60.spef SLEW_AIM=$(3) PINS=$(2)/slew_pins.txt \
  $(OPENROAD) -no_splash -threads $(THREADS) -exit -log $(2)/slew_check.log flow/slew_check.tcl > /dev/null 2>&1 \
  || { grep -v '^\[INFO' $(2)/slew_check.log | tail -30; exit 1; }
endef
$(BUILD)/fix/inputs.sha: FORCE | $(BUILD)/eco/$(DESIGN).def
	@$(call stamp,flow/fix.tcl flow/extract.tcl flow/slew_check.tcl flow/padding.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/eco/$(DESIGN).def,$(TOOL_VERSIONS) threads=$(THREADS) rounds=$(FIX_ROUNDS))

$(BUILD)/fix/$(DESIGN).def: $(BUILD)/fix/inputs.sha
	@start=$(BUILD)/eco/$(DESIGN); \
	for round in $(FIX_ROUNDS) check; do \
	  dir=$(BUILD)/fix/$$round; rm -rf $$dir; mkdir -p $$dir; \
	  if [ $$round = check ]; then aim=0.75; else aim=0.70; fi; \
	  $(call fix_extract,$$start,$$dir,$$aim); \
	  echo "fix: round $$round"; \
	  if [ $$round = check ]; then report=1; else report=; fi; \
	  FIX_ROUND=$$round FIX_REPORT_ONLY=$$report SLEW_PINS=$$dir/slew_pins.txt SPEF_SLOW=$$dir/start_ss_100C_1v60.spef SPEF_FAST=$$dir/start_ff_n40C_1v95.spef \
	    STAGE_DIR=$$dir STAGE_IN=$$start.odb $(call layout,flow/fix.tcl,$$dir/fix.log); \
	  cat $$dir/timing.txt $$dir/fix.txt; \
	  [ $$round = check ] || start=$$dir/$(DESIGN); \
	done; \
	cp $$start.odb $(BUILD)/fix/$(DESIGN).odb && cp $$start.def $(BUILD)/fix/$(DESIGN).def

fix: $(BUILD)/fix/$(DESIGN).def

# Fill, final database, DEF and netlist
$(BUILD)/final/inputs.sha: FORCE | $(BUILD)/fix/$(DESIGN).def
	@$(call stamp,flow/finish.tcl flow/eco_room.tcl $(SETTINGS) $(BUILD)/fix/$(DESIGN).def,$(TOOL_VERSIONS))

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final/inputs.sha
	$(call backend_stage,final,flow/finish.tcl,$(BUILD)/fix/$(DESIGN).odb)

final: $(BUILD)/final/$(DESIGN).def

# GDS, with a picture of the block
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def flow/gds_merge.py $(SRAM_VIEWS)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --top $(DESIGN) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(BUILD)/views/$(SRAM).lef --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --work $(BUILD)/final/klayout --out $@ --png $(BUILD)/final/$(DESIGN).png --lyp $(PLATFORM_DIR)/sky130hd.lyp

gds: $(BUILD)/final/$(DESIGN).gds

# Wires per gcell of the route stage's last global route
$(BUILD)/route/usage.png: $(BUILD)/route/$(DESIGN).def flow/route_guides.tcl flow/route_usage.py
	STAGE_IN=$(BUILD)/route/global.odb GUIDES=$(BUILD)/route/guides.txt $(call layout,flow/route_guides.tcl,$(BUILD)/route/guides.log)
	$(PYTHON) flow/route_usage.py $(BUILD)/route/guides.txt $@ $(BUILD)/route/usage.txt

usage: $(BUILD)/route/usage.png

# Hand-off views
# REVISION names the build folder that holds the final database: the base by
# default, or the ECO revision (make handoff REVISION=packetizer_eco2, or
# make handoff-eco), whose views go into its own folder. A revision without
# a final database and no rule for one stops here. One session for each view,
# one after the other, on the threads of one layout run.
REVISION := $(DESIGN)
ECO_REVISION := $(DESIGN)_eco2
REVISION_FINAL := build/$(REVISION)/final
REVISION_DB := $(REVISION_FINAL)/$(DESIGN).odb
REVISION_DEF := $(REVISION_FINAL)/$(DESIGN).def
REVISION_NETLIST := $(REVISION_FINAL)/$(DESIGN).v
REVISION_GDS := $(REVISION_FINAL)/$(DESIGN).gds
HANDOFF := build/$(REVISION)/handoff
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef)

$(HANDOFF)/inputs.sha: FORCE | $(REVISION_DEF) $(REVISION_GDS) $(SRAM_VIEWS)
	@$(call stamp,flow/views.tcl flow/extract.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_VIEWS) $(REVISION_DB) $(REVISION_DEF) $(REVISION_NETLIST) $(REVISION_GDS),$(TOOL_VERSIONS))

# Each corner's SPEF comes from OpenROAD's extractor, as the sign-off's does
# (flow/extract.tcl), and the timing view is written from it.
$(HANDOFF_VIEWS) &: $(HANDOFF)/inputs.sha
	@for corner in $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  rm -f $(HANDOFF)/$(DESIGN)_$$corner.spef; \
	  DEF=$(REVISION_DEF) CORNER=$$corner SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	    $(OPENROAD) -no_splash -threads $(THREADS) -exit -log $(HANDOFF)/extract_$$corner.log flow/extract.tcl > /dev/null 2>&1 \
	    || { grep -v '^\[INFO' $(HANDOFF)/extract_$$corner.log | tail -30; exit 1; }; \
	  echo "handoff: $$corner extraction in $$(( $$(date +%s) - start )) s, $$(grep -o '[0-9]* nets finished' $(HANDOFF)/extract_$$corner.log)"; \
	done
	@for view in abstract $(HANDOFF_MODES) $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  VIEW=$$view STAGE_DIR=$(HANDOFF) STAGE_IN=$(REVISION_DB) \
	    $(call layout,flow/views.tcl,$(HANDOFF)/$$view.log); \
	  echo "handoff: $$view view in $$(( $$(date +%s) - start )) s"; \
	done
	@grep -h '^views: ' $(HANDOFF)/abstract.log
	cp $(REVISION_NETLIST) $(HANDOFF)/$(DESIGN).v
	cp $(REVISION_GDS) $(HANDOFF)/$(DESIGN).gds

# Checks of the views against the revision's DEF, and of the Liberty views
# against flat timing of the netlist and SPEF in a wrapper whose clocks are
# ideal at the block's pins. The views are kept when a check fails, so that
# its faults can be read.
FLAT_CHECK := $(HANDOFF)/flat_check

define views_check
$(PYTHON) checks/handoff_views.py --handoff $(HANDOFF) --def $(REVISION_DEF) --allow signoff/$(DESIGN).toml
endef

define liberty_check
$(PYTHON) checks/liberty_vs_flat.py prepare --handoff $(HANDOFF) --design $(DESIGN) --work $(FLAT_CHECK) \
  && failed=0 \
  && for corner in $(VIEW_CORNERS); do \
    for timing in model flat; do \
      TIMING=$$timing VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(FLAT_CHECK) \
        $(call layout,checks/liberty_vs_flat.tcl,$(FLAT_CHECK)/$${timing}_$$corner.log); \
    done; \
    $(PYTHON) checks/liberty_vs_flat.py compare --corner $$corner \
      --model $(FLAT_CHECK)/model_$$corner.txt --flat $(FLAT_CHECK)/flat_$$corner.txt || failed=1; \
  done \
  && test $$failed -eq 0
endef

# The assumed chip mesh built over the LEF must tap every feed point of the
# IR analysis.
define mesh_check
HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF)/mesh_check $(call layout,checks/mesh_taps.tcl,$(HANDOFF)/mesh_check.log) \
  && grep -h '^mesh_taps: ' $(HANDOFF)/mesh_check.log
endef

check-handoff: $(HANDOFF_VIEWS)
	$(views_check)

check-mesh-taps: $(HANDOFF_VIEWS)
	@$(mesh_check)

check-liberty: $(HANDOFF_VIEWS)
	@$(liberty_check)

# Every check runs even when one before it fails.
handoff: $(HANDOFF_VIEWS)
	@failed=""; \
	$(views_check) || failed="$$failed views"; \
	( $(mesh_check) ) || failed="$$failed mesh"; \
	( $(liberty_check) ) || failed="$$failed liberty"; \
	test -z "$$failed" || { echo "handoff: failed checks:$$failed"; exit 1; }

handoff-eco:
	$(MAKE) --no-print-directory handoff REVISION=$(ECO_REVISION)

# Outline and pins of the two revisions
check-same-outline:
	$(PYTHON) checks/same_outline.py build/$(DESIGN)/final/$(DESIGN).def build/$(ECO_REVISION)/final/$(DESIGN).def

backend: $(BUILD)/final/$(DESIGN).gds handoff

# Sign-off of the routed block: timing and limits alone, or every check
signoff-layout: $(BUILD)/final/$(DESIGN).gds
	$(SIGNOFF) run signoff/$(DESIGN).toml --only slack,electrical

signoff-block: $(BUILD)/final/$(DESIGN).gds
	$(SIGNOFF) run signoff/$(DESIGN).toml

.DEFAULT_GOAL := $(backend_goal)
