# Functional ECOs on the routed block
#
# Each ECO is a netlist edit laid into the routed database of the revision
# before it: ECO 1 starts from the base revision, ECO 2 from ECO 1. The patched
# copy of the sources is the reference of the equivalence proof, and its
# synthesis the netlist that sign-off compares with. The Makefile includes
# this after flow/backend.mk.

eco_goal := $(.DEFAULT_GOAL)

ECO1_PATCH := eco/eco1.patch
ECO2_PATCH := eco/eco2.patch
ECO_COPIED := design.json rtl tb tests model
TCLSH := tclsh

# The stage's script, which a trial may replace on the command line
ECO_APPLY := flow/eco_apply.tcl

# The proofs take fewer threads than the layout steps, and the thread count
# is not in their stamps.
ECO_PROOF_THREADS := 3

.PHONY: eco1 eco2 eco2-edit eco1-synth eco2-synth eco1-picture eco2-picture signoff-eco1 signoff-eco2 check-eco1 check-eco2

# Rules of one ECO: $(call eco_rules,NAME,START_FINAL,START_SOURCES,START_TARGET,START_STAMP,VARIABLE_PREFIX,EDIT)
# START_FINAL is the folder of the start's routed database and DEF.
# START_STAMP is a file that exists once the start revision's sources do.
# START_TARGET is what make builds before the edit. It is empty for ECO 1,
# because the base revision is frozen: its routed database is taken as it
# stands and never rebuilt from here (make final builds it).
# EDIT is the edit script that the stage sources.
define eco_rules
$(1)_DIR := build/$(DESIGN)_$(1)

# Patched sources
$$($(1)_DIR)/src/inputs.sha: FORCE | $(5)
	@test -f $$($(6)_PATCH) || { echo "$(1): $$($(6)_PATCH) is missing" >&2; exit 1; }
	@$$(call stamp,$$($(6)_PATCH) flow/eco_design.py $$(shell find $$(addprefix $(3)/,$$(ECO_COPIED)) -type f 2>/dev/null | sort),sources)

$$($(1)_DIR)/src/design.json: $$($(1)_DIR)/src/inputs.sha
	rm -rf $$($(1)_DIR)/src/copy $$@
	mkdir -p $$($(1)_DIR)/src/copy
	cp -r $$(addprefix $(3)/,$$(ECO_COPIED)) $$($(1)_DIR)/src/copy/
	patch -p1 --no-backup-if-mismatch -d $$($(1)_DIR)/src/copy < $$($(6)_PATCH)
	$(PYTHON) flow/eco_design.py $$($(1)_DIR)/src/copy/design.json --root $$($(1)_DIR)/src/copy --out $$@

# Synthesis of the patched copy, with the base revision's script, for the
# sign-off's comparison
$$($(1)_DIR)/synth/inputs.sha: FORCE | $$($(1)_DIR)/src/design.json $(SRAM_VIEWS)
	@$$(call stamp,$$($(1)_DIR)/src/inputs.sha tools/synth.tcl tools/tools.mk $(SETTINGS) $(FUNC_SDC) $(SRAM_VIEWS),$(TOOL_VERSIONS) threads=$(THREADS))

$$($(1)_DIR)/synth/$(DESIGN).v: $$($(1)_DIR)/synth/inputs.sha
	rm -rf $$($(1)_DIR)/synth/stages $$($(1)_DIR)/synth/run.json
	files=$$$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_DIR)/src/design.json) && \
	  $$(call synthesize,$$($(1)_DIR)/synth,$$$$files,$$($(1)_DIR)/synth/synth.log)

$(1)-synth: $$($(1)_DIR)/synth/$(DESIGN).v

# Routed database with the edit
$$($(1)_DIR)/final/inputs.sha: FORCE | $(4) $(7)
	@test -f $(2)/$(DESIGN).odb || { echo "$(1): the start database $(2)/$(DESIGN).odb is missing" >&2; exit 1; }
	@test -f $(7) || { echo "$(1): $(7) is missing" >&2; exit 1; }
	@$$(call stamp,$(ECO_APPLY) $(7) $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(SRAM_VIEWS) $(2)/$(DESIGN).odb,$(TOOL_VERSIONS) threads=$(THREADS))

$$($(1)_DIR)/final/$(DESIGN).def: $$($(1)_DIR)/final/inputs.sha
	ECO_NAME=$(1) ECO_START=$(2)/$(DESIGN).odb ECO_EDIT=$(7) STAGE_DIR=$$($(1)_DIR)/final \
	  $$(call layout,$(ECO_APPLY),$$($(1)_DIR)/final/eco.log)
	@cat $$($(1)_DIR)/final/eco.txt

$$($(1)_DIR)/final/$(DESIGN).gds: $$($(1)_DIR)/final/$(DESIGN).def flow/gds_merge.py $(SRAM_VIEWS)
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $$< --top $(DESIGN) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(BUILD)/views/$(SRAM).lef --gds $(CELL_GDS) --gds $(SRAM_GDS) \
	  --work $$($(1)_DIR)/final/klayout --out $$@ --png $$($(1)_DIR)/final/$(DESIGN).png --lyp $(PLATFORM_DIR)/sky130hd.lyp

# Picture of the changed region
$$($(1)_DIR)/final/changed.png: $$($(1)_DIR)/final/$(DESIGN).def flow/eco_picture.tcl
	DEF=$$< ADDED=$$($(1)_DIR)/final/added.txt IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit -log $$($(1)_DIR)/final/picture.log flow/eco_picture.tcl > /dev/null

$(1)-picture: $$($(1)_DIR)/final/changed.png

# Equivalence of the edited layout's netlist with the patched RTL. The base
# synthesis gives the hints, since the edited netlist is the base netlist
# with a few cells added.
$$($(1)_DIR)/equiv/passed: override THREADS = $(ECO_PROOF_THREADS)
$$($(1)_DIR)/equiv/passed: $$($(1)_DIR)/final/$(DESIGN).def $$($(1)_DIR)/src/design.json
	rm -f $$@
	files=$$$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$($(1)_DIR)/src/design.json) && \
	  $$(call prove,$$($(1)_DIR)/equiv/work,$$($(1)_DIR)/final/$(DESIGN).v,$(BUILD)/synth/stages,$$$$files)
	touch $$@

$(1): $$($(1)_DIR)/final/$(DESIGN).gds $$($(1)_DIR)/final/changed.png $$($(1)_DIR)/equiv/passed

# The project's checks of the ECO against its start
check-$(1): $$($(1)_DIR)/final/$(DESIGN).def
	@failed=""; \
	$(TCLSH) checks/eco_displacement.tcl $(2)/$(DESIGN).def $$< || failed="$$$$failed displacement"; \
	$(TCLSH) checks/eco_frozen.tcl $(2)/$(DESIGN).def $$< || failed="$$$$failed frozen"; \
	FINAL=$$($(1)_DIR)/final/$(DESIGN).odb START_DEF=$(2)/$(DESIGN).def ADDED=$$($(1)_DIR)/final/added.txt \
	  $$(call layout,checks/eco_scan_clock.tcl,$$($(1)_DIR)/final/eco_scan_clock.log) || failed="$$$$failed scan-clock"; \
	grep -h '^ok\|^FAIL\|^eco scan' $$($(1)_DIR)/final/eco_scan_clock.log; \
	test -z "$$$$failed" || { echo "check-$(1): failed:$$$$failed"; exit 1; }

signoff-$(1): $(1) $(1)-synth
	@failed=""; \
	$(SIGNOFF) run signoff/$(DESIGN)_$(1).toml -j $(THREADS) || failed="$$$$failed sign-off"; \
	$(MAKE) --no-print-directory check-$(1) || failed="$$$$failed check-$(1)"; \
	test -z "$$$$failed" || { echo "signoff-$(1): failed:$$$$failed"; exit 1; }
endef

$(eval $(call eco_rules,eco1,$(BUILD)/final,.,,design.json,ECO1,eco/eco1_edit.tcl))

# ECO 2 starts from ECO 1's routed database as it stands, and make builds
# ECO 1 first only when that database is missing. ECO 1's stage reruns on
# make eco1 alone, because every layout run of it gives a different start.
ECO2_START := build/$(DESIGN)_eco1/final
ECO2_EDIT := build/$(DESIGN)_eco2/edit/eco2_edit.tcl
$(eval $(call eco_rules,eco2,$(ECO2_START),build/$(DESIGN)_eco1/src/copy,$(if $(wildcard $(ECO2_START)/$(DESIGN).odb),,eco1),build/$(DESIGN)_eco1/src/design.json,ECO2,$(ECO2_EDIT)))

# ECO 2's edit, found afresh in ECO 1's routed netlist. Pins are moved only
# from the nets they were found on, so an edit from another start fails.
$(dir $(ECO2_EDIT))inputs.sha: FORCE | $(if $(wildcard $(ECO2_START)/$(DESIGN).odb),,eco1)
	@test -f $(ECO2_START)/$(DESIGN).v || { echo "eco2: the start netlist $(ECO2_START)/$(DESIGN).v is missing" >&2; exit 1; }
	@$(call stamp,eco/eco2_points.py $(SLOW_LIB) $(ECO2_START)/$(DESIGN).v $(ECO2_START)/$(DESIGN).def,points)

$(ECO2_EDIT): $(dir $(ECO2_EDIT))inputs.sha
	$(PYTHON) eco/eco2_points.py --netlist $(ECO2_START)/$(DESIGN).v \
	  --liberty $(SLOW_LIB) --out $@ > $(dir $@)points.log || { cat $(dir $@)points.log; exit 1; }
	@cat $(dir $@)points.log

eco2-edit: $(ECO2_EDIT)

# Sign-off levels for `make signoff`: the base block, then each ECO
SIGNOFF_LEVELS := $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_eco2
ECO_SIGNOFF_TARGETS := signoff-eco1 signoff-eco2

.DEFAULT_GOAL := $(eco_goal)
