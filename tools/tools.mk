# Make include for the team's tools: gatesyn for synthesis, laypnr for layout stages, openroad for pictures.
# The top Makefile includes this file from the repository root.

RRE_BUILD ?= build/rre
RRE_REPORTS ?= $(RRE_BUILD)/reports
RRE_LOGS ?= $(RRE_BUILD)/logs
RRE_STAMPS := $(RRE_BUILD)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RRE_THREADS ?= 8
SIGNOFF_HOME ?= /opt/signoff
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
comma := ,

RRE_RTL := $(sort $(wildcard rtl/rre*.sv))
RRE_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl constraints/*.py)
RRE_FUNC_SDC := constraints/rre_func.sdc
RRE_LONGLIFE := $(RRE_BUILD)/longlife/longlife_all.tcl
RRE_LONGLIFE_FILES := $(addprefix $(RRE_BUILD)/longlife/longlife_,$(addsuffix .tcl,slow typical fast all))
RRE_SDC_INPUTS := $(RRE_CONSTRAINTS) $(RRE_LONGLIFE_FILES) $(SIGNOFF_HOME)/sdc.tcl
RRE_LATE_SCRIPTS := flow/corners.tcl flow/rc.tcl flow/extraction.tcl flow/stage_report.tcl flow/clock_nets.tcl constraints/rre_layout.sdc

# Every stage reads the same settings from the environment.
RRE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(RRE_THREADS) \
  RESULTS=$(abspath $(RRE_BUILD)) REPORTS=$(abspath $(RRE_REPORTS)) \
  LONGLIFE_DIR=$(abspath $(RRE_BUILD)/longlife) SDC_FILE=$(abspath $(RRE_FUNC_SDC)) \
  NETLIST=$(abspath $(RRE_BUILD)/synth.v)

.PHONY: longlife synth floorplan place place_image check_floorplan clean_layout \
  cts route eco final gds final_image views equiv rre_always

$(RRE_BUILD) $(RRE_REPORTS) $(RRE_LOGS) $(RRE_STAMPS):
	mkdir -p $@

# Stage stamps
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds the checksums
# of a stage's inputs and the settings that reach it, and is rewritten only when these change, so a stage
# depends on its stamp alone.
RRE_SETTINGS = PLATFORM_DIR=$(PLATFORM_DIR) NUM_ENGINES=$(NUM_ENGINES)
$(RRE_STAMPS)/%.sha256: rre_always | $(RRE_STAMPS)
	@{ echo "$(RRE_SETTINGS)"; sha256sum $(filter-out rre_always,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Long-life set-up, derived from the kit
longlife: $(RRE_LONGLIFE)
$(RRE_STAMPS)/longlife.sha256: constraints/longlife.py $(wildcard rtl/*.sv) signoff/rre.limits.toml
$(RRE_LONGLIFE): $(RRE_STAMPS)/longlife.sha256 | $(RRE_BUILD)
	$(PYTHON) constraints/longlife.py --out $(RRE_BUILD)/longlife

# Synthesis
# The SDC sources the sign-off helper and the long-life files, which lie outside its own folder.
synth: $(RRE_BUILD)/synth.v
$(RRE_STAMPS)/synth.sha256: $(RRE_RTL) $(RRE_SDC_INPUTS) tools/synth.tcl
$(filter-out $(RRE_LONGLIFE),$(RRE_LONGLIFE_FILES)): $(RRE_LONGLIFE)
$(RRE_BUILD)/synth.v: $(RRE_STAMPS)/synth.sha256 | $(RRE_REPORTS) $(RRE_LOGS)
	$(RRE_ENV) RTL_FILES="$(abspath $(RRE_RTL))" SDC_READ_DIR=$(SIGNOFF_HOME) \
	  DESIGN_DIR=$(realpath $(RRE_BUILD)) $(if $(NUM_ENGINES),NUM_ENGINES=$(NUM_ENGINES)) \
	  gatesyn --run-record $(RRE_LOGS)/synth.json tools/synth.tcl > $(RRE_LOGS)/synth.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042" $(RRE_LOGS)/synth.log

# Floorplan: outline, macros, pins, taps, power grid, scan flops
floorplan: $(RRE_BUILD)/2_floorplan.odb
$(RRE_STAMPS)/floorplan.sha256: $(RRE_BUILD)/synth.v $(RRE_SDC_INPUTS) \
  $(addprefix flow/,setup.tcl rc.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl)
$(RRE_BUILD)/2_floorplan.odb: $(RRE_STAMPS)/floorplan.sha256
	$(RRE_ENV) laypnr -exit flow/floorplan.tcl > $(RRE_LOGS)/2_floorplan.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/2_floorplan.log; exit 1)
	grep -E "^(Outline|Macros|Scan):" $(RRE_LOGS)/2_floorplan.log

# Placement: global placement, scan chains, repair, detailed placement
place: $(RRE_BUILD)/3_place.odb
$(RRE_STAMPS)/place.sha256: $(RRE_BUILD)/2_floorplan.odb $(RRE_SDC_INPUTS) \
  $(addprefix flow/,setup.tcl rc.tcl place.tcl scan_stitch.tcl scan_enable_tree.tcl)
$(RRE_BUILD)/3_place.odb: $(RRE_STAMPS)/place.sha256
	$(RRE_ENV) laypnr -exit flow/place.tcl > $(RRE_LOGS)/3_place.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/3_place.log; exit 1)
	grep -E "^Scan:" $(RRE_LOGS)/3_place.log
	cat $(RRE_REPORTS)/place_wns.rpt $(RRE_REPORTS)/place_tns.rpt

# Picture of the placed design
place_image: $(RRE_BUILD)/place.png
$(RRE_STAMPS)/place_image.sha256: $(RRE_BUILD)/3_place.odb flow/image.tcl
$(RRE_BUILD)/place.png: $(RRE_STAMPS)/place_image.sha256
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RRE_BUILD)/3_place.def \
	  IMAGE_PNG=$(abspath $@) openroad -no_init -exit flow/image.tcl > $(RRE_LOGS)/place_image.log 2>&1

# Floorplan and scan targets on the placed design
check_floorplan: $(RRE_BUILD)/3_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(RRE_BUILD)/3_place.def --synth-cells $(RRE_REPORTS)/synth_cells.rpt \
	  --flow flow --misses flow/floorplan.misses > $(RRE_REPORTS)/check_floorplan.rpt \
	  || (grep -v "^ok" $(RRE_REPORTS)/check_floorplan.rpt; exit 1)
	grep -E "^MISS|^check_floorplan" $(RRE_REPORTS)/check_floorplan.rpt

# Clock tree: tree, macro clocks, repair at both corners
cts: $(RRE_BUILD)/4_cts.odb
$(RRE_STAMPS)/cts.sha256: $(RRE_BUILD)/3_place.odb $(RRE_SDC_INPUTS) $(RRE_LATE_SCRIPTS) flow/cts.tcl \
  flow/scan_leaves.tcl
$(RRE_BUILD)/4_cts.odb: $(RRE_STAMPS)/cts.sha256
	$(RRE_ENV) laypnr -exit flow/cts.tcl > $(RRE_LOGS)/4_cts.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/4_cts.log; exit 1)
	grep -E "^Clock:" $(RRE_LOGS)/4_cts.log
	cat $(RRE_REPORTS)/cts_figures.rpt

# Routing: global route, repair, detailed route
route: $(RRE_BUILD)/5_route.odb
$(RRE_STAMPS)/route.sha256: $(RRE_BUILD)/4_cts.odb $(RRE_SDC_INPUTS) $(RRE_LATE_SCRIPTS) flow/route.tcl flow/register_sizes.tcl
$(RRE_BUILD)/5_route.odb: $(RRE_STAMPS)/route.sha256
	$(RRE_ENV) laypnr -exit flow/route.tcl > $(RRE_LOGS)/5_route.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/5_route.log; exit 1)
	grep -E "^Route:" $(RRE_LOGS)/5_route.log
	cat $(RRE_REPORTS)/route_figures.rpt

# ECO: repair on the routed database, incremental global and detailed route
eco: $(RRE_BUILD)/6_eco.odb
$(RRE_STAMPS)/eco.sha256: $(RRE_BUILD)/5_route.odb $(RRE_SDC_INPUTS) $(RRE_LATE_SCRIPTS) flow/eco.tcl flow/register_sizes.tcl
$(RRE_BUILD)/6_eco.odb: $(RRE_STAMPS)/eco.sha256
	$(RRE_ENV) laypnr -exit flow/eco.tcl > $(RRE_LOGS)/6_eco.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/6_eco.log; exit 1)
	grep -E "^Eco:" $(RRE_LOGS)/6_eco.log
	cat $(RRE_REPORTS)/eco_figures.rpt
# The ECO stage writes its parasitics beside its database, and the final stage reads both
$(RRE_BUILD)/6_eco.spef: $(RRE_BUILD)/6_eco.odb ;

# Final database: fillers, checks, final.def before extraction, parasitics per corner
final: $(RRE_BUILD)/final.odb
$(RRE_STAMPS)/final.sha256: $(RRE_BUILD)/6_eco.odb $(RRE_BUILD)/6_eco.spef $(RRE_SDC_INPUTS) $(RRE_LATE_SCRIPTS) flow/finish.tcl
$(RRE_BUILD)/final.odb: $(RRE_STAMPS)/final.sha256
	$(RRE_ENV) laypnr -exit flow/finish.tcl > $(RRE_LOGS)/7_final.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/7_final.log; exit 1)
	grep -E "^Final:" $(RRE_LOGS)/7_final.log
	cat $(RRE_REPORTS)/final_figures.rpt

# GDS: the final DEF streamed with the kit's cell layouts (KLayout)
gds: $(RRE_BUILD)/final.gds
$(RRE_STAMPS)/gds.sha256: $(RRE_BUILD)/final.odb flow/stream_gds.py
$(RRE_BUILD)/final.gds: $(RRE_STAMPS)/gds.sha256
	$(PYTHON_EXE) flow/stream_gds.py --platform $(PLATFORM_DIR) --def $(RRE_BUILD)/final.def \
	  --out $@ > $(RRE_LOGS)/8_gds.log 2>&1 || (tail -20 $(RRE_LOGS)/8_gds.log; exit 1)
	tail -1 $(RRE_LOGS)/8_gds.log

# Picture of the final design
final_image: $(RRE_BUILD)/final.png
$(RRE_STAMPS)/final_image.sha256: $(RRE_BUILD)/final.odb flow/image.tcl
$(RRE_BUILD)/final.png: $(RRE_STAMPS)/final_image.sha256
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RRE_BUILD)/final.def \
	  IMAGE_PNG=$(abspath $@) openroad -no_init -exit flow/image.tcl > $(RRE_LOGS)/final_image.log 2>&1

# Supply bumps for the drop analysis, from the final DEF's M9 straps
signoff/rre.power.toml: $(RRE_BUILD)/final.odb flow/power_sources.py
	$(PYTHON) flow/power_sources.py --def $(RRE_BUILD)/final.def --out $@

# Hand-off views: LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode, one laypnr session a corner
# The views wait for the final layout and its GDS through RRE_FINAL. A build folder that holds a finished layout
# without the stage stamps, such as a copy, takes RRE_FINAL= on the command line, so that make uses the layout as
# it stands and does not run the flow again.
RRE_FINAL ?= $(RRE_BUILD)/final.gds
views: $(RRE_BUILD)/views/rre_fast.lib
$(RRE_STAMPS)/views.sha256: $(RRE_FINAL) $(RRE_SDC_INPUTS) flow/views.tcl flow/views_sdc.tcl
$(RRE_BUILD)/views/rre_fast.lib: $(RRE_STAMPS)/views.sha256 | $(RRE_LOGS)
	rm -rf $(RRE_BUILD)/views
	for corner in slow typical fast; do \
	  $(RRE_ENV) VIEW_CORNER=$$corner laypnr -exit flow/views.tcl > $(RRE_LOGS)/9_views_$$corner.log 2>&1 \
	    || { tail -20 $(RRE_LOGS)/9_views_$$corner.log; exit 1; }; \
	done
	ls $(RRE_BUILD)/views

# Equivalence of the final netlist and the RTL (eqcheck)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the build folder's real
# path with its inputs one folder below. The chains' scan outputs are taken off both sides, and scan_en is
# held at 0 by the job file.
RRE_EQUIV = $(realpath $(RRE_BUILD))/equiv
RRE_EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib.gz)))) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
equiv: $(RRE_BUILD)/final.odb tools/equiv.yaml flow/netlist_without_ports.py
	rm -rf $(RRE_EQUIV)
	mkdir -p $(RRE_EQUIV)/in
	gatesyn ref --top rre $(addprefix --lib ,$(RRE_EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(RRE_EQUIV)/findings.txt -o $(RRE_EQUIV)/in/ref.v $(abspath $(RRE_RTL)) > $(RRE_LOGS)/10_equiv_ref.log 2>&1 \
	  || (tail -20 $(RRE_LOGS)/10_equiv_ref.log; exit 1)
	$(PYTHON) flow/netlist_without_ports.py --in $(RRE_BUILD)/final.v --out $(RRE_EQUIV)/in/net.v --ports scan_out
	sed -e "s|@LIBERTY@|[$(subst $() ,$(comma) ,$(foreach lib,$(RRE_EQUIV_LIBS),'$(lib)'))]|" \
	  -e "s|@THREADS@|$(RRE_THREADS)|" tools/equiv.yaml > $(RRE_EQUIV)/job.yaml
	cd $(RRE_EQUIV) && eqcheck --config job.yaml > $(abspath $(RRE_LOGS))/10_equiv.log 2>&1 \
	  || (tail -20 $(abspath $(RRE_LOGS))/10_equiv.log; exit 1)
	tail -3 $(RRE_LOGS)/10_equiv.log

# Recovery report (laypnr reads each stage's database)
# Every standard cell that the flow added after synthesis, by stage, repair and what it serves, with its
# power at the workload from the sign-off power run. It runs after sign-off, whose power table it needs.
RRE_RECOVERY = $(RRE_BUILD)/recovery
RRE_RECOVERY_STAGES := floorplan place cts route eco final
RRE_POWER_TABLE ?= build/signoff/rre/power/instances.tsv
RRE_SIGNOFF_REPORT ?= build/signoff/rre/report.json

.PHONY: recovery_report
recovery_report: $(RRE_BUILD)/final.odb | $(RRE_LOGS)
	rm -rf $(RRE_RECOVERY)
	for stage in $(RRE_RECOVERY_STAGES); do \
	  $(RRE_ENV) RECOVERY_STAGE=$$stage RECOVERY_WORK=$(abspath $(RRE_RECOVERY)) \
	    laypnr -exit flow/recovery_dump.tcl > $(RRE_LOGS)/11_recovery_$$stage.log 2>&1 \
	    || { tail -5 $(RRE_LOGS)/11_recovery_$$stage.log; exit 1; }; \
	done
	set -o pipefail; $(PYTHON) flow/recovery_report.py --work $(RRE_RECOVERY) --netlist $(RRE_BUILD)/synth.v \
	  --power $(RRE_POWER_TABLE) --signoff-report $(RRE_SIGNOFF_REPORT) \
	  --out $(RRE_RECOVERY)/recovery.rpt --csv $(RRE_RECOVERY)/recovery.csv | tee $(RRE_RECOVERY)/recovery.log

clean_layout:
	rm -f $(RRE_BUILD)/2_floorplan.* $(RRE_BUILD)/3_place.* $(RRE_BUILD)/4_cts.* $(RRE_BUILD)/5_route.* \
	  $(RRE_BUILD)/6_eco.* $(RRE_BUILD)/final.* $(RRE_BUILD)/place.png $(RRE_BUILD)/final.png $(RRE_STAMPS)/*
