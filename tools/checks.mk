# Make include for the project's own checks. Poppy runs the scan shift and four-state benches; the other
# checks run open tools (OpenSTA, OpenROAD) from their own scripts in flow/checks.

SHELL := /bin/bash
RRE_BUILD ?= build/rre
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RRE_CHECKS ?= $(RRE_BUILD)/checks
RRE_CHECK_THREADS ?= 3

# Layout stage that the layout checks read: 3_place, 4_cts, 5_route, 6_eco or final
RRE_CHECK_STAGE ?= final
RRE_CHECK_DEF = $(RRE_BUILD)/$(RRE_CHECK_STAGE).def

# Simulator commands; each check appends '-f FILE' with its sources and plusargs
RRE_SCAN_SIMULATOR = poppy sim --top rre_scan_tb -nospecify --threads $(RRE_CHECK_THREADS) --build-threads $(RRE_CHECK_THREADS)
RRE_XPROP_SIMULATOR = poppy sim --top rre_xprop_tb --threads $(RRE_CHECK_THREADS) --build-threads $(RRE_CHECK_THREADS) --seed 1
RRE_XPROP_NETLIST_SIMULATOR = $(RRE_XPROP_SIMULATOR) -nospecify

RRE_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
RRE_CHECK_RUN = set -o pipefail;

.PHONY: checks checks_early check_slvt check_sdc_longlife check_scan check_xprop check_xprop_netlist \
  check_clock_layers check_clock_tree flow_gate simulator_commands

checks_early: check_sdc_longlife check_xprop check_xprop_netlist
checks: checks_early check_slvt check_scan check_clock_layers check_clock_tree flow_gate check_floorplan

$(RRE_CHECKS):
	mkdir -p $@

# Constraints and four-state simulation, before layout
check_sdc_longlife: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(RRE_CHECK_ENV) $(PYTHON) flow/checks/sdc_longlife.py --netlist $(RRE_BUILD)/synth.v \
	  $(foreach mode,func shift capture,--sdc constraints/rre_$(mode).sdc) \
	  --longlife-dir $(RRE_BUILD)/longlife --work $(RRE_CHECKS)/sdc_longlife --threads $(RRE_CHECK_THREADS) \
	  | tee $(RRE_CHECKS)/sdc_longlife.rpt

check_xprop: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(PYTHON) flow/checks/xprop.py --simulator "$(RRE_XPROP_SIMULATOR)" \
	  --work $(RRE_CHECKS)/xprop | tee $(RRE_CHECKS)/xprop.rpt

check_xprop_netlist: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(RRE_CHECK_ENV) $(PYTHON) flow/checks/xprop.py --netlist $(RRE_BUILD)/synth.v \
	  --simulator "$(RRE_XPROP_NETLIST_SIMULATOR)" --work $(RRE_CHECKS)/xprop_netlist \
	  | tee $(RRE_CHECKS)/xprop_netlist.rpt

# Layout checks on the stage that RRE_CHECK_STAGE names
check_slvt: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(PYTHON) flow/checks/slvt_share.py --def $(RRE_CHECK_DEF) \
	  | tee $(RRE_CHECKS)/slvt_share.rpt

check_scan: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(RRE_CHECK_ENV) $(PYTHON) flow/checks/scan_shift.py --def $(RRE_CHECK_DEF) \
	  --simulator "$(RRE_SCAN_SIMULATOR)" --threads $(RRE_CHECK_THREADS) --work $(RRE_CHECKS)/scan_shift \
	  | tee $(RRE_CHECKS)/scan_shift.rpt

# Routed layout: clock wire layers, clock tree figures and the flow gate
# The gate judges one stage: route (as CI runs it), eco or final. It reads the stage's layout and figures,
# the router's DRC reports up to that stage and the logs of every layout stage up to it.
RRE_GATE_STAGE ?= route
RRE_GATE_LAYOUT_route = 5_route
RRE_GATE_LAYOUT_eco = 6_eco
RRE_GATE_LAYOUT_final = final
RRE_GATE_DRC_route = route_drc
RRE_GATE_DRC_eco = route_drc eco_drc
RRE_GATE_DRC_final = route_drc eco_drc
RRE_GATE_LOGS_route = 2_floorplan 3_place 4_cts 5_route
RRE_GATE_LOGS_eco = $(RRE_GATE_LOGS_route) 6_eco
RRE_GATE_LOGS_final = $(RRE_GATE_LOGS_eco) 7_final

check_clock_layers: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(RRE_CHECK_ENV) $(PYTHON) flow/checks/clock_layers.py --def $(RRE_CHECK_DEF) \
	  | tee $(RRE_CHECKS)/clock_layers.rpt

# The clock tree check reads the stage's own SPEF where the flow wrote one, and extracts otherwise.
RRE_CHECK_SPEF = $(wildcard $(RRE_BUILD)/$(RRE_CHECK_STAGE).spef)

check_clock_tree: | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(RRE_CHECK_ENV) $(PYTHON) flow/checks/clock_tree.py --def $(RRE_CHECK_DEF) \
	  --tree-def $(RRE_BUILD)/4_cts.def \
	  $(if $(RRE_CHECK_SPEF),--parasitics spef --spef slow $(RRE_CHECK_SPEF) --spef fast $(RRE_CHECK_SPEF)) \
	  --longlife-dir $(RRE_BUILD)/longlife --work $(RRE_CHECKS)/clock_tree --threads $(RRE_CHECK_THREADS) \
	  | tee $(RRE_CHECKS)/clock_tree.rpt

flow_gate: $(RRE_BUILD)/$(RRE_GATE_LAYOUT_$(RRE_GATE_STAGE)).odb | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(RRE_CHECK_ENV) $(PYTHON) flow/checks/flow_gate.py \
	  --def $(RRE_BUILD)/$(RRE_GATE_LAYOUT_$(RRE_GATE_STAGE)).def \
	  --figures $(RRE_BUILD)/reports/$(RRE_GATE_STAGE)_figures.rpt \
	  $(foreach report,$(RRE_GATE_DRC_$(RRE_GATE_STAGE)),--drc $(RRE_BUILD)/reports/$(report).rpt) \
	  $(foreach log,$(RRE_GATE_LOGS_$(RRE_GATE_STAGE)),--log $(RRE_BUILD)/logs/$(log).log) \
	  --longlife-dir $(RRE_BUILD)/longlife --work $(RRE_CHECKS)/flow_gate --threads $(RRE_CHECK_THREADS) \
	  | tee $(RRE_CHECKS)/flow_gate.rpt

# The tests of the checks take their simulator commands from here
simulator_commands:
	@echo "scan $(RRE_SCAN_SIMULATOR)"
	@echo "xprop $(RRE_XPROP_SIMULATOR)"
	@echo "xprop_netlist $(RRE_XPROP_NETLIST_SIMULATOR)"
