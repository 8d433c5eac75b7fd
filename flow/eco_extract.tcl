# Parasitics of the routed database, for the swap ECO
#
# Kept out of eco_swap.tcl's session: extract_parasitics re-encodes the
# database's wires, and the DEF of a database written after it has M2 paths
# with short end segments, which the GDS merge joins. On final-4 and final-6
# sign-off then found database shapes missing from the GDS.
#
# ECO_EXTRACT_DB and ECO_EXTRACT_SPEF name another database and its SPEF
# (the fix ECO's routed result, for flow/eco_clock_swap.tcl).
set db [expr {[info exists ::env(ECO_EXTRACT_DB)] ? $::env(ECO_EXTRACT_DB) : "5_2_route_pre_eco.odb"}]
set spef [expr {[info exists ::env(ECO_EXTRACT_SPEF)] ? $::env(ECO_EXTRACT_SPEF) : "5_2_route_eco.spef"}]
read_db $::env(RESULTS_DIR)/$db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$spef
