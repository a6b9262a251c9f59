# Kolkata-RRE block build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 8

include tools/tools.mk

.PHONY: all test ci bench verify early model signoff

all: place

# Unit tests of the reference model and of the project's own checks
test:
	$(PYTHON) -m pytest -q tests constraints flow

# Bench, mutants and coverage on the RTL
bench:
	signoff run signoff/rre.toml --only lock,design,bench --out build/signoff/bench

verify:
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/verify

# Constraints and taps on the placed design
early: place
	signoff run signoff/rre.toml --early build/rre/3_place.def --out build/signoff/early

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Continuous integration
ci: test verify place check_floorplan early

# The whole sign-off from a clean checkout
signoff: place
	signoff run signoff/rre.toml -j $(SIGNOFF_JOBS)
