# Parasitics of one corner for the hand-off views, by OpenROAD's extractor
#
#   DEF=final.def CORNER=ss_100C_1v60 SPEF=out.spef openroad -exit flow/extract.tcl
#
# The hand-off SPEF and the Liberty views made from it follow the extraction
# that the sign-off makes of the same layout: OpenROAD's extractor with the
# kit's rules at max, nominal and min for the slow, typical and fast corners,
# and the technology LEF's resistances. The router's own extractor, with the
# same DEF, rules and resistances, gave 5.7% more capacitance over all nets
# and 3.3% less resistance, and the Liberty views made from it were up to
# 0.18 ns from flat timing on the sign-off's parasitics (run record "Where
# the scheduler's setup slack goes", section "The hand-off extraction").
source flow/settings.tcl
foreach name {DEF CORNER SPEF} {
  if {![info exists ::env($name)]} { error "extract: $name is not set" }
}
set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $corners $::env(CORNER)]} { error "extract: no rules for the corner $::env(CORNER)" }
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corners $::env(CORNER)].calibre
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
