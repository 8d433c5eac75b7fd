# Gandera-IPR build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
DESIGN_JSON ?= design.json
FLOW_WORK ?= build/flow

RESULTS := $(FLOW_WORK)/results/asap7/gandera_ipr/base
STAMPS := $(FLOW_WORK)/stamps
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))

# The platform replaces DONT_USE_CELLS from the design config, so it goes on
# the command line. ICG and SDFH stay usable for the clock gates and the scan
# swap. DFFHQx4 has no scan twin, and RVT is loaded only for the port driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL*_ASAP7* *_ASAP7_75t_R

# $(1) the work folder
orfs_in = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/$(1) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(call orfs_in,$(FLOW_WORK))

# A stage runs again only when the checksum of its inputs changes.
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(STAMPS)
	@sum=$$( (echo '$(DONT_USE)'; sha256sum $(2)) | sha256sum | cut -d' ' -f1 ); \
	if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(3) && echo $$sum > $(STAMPS)/$(1) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

FLOW_CONSTRAINTS := constraints/gandera_ipr_func.sdc

.PHONY: synth floorplan place cts grt drt1 route eco final handoff signoff check check-bad cells cells-bad clean

# Synthesis sees design.json without the bench, model and goal entries, so
# a new bench run does not start the flow again.
SYNTH_JSON := $(FLOW_WORK)/synth_design.json
synth:
	@mkdir -p $(FLOW_WORK) && jq -S 'del(.bench, .spec, .model, .goal, .lineage)' $(DESIGN_JSON) > $(SYNTH_JSON)
	$(call stage,synth,flow/config.mk flow/synth.mk flow/synth.tcl $(SYNTH_JSON) $(RTL_FILES) $(FLOW_CONSTRAINTS), \
	  $(ORFS) clean_synth && $(ORFS) synth)

# The floorplan's setup repair sees ideal wires and spent over ten minutes
# on paths 700 ps short without gaining on them, so its margin stops it at
# once. Placement and the tree repair timing with wires.
floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.mk flow/floorplan_plan.tcl flow/core_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl, \
	  $(ORFS) SETUP_SLACK_MARGIN=-1000 do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan flow/place.mk flow/scan_stitch.tcl, \
	  $(ORFS) do-place)

cts: place
	$(call stage,cts,$(STAMPS)/place flow/cts.mk flow/pre_cts.tcl flow/sram_clock.tcl flow/port_clock.tcl flow/regs_branch.tcl flow/clock_leaves.tcl flow/scan_restitch.tcl flow/chain_ends.tcl flow/post_cts.tcl, \
	  $(ORFS) do-cts)

grt: cts
	$(call stage,grt,$(STAMPS)/cts flow/route.mk flow/pre_global_route.tcl flow/post_global_route.tcl, \
	  $(ORFS) do-5_1_grt)

# Detailed routing: the flow's own step, every round by default
# (flow/drt.mk), its database kept so that a continuation can start from it.
# It needs about 55 GB of memory and swap together.
include flow/drt.mk
drt1: grt
	$(call stage,drt1,$(STAMPS)/grt flow/route.mk flow/drt.mk, \
	  $(ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$(DRT_FIRST_ITERATIONS) && \
	  cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt1.odb)

# The route stage takes drt1's database as it is. DRT_CONTINUE=1 runs
# flow/drt_continue.tcl on it instead, for a drt1 of fewer rounds; that
# router stopped in its first round on final-1 (DRT-1231, a pin without an
# access point inside its worker, on a net whose wire reaches the pin across
# the worker's edge).
DRT_CONTINUE ?= 0
ifeq ($(DRT_CONTINUE),1)
ROUTE_STEP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/drt_continue.tcl RUN_LOG_NAME_STEM=5_2_route_continue
else
ROUTE_STEP = cp $(RESULTS)/5_2_route_drt1.odb $(RESULTS)/5_2_route.odb
endif

route: drt1
	$(call stage,route-$(DRT_CONTINUE),$(STAMPS)/drt1 flow/route.mk flow/drt.mk flow/drt_continue.tcl flow/drt_edges.tcl, \
	  $(ROUTE_STEP) && \
	  cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_pre_eco.odb)

# Repair on the routed database, then fill. ECO=fix (the default) makes
# cells SLVT where setup or slew is short (flow/eco_swap.tcl, with its
# parasitics from a session of its own, flow/eco_extract.tcl, since
# extraction re-encodes the wires of the database it reads), then puts
# delay cells at the hold misses and buffers on the nets whose slew is short
# and at a bare input port (flow/eco_fix.tcl), and routes the changed nets
# again, with the wires of nets that reach a pin across a router worker's
# edge removed first (flow/drt_edges.tcl; about 3 h 12 min of routing on
# final-10). ECO=swap stops after the swaps and needs no new routing.
# ECO=0 takes the routed database as it is. ECO=1 runs the full repair
# (flow/eco.tcl), whose own detailed route starts from routed wires as the
# continuation does. The fix ECO's clock edits (flow/eco_clock.tcl) move
# leaf buffers that stand far from their sinks and delay clock-gate branches
# whose port registers are clocked early; after its route the drivers of
# register clock pins still slow at SS become SLVT (flow/eco_clock_swap.tcl,
# on parasitics extracted from the routed result). ECO_REROUTE_NETS names nets that
# lose their wires and are routed again: net17500 of grt-10's routed
# database met an SRAM pin with an M4 corner-spacing marker at sign-off
# (final-11) that the router's own check did not report.
ECO ?= fix
ECO_REROUTE_NETS ?= net17500
SWAP_STEP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_swap
ifeq ($(ECO),1)
ECO_STEP = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
else ifeq ($(ECO),swap)
ECO_STEP = $(SWAP_STEP)
else ifeq ($(ECO),fix)
ECO_STEP = $(SWAP_STEP) ECO_OUTPUT=$(CURDIR)/$(RESULTS)/5_2_route_swap.odb && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_2_eco_fix ECO_REROUTE_NETS='$(ECO_REROUTE_NETS)' && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract_fix \
    ECO_EXTRACT_DB=5_2_route.odb ECO_EXTRACT_SPEF=5_2_route_fix.spef && \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_clock_swap
else
ECO_STEP = cp $(RESULTS)/5_2_route_pre_eco.odb $(RESULTS)/5_2_route.odb
endif

eco: route
	$(call stage,eco-$(ECO),$(STAMPS)/route-$(DRT_CONTINUE) flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/eco_swap.tcl flow/eco_fix.tcl flow/eco_clock.tcl flow/eco_clock_swap.tcl flow/drt_edges.tcl flow/regs_branch.tcl flow/upper_layer_rc.tcl, \
	  $(ECO_STEP) && $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

final: eco
	$(call stage,final,$(STAMPS)/eco-$(ECO) flow/route.mk flow/upper_layer_rc.tcl, \
	  $(ORFS) do-finish do-gds)

# Functional ECO: the RTL at the head, synthesised in a work folder of its
# own, patched into a routed database built from earlier RTL
# (ECO_FUNC_BASE, by default this build's, final-12's at the RTL of 95aa625).
# flow/eco_func_patch.py finds the register, clock-gate and output pins
# whose function changed and the cells that drive them anew, and
# flow/eco_func.tcl makes the edits, moves new reads of a buffer tree's root
# (the unit resets) to the tree's nearest net, repairs and routes the changed
# nets. flow/eco_mend.tcl then gives far reads of an inverted reset
# (ECO_FUNC_INVERTED) an inverter from the reset tree, long clock leaves a
# repeater and the scan chains their balance, and routes the changed nets
# again. On the routed result, cells on paths within ECO_FUNC_SWAP_MARGIN ps
# of setup and drivers of nets near the slew limit become SLVT
# (flow/eco_swap.tcl on parasitics from flow/eco_extract.tcl, no new
# routing); the fill, final report and GDS follow in the work folder. Sign-off of the
# result is signoff/gandera_ipr_eco.toml. On a database built from the head's
# own RTL the patch is empty.
ECO_FUNC_WORK ?= build/eco_func
ECO_FUNC_BASE ?= $(RESULTS)
ECO_FUNC_RESULTS := $(ECO_FUNC_WORK)/results/asap7/gandera_ipr/base
# Without the wires of nets across a router worker's edge removed first, the
# router stopped 19 min into its first round on a scan enable pin that no edit
# touched (DRT-1231), as on final-9
ECO_FUNC_EDGES ?= 1
# The router stopped twice on this scan enable net's pin at
# u_residual_path/g_dpcm[2].g_column[5].sums[2][2] (DRT-1231) unless its
# wires were removed first
ECO_FUNC_REROUTE_NETS ?= net17104
# final-14's route read -3.10 ps at SS on a reset path of final-12 whose
# root net was routed again; the swap leaves 10 ps against sign-off's
# extraction
ECO_FUNC_SWAP_MARGIN ?= 10
# final-14: four new decoder cells read the QN of the rst_recon_n register
# about 130 um away (350.7 ps of slew at SS)
ECO_FUNC_INVERTED ?= _00_
ECO_FUNC_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_FUNC_ORFS = $(call orfs_in,$(ECO_FUNC_WORK))

.PHONY: eco-func
eco-func:
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_FUNC_WORK)
	$(call stage,eco-func,$(ECO_FUNC_WORK)/stamps/synth $(ECO_FUNC_BASE)/5_2_route.odb flow/eco_func_patch.py flow/eco_func_names.tcl flow/eco_func.tcl flow/eco_common.tcl flow/upper_layer_rc.tcl flow/route.mk, \
	  mkdir -p $(ECO_FUNC_WORK)/patch && \
	  ls $(ECO_FUNC_LIBS)/asap7sc7p5t_*_SS_*.lib* $(ECO_FUNC_LIBS)/fakeram*.lib | grep -E '_(LVT|SLVT)_|fakeram' > $(ECO_FUNC_WORK)/patch/liberty.txt && \
	  for netlist in base:$(ECO_FUNC_BASE)/1_2_yosys.v new:$(ECO_FUNC_RESULTS)/1_2_yosys.v; do \
	    yosys -q -p "$$(sed 's/^/read_liberty -lib /; s/$$/;/' $(ECO_FUNC_WORK)/patch/liberty.txt) read_verilog $${netlist#*:}; hierarchy -top gandera_ipr; write_json $(ECO_FUNC_WORK)/patch/$${netlist%%:*}.json" || exit 1; \
	  done && \
	  cp $(ECO_FUNC_BASE)/5_2_route.odb $(ECO_FUNC_RESULTS)/5_2_route_base.odb && \
	  cp $(ECO_FUNC_BASE)/5_1_grt.sdc $(ECO_FUNC_BASE)/5_2_route_fix.spef $(ECO_FUNC_RESULTS)/ && \
	  ECO_FUNC_NAMES_DB=$(ECO_FUNC_RESULTS)/5_2_route_base.odb ECO_FUNC_NAMES_DIR=$(ECO_FUNC_WORK)/patch \
	    openroad -exit -no_init -threads 1 flow/eco_func_names.tcl && \
	  python3 flow/eco_func_patch.py --old $(ECO_FUNC_WORK)/patch/base.json --new $(ECO_FUNC_WORK)/patch/new.json \
	    --db-nets $(ECO_FUNC_WORK)/patch/nets.txt --db-insts $(ECO_FUNC_WORK)/patch/insts.txt \
	    --liberty $(ECO_FUNC_WORK)/patch/liberty.txt --tcl $(ECO_FUNC_WORK)/patch/patch.tcl && \
	  $(ECO_FUNC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_func.tcl RUN_LOG_NAME_STEM=5_2_eco_func \
	    ECO_FUNC_DB=5_2_route_base.odb ECO_FUNC_SPEF=5_2_route_fix.spef \
	    ECO_FUNC_PATCH=$(CURDIR)/$(ECO_FUNC_WORK)/patch/patch.tcl ECO_FUNC_EDGES=$(ECO_FUNC_EDGES) \
	    ECO_FUNC_REROUTE_NETS='$(ECO_FUNC_REROUTE_NETS)' && \
	  cp $(ECO_FUNC_RESULTS)/5_2_route.odb $(ECO_FUNC_RESULTS)/5_2_route_eco_func.odb)
	$(call stage,eco-func-mend,$(STAMPS)/eco-func flow/eco_extract.tcl flow/eco_mend.tcl flow/eco_route.tcl flow/drt_edges.tcl flow/eco_common.tcl flow/upper_layer_rc.tcl flow/route.mk, \
	  cp $(ECO_FUNC_RESULTS)/5_2_route_eco_func.odb $(ECO_FUNC_RESULTS)/5_2_route_pre_eco.odb && \
	  $(ECO_FUNC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_mend_extract && \
	  $(ECO_FUNC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_mend.tcl RUN_LOG_NAME_STEM=5_2_eco_mend \
	    ECO_MEND_DB=5_2_route_pre_eco.odb ECO_MEND_SPEF=5_2_route_eco.spef ECO_MEND_INVERTED='$(ECO_FUNC_INVERTED)' && \
	  cp $(ECO_FUNC_RESULTS)/5_2_route.odb $(ECO_FUNC_RESULTS)/5_2_route_mend.odb)
	$(call stage,eco-func-swap,$(STAMPS)/eco-func-mend flow/eco_extract.tcl flow/eco_swap.tcl flow/eco_common.tcl flow/upper_layer_rc.tcl flow/route.mk, \
	  cp $(ECO_FUNC_RESULTS)/5_2_route_mend.odb $(ECO_FUNC_RESULTS)/5_2_route_pre_eco.odb && \
	  $(ECO_FUNC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_func_extract && \
	  $(ECO_FUNC_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_eco_func_swap \
	    ECO_SETUP_MARGIN=$(ECO_FUNC_SWAP_MARGIN) && \
	  $(ECO_FUNC_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

# The patch's prover: pairs that agree on the random values but differ must
# not be proven equal, and equal pairs in other forms must be
.PHONY: eco-prove-test eco-prove-bad
eco-prove-test:
	python3 tests/eco/prove_test.py

# The same pairs judged by the random values alone must fail
eco-prove-bad:
	@if python3 tests/eco/prove_test.py --random; then \
	  echo "eco-prove-bad: the check passed a bad input"; exit 1; \
	else \
	  echo "eco-prove-bad: the check failed as it should"; \
	fi

# Hand-off views: GDS, LEF abstract, netlist, SPEF, func and shift SDC as
# sign-off reads them, pin order, and the timing model at SS and FF, each
# corner in a session of its own
HANDOFF ?= build/handoff
HANDOFF_INPUTS := flow/handoff.tcl flow/handoff_sdc.tcl constraints/gandera_ipr_func.sdc constraints/gandera_ipr_shift.sdc

# $(1) the flow command of the work folder, $(2) its results folder
define handoff_views
	HANDOFF_MODE=func HANDOFF_CONSTRAINTS=$(CURDIR)/constraints $(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_func && \
	  HANDOFF_MODE=shift HANDOFF_CONSTRAINTS=$(CURDIR)/constraints $(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_shift && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_slow CORNERS=slow && \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_fast CORNERS=fast && \
	  mkdir -p $(HANDOFF) && \
	  cp $(2)/handoff/* $(2)/6_final.gds $(2)/6_final.v $(2)/6_final.spef $(HANDOFF)/
endef

handoff: final
	$(call stage,handoff,$(STAMPS)/final $(HANDOFF_INPUTS), \
	  $(call handoff_views,$(ORFS),$(RESULTS)))

# Sign-off, its figures written to runs/signoff.csv, then our own checks on
# the final netlist, each run even where one before it fails (make -k)
signoff: final
	signoff run signoff/gandera_ipr.toml -j $(NUM_CORES) --record; status=$$?; \
	$(MAKE) -k --no-print-directory check cells xcheck scan clocks CHECK_DB=$(RESULTS)/6_final.odb \
	  COUNT_DB=$(RESULTS)/6_final.odb SCAN_NETLIST=$(RESULTS)/6_final.odb CLOCK_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# The same for the functional ECO's result: sign-off with its own
# configuration, our own checks and the hand-off views, from
# $(ECO_FUNC_RESULTS). It starts no flow stage.
.PHONY: eco-func-signoff
eco-func-signoff:
	signoff run signoff/gandera_ipr_eco.toml -j $(NUM_CORES) --record; status=$$?; \
	$(MAKE) -k --no-print-directory check cells xcheck scan clocks CHECK_DB=$(ECO_FUNC_RESULTS)/6_final.odb \
	  COUNT_DB=$(ECO_FUNC_RESULTS)/6_final.odb SCAN_NETLIST=$(ECO_FUNC_RESULTS)/6_final.odb CLOCK_DB=$(ECO_FUNC_RESULTS)/6_final.odb || status=1; \
	$(call handoff_views,$(ECO_FUNC_ORFS),$(ECO_FUNC_RESULTS)) || status=1; \
	exit $$status

# Floorplan and scan targets on the placed design
check:
	CHECK_DB=$(or $(CHECK_DB),$(RESULTS)/3_place.odb) CHECK_SETTINGS=flow/floorplan.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The same check on a settings file that routes signals on M9 must fail
check-bad:
	@if CHECK_DB=$(RESULTS)/3_place.odb CHECK_SETTINGS=tests/cases/floorplan_route_m9.mk \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl; then \
	  echo "check-bad: the check passed a bad input"; exit 1; \
	else \
	  echo "check-bad: the check failed as it should"; \
	fi

# Placed cells without taps and fill, and the SLVT share (at most 28%)
COUNT_DB ?= $(RESULTS)/3_place.odb
cells:
	COUNT_DB=$(COUNT_DB) openroad -exit -no_init scripts/cell_counts.tcl

# The same count held to a 5% SLVT limit must fail
cells-bad:
	@if COUNT_DB=$(RESULTS)/3_place.odb SLVT_MAX_PCT=5 openroad -exit -no_init scripts/cell_counts.tcl; then \
	  echo "cells-bad: the check passed a bad input"; exit 1; \
	else \
	  echo "cells-bad: the check failed as it should"; \
	fi

CHECKS_WORK ?= build/checks
include scripts/checks.mk
include scripts/clocks.mk

clean:
	rm -rf $(FLOW_WORK)

# Interval and latency sweep over TU pairs (tests/pairs). PAIRS_QUICK=1 runs a sample, and
# PAIRS_CASES runs a case file of its own.
PAIRS_JOBS ?= 5
PAIRS_QUICK ?=
PAIRS_CASES ?=
PAIRS_BUILD := build/pairs
PAIRS_OUT ?= $(PAIRS_BUILD)/run
PAIRS_SIM := $(PAIRS_BUILD)/obj/pairs_sim
PAIRS_SOURCES := $(wildcard tb/models/*.v) $(RTL_FILES) model/ipr_model_pkg.sv tb/ipr_stream_pkg.sv tests/pairs/pairs_tb.sv

$(PAIRS_SIM): $(PAIRS_SOURCES) $(DESIGN_JSON)
	@mkdir -p $(PAIRS_BUILD)
	verilator --binary --timing -O2 -j $(PAIRS_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pairs_tb -Mdir $(PAIRS_BUILD)/obj -o pairs_sim \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" $(PAIRS_SOURCES) > $(PAIRS_BUILD)/build.log 2>&1 \
	  || { tail -20 $(PAIRS_BUILD)/build.log; exit 1; }

.PHONY: pairs
pairs: $(PAIRS_SIM)
	python3 tests/pairs/run_pairs.py --sim $(PAIRS_SIM) --jobs $(PAIRS_JOBS) --out $(PAIRS_OUT) \
	  $(if $(PAIRS_QUICK),--quick) $(if $(PAIRS_CASES),--cases $(PAIRS_CASES))
