# Kolkata-RRE block build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include tools/checks.mk

.PHONY: all test ci bench verify early model signoff handoff macro_power layout_image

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
ci: test verify place check_floorplan early route flow_gate equiv

# The README's layout picture, generated from the final DEF and committed
layout_image: gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=build/rre/final.def \
	  IMAGE_PNG=$(abspath doc/images/rre_layout.png) openroad -threads 2 -no_init -exit flow/image_routed.tcl

# Hand-off views for the NIC top
handoff: gds views

# The whole sign-off from a clean checkout, then the project's own checks
signoff: gds longlife macro_power
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS)
	$(MAKE) checks
