# Reset, scan and hazard checks of our own, included from the top Makefile

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
CHECKS_WORK ?= build/h_checks
export FLOW_HOME DESIGN_JSON

# An empty XCHECK_NETLIST runs the RTL of design.json
XCHECK_NETLIST ?=
SCAN_NETLIST ?= build/flow/results/asap7/gandera_ipr/base/3_place.odb

.PHONY: xcheck xcheck-bad scan scan-bad hazard-equiv

xcheck:
	scripts/xcheck.sh $(CHECKS_WORK)/xcheck "$(XCHECK_NETLIST)"

# A tile that is never reset, and one that has lost the reset of rec_valid
xcheck-bad:
	scripts/xcheck_bad.sh $(CHECKS_WORK)/xcheck_bad "$(XCHECK_NETLIST)"

scan:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan

# One chain cut, and one flop out of shift mode
scan-bad:
	scripts/scan_bad.sh $(SCAN_NETLIST) $(CHECKS_WORK)/scan_bad

# Bit 9 of the hazard check's span ends, stuck at 0, proved to change nothing
hazard-equiv:
	scripts/hazard_equiv.sh $(CHECKS_WORK)/hazard_equiv
