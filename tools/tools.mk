# Make include for the team's tools: gatesyn for synthesis, laypnr for layout stages, openroad for pictures.
# The top Makefile includes this file from the repository root.

RRE_BUILD ?= build/rre
RRE_REPORTS ?= $(RRE_BUILD)/reports
RRE_LOGS ?= $(RRE_BUILD)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RRE_THREADS ?= 8
SIGNOFF_HOME ?= /opt/signoff
PYTHON ?= python3

RRE_RTL := $(sort $(wildcard rtl/rre*.sv))
RRE_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl constraints/*.py)
RRE_FUNC_SDC := constraints/rre_func.sdc
RRE_LONGLIFE := $(RRE_BUILD)/longlife/longlife_all.tcl
RRE_FLOW_SCRIPTS := $(wildcard flow/*.tcl)

# Every stage reads the same settings from the environment.
RRE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(RRE_THREADS) \
  RESULTS=$(abspath $(RRE_BUILD)) REPORTS=$(abspath $(RRE_REPORTS)) \
  LONGLIFE_DIR=$(abspath $(RRE_BUILD)/longlife) SDC_FILE=$(abspath $(RRE_FUNC_SDC)) \
  NETLIST=$(abspath $(RRE_BUILD)/synth.v)

.PHONY: longlife synth floorplan place place_image check_floorplan clean_layout

$(RRE_BUILD) $(RRE_REPORTS) $(RRE_LOGS):
	mkdir -p $@

# Long-life set-up, derived from the kit
longlife: $(RRE_LONGLIFE)
$(RRE_LONGLIFE): constraints/longlife.py | $(RRE_BUILD)
	$(PYTHON) constraints/longlife.py --out $(RRE_BUILD)/longlife

# Synthesis
# The SDC sources the sign-off helper and the long-life files, which lie outside its own folder.
synth: $(RRE_BUILD)/synth.v
$(RRE_BUILD)/synth.v: $(RRE_RTL) $(RRE_CONSTRAINTS) $(RRE_LONGLIFE) tools/synth.tcl | $(RRE_REPORTS) $(RRE_LOGS)
	$(RRE_ENV) RTL_FILES="$(abspath $(RRE_RTL))" SDC_READ_DIR=$(SIGNOFF_HOME) \
	  DESIGN_DIR=$(realpath $(RRE_BUILD)) $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES)) \
	  gatesyn --run-record $(RRE_LOGS)/synth.json tools/synth.tcl > $(RRE_LOGS)/synth.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(RRE_LOGS)/synth.log

# Floorplan: outline, macros, pins, taps, power grid, scan flops
floorplan: $(RRE_BUILD)/2_floorplan.odb
$(RRE_BUILD)/2_floorplan.odb: $(RRE_BUILD)/synth.v $(RRE_FLOW_SCRIPTS)
	$(RRE_ENV) laypnr -exit flow/floorplan.tcl > $(RRE_LOGS)/2_floorplan.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/2_floorplan.log; exit 1)
	grep -E "^(Outline|Macros|Scan):" $(RRE_LOGS)/2_floorplan.log

# Placement: global placement, scan chains, repair, detailed placement
place: $(RRE_BUILD)/3_place.odb
$(RRE_BUILD)/3_place.odb: $(RRE_BUILD)/2_floorplan.odb $(RRE_FLOW_SCRIPTS)
	$(RRE_ENV) laypnr -exit flow/place.tcl > $(RRE_LOGS)/3_place.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/3_place.log; exit 1)
	grep -E "^Scan:" $(RRE_LOGS)/3_place.log
	cat $(RRE_REPORTS)/place_wns.rpt $(RRE_REPORTS)/place_tns.rpt

# Picture of the placed design
place_image: $(RRE_BUILD)/place.png
$(RRE_BUILD)/place.png: $(RRE_BUILD)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RRE_BUILD)/3_place.def \
	  IMAGE_PNG=$(abspath $@) openroad -no_init -exit flow/image.tcl > $(RRE_LOGS)/place_image.log 2>&1

# Floorplan and scan targets on the placed design
check_floorplan: $(RRE_BUILD)/3_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(RRE_BUILD)/3_place.def --synth-cells $(RRE_REPORTS)/synth_cells.rpt \
	  --flow flow > $(RRE_REPORTS)/check_floorplan.rpt \
	  || (grep -v "^ok" $(RRE_REPORTS)/check_floorplan.rpt; exit 1)
	tail -1 $(RRE_REPORTS)/check_floorplan.rpt

clean_layout:
	rm -f $(RRE_BUILD)/2_floorplan.* $(RRE_BUILD)/3_place.* $(RRE_BUILD)/place.png
