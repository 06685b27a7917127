# Packetizer implementation flow, RTL to global placement
#
# Each stage keeps its results in build/packetizer/<stage>/ and a stamp with
# the hash of its inputs, so a stage reruns only when an input changes in
# content. The tools are reached through tools/tools.mk.

DESIGN := packetizer
BUILD := build/$(DESIGN)
THREADS := 8
PYTHON := python3
OPENROAD := openroad
SIGNOFF := signoff
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib $(BUILD)/views/sky130_fd_sc_hd.lef
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SCAN_REPLACE := $(wildcard flow/scan_replace.tcl)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)

include tools/tools.mk

export PDK_ROOT FLOW_HOME THREADS

.PHONY: model signoff check-power-sources check-scan-shift check-reset check-reset-crossings check-eco-room check-ir-share all ci views synth floorplan pdn scan place stitch picture equiv early check-floorplan \
        signoff-front counts clean FORCE
.DELETE_ON_ERROR:

all: place

# Stamp of a stage: $(call stamp,FILES,WORDS)
# The stamp is rewritten only when the hash of its inputs changes.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } > $@.new \
  && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run-time views of the SRAMs and the cells
$(BUILD)/views/inputs.sha: FORCE
	@$(call stamp,flow/sram_views.py flow/cell_views.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_KIT)/gds/$(SRAM).gds $(CELL_LEF),views)

$(SRAM_VIEWS) &: $(BUILD)/views/inputs.sha
	$(PYTHON) flow/sram_views.py --lef $(SRAM_KIT)/lef/$(SRAM).lef --lib $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
	  --gds $(SRAM_KIT)/gds/$(SRAM).gds --out $(BUILD)/views
	$(PYTHON) flow/cell_views.py $(CELL_LEF) $(BUILD)/views/sky130_fd_sc_hd.lef

views: $(SRAM_VIEWS)

# Synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SETTINGS) $(FUNC_SDC) $(SRAM_VIEWS)

$(BUILD)/synth/inputs.sha: FORCE | $(SRAM_VIEWS)
	@$(call stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS) threads=$(THREADS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	rm -rf $(BUILD)/synth/stages $(BUILD)/synth/run.json
	$(call synthesize,$(BUILD)/synth,$(RTL_FILES),$(BUILD)/synth/synth.log)

synth: $(BUILD)/synth/$(DESIGN).v

# Layout stages: $(call layout_stage,STAGE,SCRIPT,INPUT_DB)
define layout_stage
	STAGE_DIR=$(BUILD)/$(1) STAGE_IN=$(3) NETLIST=$(BUILD)/synth/$(DESIGN).v \
	  $(call layout,$(2),$(BUILD)/$(1)/$(basename $(notdir $(2))).log)
endef

# Floorplan
$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/$(DESIGN).v
	@$(call stamp,flow/floorplan.tcl $(SETTINGS) $(BUILD)/synth/$(DESIGN).v $(SRAM_VIEWS),$(TOOL_VERSIONS))

$(BUILD)/floorplan/$(DESIGN).def: $(BUILD)/floorplan/inputs.sha
	$(call layout_stage,floorplan,flow/floorplan.tcl,)

floorplan: $(BUILD)/floorplan/$(DESIGN).def

# Power grid
$(BUILD)/pdn/inputs.sha: FORCE | $(BUILD)/floorplan/$(DESIGN).def
	@$(call stamp,flow/pdn.tcl $(SETTINGS) $(BUILD)/floorplan/$(DESIGN).def,$(TOOL_VERSIONS))

$(BUILD)/pdn/$(DESIGN).def: $(BUILD)/pdn/inputs.sha
	$(call layout_stage,pdn,flow/pdn.tcl,$(BUILD)/floorplan/$(DESIGN).odb)

pdn: $(BUILD)/pdn/$(DESIGN).def

# Scan flop swap
# The swap script belongs to the scan flow. Without it the target fails, and
# placement goes on from the power grid with plain flops.
SCAN_ENV = SCAN_DB_IN=$(BUILD)/pdn/$(DESIGN).odb SCAN_DB_OUT=$(BUILD)/scan/$(DESIGN).odb \
  LIB_FILES="$(SLOW_LIB) $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib"
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(BUILD)/scan/inputs.sha: FORCE | $(BUILD)/pdn/$(DESIGN).def
	@test -n "$(SCAN_REPLACE)" || { echo "scan: flow/scan_replace.tcl is missing, so no flop is swapped" >&2; exit 1; }
	@$(call stamp,$(SCAN_REPLACE) $(BUILD)/pdn/$(DESIGN).def,$(TOOL_VERSIONS))

$(BUILD)/scan/$(DESIGN).def: $(BUILD)/scan/inputs.sha
	$(SCAN_ENV) $(call layout,$(SCAN_REPLACE),$(BUILD)/scan/scan.log)
	STAGE_IN=$(BUILD)/scan/$(DESIGN).odb OUT=$@ $(call layout,flow/write_def.tcl,$(BUILD)/scan/write_def.log)

scan: $(BUILD)/scan/$(DESIGN).def

# Global placement
PLACE_FROM := $(if $(SCAN_REPLACE),scan,pdn)

$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/$(PLACE_FROM)/$(DESIGN).def
	@$(call stamp,flow/place.tcl flow/congestion.tcl flow/eco_room.tcl flow/padding.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/$(PLACE_FROM)/$(DESIGN).def,$(TOOL_VERSIONS) threads=$(THREADS))

$(BUILD)/place/$(DESIGN).def: $(BUILD)/place/inputs.sha
	$(call layout_stage,place,flow/place.tcl,$(BUILD)/$(PLACE_FROM)/$(DESIGN).odb)
	@cat $(BUILD)/place/timing.txt

place: $(BUILD)/place/$(DESIGN).def

# Scan stitch, by location after global placement
STITCH_ENV = SCAN_DB_IN=$(BUILD)/place/$(DESIGN).odb SCAN_DB_OUT=$(BUILD)/stitch/stitched.odb \
  SCAN_CHAINS=$(BUILD)/stitch/scan_chains.txt LIB_FILES="$(SLOW_LIB) $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib"

$(BUILD)/stitch/inputs.sha: FORCE | $(BUILD)/place/$(DESIGN).def
	@test -n "$(SCAN_STITCH)" || { echo "stitch: flow/scan_stitch.tcl is missing" >&2; exit 1; }
	@$(call stamp,$(SCAN_STITCH) flow/legalize.tcl flow/eco_room.tcl flow/padding.tcl $(BUILD)/place/$(DESIGN).def,$(TOOL_VERSIONS))

$(BUILD)/stitch/$(DESIGN).def: $(BUILD)/stitch/inputs.sha
	$(STITCH_ENV) $(call layout,$(SCAN_STITCH),$(BUILD)/stitch/stitch.log)
	$(call layout_stage,stitch,flow/legalize.tcl,$(BUILD)/stitch/stitched.odb)
	@grep -h '^scan_stitch: [0-9]* flops' $(BUILD)/stitch/stitch.log

stitch: $(BUILD)/stitch/$(DESIGN).def

# Pictures of the placed layout and of the router's congestion
$(BUILD)/picture/inputs.sha: FORCE | $(BUILD)/place/$(DESIGN).def
	@$(call stamp,flow/picture.tcl flow/congestion_map.py $(SETTINGS) $(BUILD)/place/$(DESIGN).def,picture)

$(BUILD)/picture/$(DESIGN).png: $(BUILD)/picture/inputs.sha
	DEF=$(BUILD)/place/$(DESIGN).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -log $(BUILD)/picture/picture.log flow/picture.tcl > /dev/null
	$(PYTHON) flow/congestion_map.py $(BUILD)/place/$(DESIGN).def $(BUILD)/place/congestion.rpt \
	  $(BUILD)/picture/$(DESIGN)_congestion.png 800

picture: $(BUILD)/picture/$(DESIGN).png

# The checks below take the placed layout once its chains are stitched.
CHECKED := $(if $(SCAN_STITCH),stitch,place)
STITCHED := $(if $(SCAN_STITCH),1,0)

# Equivalence of the placed netlist with the RTL
$(BUILD)/equiv/inputs.sha: FORCE | $(BUILD)/$(CHECKED)/$(DESIGN).def
	@$(call stamp,tools/prove.sh $(RTL_FILES) $(BUILD)/$(CHECKED)/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v,$(TOOL_VERSIONS))

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha
	rm -f $@
	$(call prove,$(BUILD)/equiv/work,$(BUILD)/$(CHECKED)/$(DESIGN).v,$(BUILD)/synth/stages,$(RTL_FILES))
	touch $@

equiv: $(BUILD)/equiv/passed

# Constraints and taps on the placed layout
early: $(BUILD)/$(CHECKED)/$(DESIGN).def
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

# Floorplan and scan targets
check-floorplan: $(BUILD)/$(CHECKED)/$(DESIGN).def
	DEF=$< SCAN_STITCHED=$(STITCHED) START_DEF=$(BUILD)/$(PLACE_FROM)/$(DESIGN).def $(OPENROAD) -no_splash -exit -log $(BUILD)/place/floorplan_check.log \
	  checks/floorplan_check.tcl > /dev/null || { grep -A20 '^ok\|^FAIL' $(BUILD)/place/floorplan_check.log; exit 1; }
	@grep -A20 '^ok\|^FAIL' $(BUILD)/place/floorplan_check.log

# Sign-off groups that need no layout
# The front checks get a folder of their own, so that they never empty a
# whole sign-off run's folder.
signoff-front:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/$(DESIGN)-front

# Cell counts at STREAMS = 3, 4 and 5
counts: | $(SRAM_VIEWS)
	for streams in 3 4 5; do \
	  mkdir -p $(BUILD)/counts/$$streams; \
	  STREAMS=$$streams $(call synthesize,$(BUILD)/counts/$$streams,$(RTL_FILES),$(BUILD)/counts/$$streams/synth.log); \
	  echo "STREAMS=$$streams $$(grep -h '^cells\|^area' $(BUILD)/counts/$$streams/synth.log | tr '\n' ' ')"; \
	done

# Every step runs even after one fails, so one run shows all that fails.
CI_STEPS := signoff-front check-reset-crossings place $(CHECKED) equiv early check-floorplan

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 || { echo "ci: failed:$$missed"; exit 1; }

clean:
	rm -rf $(BUILD)

FORCE:

# Back end, from clock trees to the GDS
-include flow/backend.mk

# Functional ECOs on the routed block
-include flow/eco.mk

# Protocol models, outside CI (about ten minutes with the fault variants)
model:
	bash model/murphi/run_models.sh
	bash model/murphi/run_models.sh --faults

# The project's own checks of the routed block, for targets that sign-off
# does not measure
check-scan-shift: $(BUILD)/final/$(DESIGN).gds
	$(PYTHON) checks/scan_shift $(BUILD)/final/$(DESIGN).v $(BUILD)/stitch/scan_chains.txt \
	  --build $(BUILD)/checks/scan_shift

check-reset:
	$(PYTHON) checks/reset_sim --build $(BUILD)/checks/reset_sim

# Resets that reach a register, SRAM or clock gate between its clock edges
check-reset-crossings:
	$(PYTHON) checks/reset_crossings.py --design design.json --build $(BUILD)/checks/reset_crossings

# ECO room of the routed block, timed with the hand-off's slow-corner SPEF
check-eco-room: $(BUILD)/final/$(DESIGN).def $(BUILD)/handoff/$(DESIGN)_ss_100C_1v60.spef
	mkdir -p $(BUILD)/checks
	DEF=$< SPEF=$(word 2,$^) $(OPENROAD) -no_splash -exit -log $(BUILD)/checks/eco_room.log checks/eco_room.tcl

# Pin, clock and scan tables of the integration notes against the base's views
check-notes: $(HANDOFF_VIEWS) $(BUILD)/stitch/scan_chains.txt
	$(PYTHON) checks/integration_notes.py --notes doc/integration.rst --handoff $(BUILD)/handoff \
	  --chains $(BUILD)/stitch/scan_chains.txt

# Block's share of the IR-drop budget, from the last whole sign-off report
check-ir-share:
	$(PYTHON) checks/ir_share.py build/signoff/$(DESIGN)/report.json

OWN_CHECKS := check-power-sources check-floorplan check-scan-shift check-reset check-reset-crossings check-eco-room check-ir-share check-handoff check-mesh-taps check-liberty check-notes

# Every stage from the RTL to the GDS and the hand-off views, then the whole
# sign-off run and the project's own checks. Every step runs even after one
# fails, and the target fails if any did.
signoff: $(BUILD)/final/$(DESIGN).gds $(HANDOFF_VIEWS)
	@failed=""; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) || failed="$$failed sign-off"; \
	for step in $(OWN_CHECKS) $(ECO_SIGNOFF_TARGETS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# The committed feed points must match the power grid that the flow builds.
check-power-sources: $(BUILD)/pdn/$(DESIGN).def
	$(PYTHON) flow/power_sources.py $< $(BUILD)/pdn/power_sources.toml
	cmp signoff/power_sources.toml $(BUILD)/pdn/power_sources.toml
