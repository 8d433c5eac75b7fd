# Hand-off constraints of one mode, as sign-off reads them
#
# The flow's own 6_final.sdc is the func file with scan_en left free and the
# tree stage's budget on scan_en, so it is not delivered. We read the mode's
# file on the final database with its parasitics, with the tree built and,
# for func, scan_en held at 0, and write it out resolved: the port budgets
# then carry the reference pin that the mean-arrival rule picked over both
# corners, and no file outside the views is sourced.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(HANDOFF_MODE)
set out $::env(RESULTS_DIR)/handoff
file mkdir $out

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(HANDOFF_CONSTRAINTS)/$::env(DESIGN_NAME)_$mode.sdc

# Each mode holds scan_en by case analysis
write_sdc -no_timestamp -digits 3 $out/$::env(DESIGN_NAME)_$mode.sdc
set written [open $out/$::env(DESIGN_NAME)_$mode.sdc r]
set text [read $written]
close $written
set expected [dict get {func 0 shift 1} $mode]
if {![regexp "set_case_analysis $expected \[^\n\]*scan_en" $text]} {
  error "handoff: $mode SDC has no set_case_analysis $expected on scan_en"
}
