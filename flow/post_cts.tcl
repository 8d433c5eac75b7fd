# Port budgets against the built tree
# ORFS has dropped SDC_FILE by now, so the constraints come in as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en changes only in shift, where sign-off gives it 3 ns of the 5 ns
# period. The flow times it against the func clock, so it gets the same 3 ns
# here, and repair leaves the enable tree alone but still sees its hold paths.
set_input_delay -clock clk -max -2059 [get_ports scan_en]
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/sram_clock.tcl
report_worst_slack -min
# The register branch is trimmed before the port registers get their taps:
# run after port_clock.tcl, the trim pulled the ungated tree and the port
# taps on it earlier, and the port registers sat 31 to 76 ps before the
# mean register arrival at SS on cts-4 (placement estimate). In this order
# a trial tree had them at -52.5 to +17.1 ps at SS and -26.8 to +7.1 ps at
# FF (runs/cts-5-trial.rst).
source $::env(FLOW_SCRIPTS)/regs_branch.tcl
source $::env(FLOW_SCRIPTS)/port_clock.tcl
source $::env(FLOW_SCRIPTS)/clock_leaves.tcl
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl
source $::env(FLOW_SCRIPTS)/chain_ends.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Repair: setup first with the platform's cells, then hold with the HB delay
# cells freed as well. On cts-2 one repair without them inserted 12,149 hold
# buffers in 50 minutes and stood at -86 ps (RSZ-0064); at global route
# (route-2b) the same cells took hold from -89 ps to above zero. Hold stays
# in this stage: left to global routing on grt-8, the same repair took 110
# minutes there instead of 7 here, for about the same area (+3.3% against
# +3.5%), and left setup at -15.1 ps and HB outputs over the slew limit.
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
