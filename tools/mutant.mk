# Make include for the surviving mutant's evidence: the merge proof in sby and the side-by-side simulation in
# poppy. It runs outside CI.

SHELL := /bin/bash
RRE_BUILD ?= build/rre
PYTHON ?= python3
RRE_MUTANT ?= $(RRE_BUILD)/mutant
RRE_MUTANT_JOBS ?= 4

# Simulator command; the script appends '-f FILE' with the sources and plusargs of each run
RRE_MUTANT_SIMULATOR = poppy sim --top rre_tb --top side_by_side --threads 1 --build-threads 1 --seed 1

.PHONY: mutant_evidence mutant_proof mutant_simulation

mutant_evidence: mutant_proof mutant_simulation

$(RRE_MUTANT):
	mkdir -p $@

mutant_proof: | $(RRE_MUTANT)
	set -o pipefail; $(PYTHON) tb/mutant/merge_proof.py --work $(RRE_MUTANT)/proof | tee $(RRE_MUTANT)/proof.rpt

mutant_simulation: | $(RRE_MUTANT)
	set -o pipefail; $(PYTHON) tb/mutant/side_by_side.py --simulator "$(RRE_MUTANT_SIMULATOR)" \
	  --jobs $(RRE_MUTANT_JOBS) --work $(RRE_MUTANT)/simulation | tee $(RRE_MUTANT)/simulation.rpt
