# Kolkata-RRE block build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include tools/checks.mk
include tools/mutant.mk
include tools/probes.mk

.PHONY: all test ci bench verify early model signoff release handoff macro_power layout_image

all: gds views

# Unit tests of the reference model and of the project's own checks
test:
	$(PYTHON) -m pytest -q tests constraints

# Bench, coverage and mutants on the RTL
bench:
	signoff run signoff/rre.toml --only lock,design,bench --out build/signoff/bench

verify:
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/verify

# Macro Liberty without power groups, for the power corner
MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
macro_power: build/rre/macro_power/fakeram_256x128.lib
build/rre/macro_power/fakeram_256x128.lib: flow/macro_power_lib.py
	$(PYTHON) flow/macro_power_lib.py --out build/rre/macro_power $(MACRO_LIBS)

# Constraints and taps on the placed design
early: place longlife macro_power
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS) --early build/rre/3_place.def --out build/signoff/early

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Continuous integration: tests, bench and mutants, the flow through detailed
# routing with its gate, the early sign-off and the equivalence proof
# Two jobs run side by side: the bench and the early sign-off beside the layout stages, and the flow gate
# beside the ECO and final stages that the equivalence proof needs. Every step runs even when one fails, so
# that CI reports them all, and CI fails if any did.
CI_STEPS := test verify place check_floorplan early route flow_gate equiv
ci:
	$(MAKE) -k -j 2 $(CI_STEPS)

# README layout pictures
# doc/images/rre_layout.png (release 1.1) and rre_layout_head.png (the layout at HEAD) are generated files,
# committed for the README. flow/image_units.py draws LAYOUT_IMAGE from LAYOUT_DEF, the final DEF of this build
# unless another run's DEF is given.
LAYOUT_DEF ?= $(RRE_BUILD)/final.def
LAYOUT_IMAGE ?= doc/images/rre_layout.png
layout_image: $(if $(filter $(RRE_BUILD)/final.def,$(LAYOUT_DEF)),$(RRE_BUILD)/final.odb)
	$(PYTHON_EXE) flow/image_units.py --platform $(PLATFORM_DIR) --def $(LAYOUT_DEF) --out $(LAYOUT_IMAGE)

# Hand-off views for the NIC top, each read back once written
# The GDS is the one that the layout flow streams. The kit ships no layout for the abstract SRAM macros, so
# they stay empty cells in it, and the check counts them.
handoff: views | $(RRE_CHECKS)
	$(RRE_CHECK_RUN) $(PYTHON_EXE) flow/views_check.py --def $(RRE_BUILD)/final.def --work $(RRE_CHECKS)/views \
	  gds --gds $(RRE_BUILD)/final.gds | tee $(RRE_CHECKS)/views_gds.rpt
	$(RRE_CHECK_RUN) $(PYTHON) flow/checks/lef_pins.py --lef $(RRE_BUILD)/views/rre.lef --def $(RRE_BUILD)/final.def \
	  | tee $(RRE_CHECKS)/lef_pins.rpt
	$(RRE_CHECK_RUN) $(PYTHON) flow/views_check.py --def $(RRE_BUILD)/final.def --work $(RRE_CHECKS)/views \
	  --threads $(RRE_CHECK_THREADS) liberty \
	  $(foreach corner,slow typical fast,--lib $(corner)=$(RRE_BUILD)/views/rre_$(corner).lib) \
	  | tee $(RRE_CHECKS)/views_liberty.rpt
	$(RRE_CHECK_RUN) $(PYTHON) flow/views_check.py --def $(RRE_BUILD)/final.def --work $(RRE_CHECKS)/views \
	  --threads $(RRE_CHECK_THREADS) netlist --netlist $(RRE_BUILD)/views/rre.v --spef $(RRE_BUILD)/views/rre.spef \
	  | tee $(RRE_CHECKS)/views_netlist.rpt
	$(RRE_CHECK_RUN) $(PYTHON) flow/views_check.py --work $(RRE_CHECKS)/views --threads $(RRE_CHECK_THREADS) \
	  sdc $(foreach mode,func shift capture,--sdc $(RRE_BUILD)/views/rre_$(mode).sdc) --netlist $(RRE_BUILD)/views/rre.v \
	  | tee $(RRE_CHECKS)/views_sdc.rpt

# The whole sign-off from a clean checkout, then the project's own checks and the recovery report
# SIGNOFF_ARGS passes options such as --record to the sign-off command. Every own check runs and the recovery
# report is written even where a check fails (make -k); the target still fails if any of them failed.
signoff: gds longlife macro_power
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) -k checks recovery_report

# The release bars on the layout that make signoff has built; no item may be open
release: gds longlife macro_power
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS) --release $(SIGNOFF_ARGS)
