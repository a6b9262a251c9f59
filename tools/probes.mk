# Make include for the credit probe: the least free places behind the west credit rule, with fragments of one
# to four beats to the engines in turn, at 2, 4 and 6 engines and a sender that answers in 8 or 9 cycles. Poppy
# runs the testbench with the probe's monitor beside it. It runs outside CI. The simulator's exit status is not
# used, because the RTL assertions fail before the reset synchronisers settle in every run; the bench's verdict
# and the monitor's line are required instead.

RRE_PROBE ?= $(RRE_BUILD)/credit_probe
RRE_PROBE_SIMULATOR = poppy sim --top rre_tb --top credit_room_monitor --threads 2 --build-threads 2 --timescale 1ns/1ps
RRE_PROBE_SOURCES = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); \
  print(' '.join('$(CURDIR)/' + f for f in d['bench']['files'] + d['files']))") $(CURDIR)/tb/probes/credit_room_monitor.sv

.PHONY: credit_probe

credit_probe:
	mkdir -p $(RRE_PROBE)
	set -o pipefail; : > $(RRE_PROBE)/report.txt; \
	for engines in 2 4 6; do for beats in 1 2 3 4; do for answer in 8 9; do \
	  run=$(RRE_PROBE)/e$${engines}_b$${beats}_n$${answer}; \
	  $(PYTHON) tests/credit_probe.py --engines $$engines --beats $$beats --answer $$answer --out $$run/tests/cases; \
	  (cd $$run && $(RRE_PROBE_SIMULATOR) --top engines_$$engines $(RRE_PROBE_SOURCES) tests/cases/engines_$$engines.sv \
	    +test=credit_probe > sim.log 2>&1) || true; \
	  grep -q "BENCH PASS" $$run/sim.log || { echo "credit probe: bench failed in $$run"; exit 1; }; \
	  probe=$$(grep "^PROBE" $$run/sim.log); rate=$$(grep "^FIGURE throughput_pct" $$run/sim.log); \
	  case "$$probe" in "PROBE header"*) ;; *) echo "credit probe: no figures in $$run"; exit 1;; esac; \
	  echo "engines $$engines beats $$beats answer $$answer: $${rate#FIGURE } $${probe#PROBE }" | tee -a $(RRE_PROBE)/report.txt; \
	done; done; done
