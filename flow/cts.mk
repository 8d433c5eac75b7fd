# Clock tree settings

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15
# Placement parasitics read setup 80 ps better than global route did on
# cts-1 (+0.02 ps against -82.4 ps), so the repair after the tree aims 50 ps
# above zero.
export SETUP_SLACK_MARGIN = 50
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl

# Tree buffers
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Port register taps (port_clock.tcl) aim this far after the mean early
# register arrival that placement estimates. On a trial tree with the
# register branch trimmed first and offset 0, the ungated port registers
# sat at a median of -28.1 ps against the mean at SS (-26.8 to +7.1 ps at
# FF); on final-1 routing moved them 8.7 ps earlier at FF against the
# tree stage's estimate (median -35.6 ps routed, -26.9 ps on cts-4), so
# the taps aim 10 ps late.
export PORT_CLOCK_OFFSET_PS = 10
