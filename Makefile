# Ilvaite-HRC build

TAPS ?= 2
GRADE ?= 1100
NUM_CORES ?= 8
FLOW_DIR ?= build/flow$(if $(filter-out 2,$(TAPS)),/taps$(TAPS))
export TAPS GRADE FLOW_DIR NUM_CORES
export TMPDIR = /tmp

.DEFAULT_GOAL := flow
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

YOSYS = yosys
OPENROAD = openroad -no_splash -threads $(NUM_CORES) -exit
OPENROAD_PYTHON = openroad -python -no_splash -threads $(NUM_CORES)
LOG_DIR = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports

# RTL, from design.json once it exists
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
export RTL_FILES

SETTINGS = flow/settings.tcl
FLOW_SDC = constraints/ilvaite_hrc_flow.sdc

# Liberty copies, unpacked from the kit
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DATE_AO = 211120
LIB_DATE_INVBUF = 220122
LIB_DATE_OA = 211120
LIB_DATE_SEQ = 220123
LIB_DATE_SIMPLE = 211120
LIBS = $(foreach corner,SS FF,$(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(FLOW_DIR)/lib/asap7sc7p5t_$(group)_$(flavour)_$(corner).lib)))

$(FLOW_DIR)/lib/asap7sc7p5t_%.lib:
	@mkdir -p $(@D)
	zcat -f $(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$*_nldm_$(LIB_DATE_$(firstword $(subst _, ,$*))).lib*)) > $@

.PHONY: libs
libs: $(LIBS)

# Stages
.PHONY: synth floorplan pdn scan global_place place check_floorplan flow clean_flow

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_4_tapcell.odb
pdn: $(FLOW_DIR)/2_5_pdn.odb
scan: $(FLOW_DIR)/2_6_scan.odb $(REPORT_DIR)/sdc_func.txt $(REPORT_DIR)/sdc_shift.txt
global_place: $(FLOW_DIR)/3_1_global_place.odb
place: $(FLOW_DIR)/3_place.odb $(REPORT_DIR)/3_place.png
check_floorplan: $(REPORT_DIR)/floorplan_check.txt
flow: place check_floorplan stitch cts final gds

PYTHON_STAGE = flow/flow_settings.py $(SETTINGS)

$(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

$(FLOW_DIR)/1_synth.v: flow/synth.tcl $(SETTINGS) $(RTL_FILES) | $(LIBS) $(LOG_DIR) $(REPORT_DIR)
	$(YOSYS) -c flow/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null

$(FLOW_DIR)/2_1_floorplan.odb: flow/floorplan.tcl $(SETTINGS) $(FLOW_DIR)/1_synth.v
	$(OPENROAD) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/2_2_macros.odb: flow/macros.py $(PYTHON_STAGE) $(FLOW_DIR)/2_1_floorplan.odb
	$(OPENROAD_PYTHON) flow/macros.py 2>&1 | tee $(LOG_DIR)/2_2_macros.log

$(FLOW_DIR)/2_3_pins.odb: flow/pins.py $(PYTHON_STAGE) $(FLOW_DIR)/2_2_macros.odb
	$(OPENROAD_PYTHON) flow/pins.py 2>&1 | tee $(LOG_DIR)/2_3_pins.log

$(FLOW_DIR)/2_4_tapcell.odb: flow/tapcell.tcl $(SETTINGS) $(FLOW_DIR)/2_3_pins.odb
	$(OPENROAD) -log $(LOG_DIR)/2_4_tapcell.log flow/tapcell.tcl

$(FLOW_DIR)/2_5_pdn.odb: flow/pdn.tcl $(SETTINGS) $(FLOW_DIR)/2_4_tapcell.odb
	$(OPENROAD) -log $(LOG_DIR)/2_5_pdn.log flow/pdn.tcl

$(FLOW_DIR)/2_6_scan.odb: flow/scan_swap.py $(PYTHON_STAGE) $(FLOW_DIR)/2_5_pdn.odb | $(LIBS)
	$(OPENROAD_PYTHON) flow/scan_swap.py 2>&1 | tee $(LOG_DIR)/2_6_scan.log

# Sign-off modes' constraints, and scan_clk at every scan flop in shift mode
$(REPORT_DIR)/sdc_%.txt: flow/check_sdc.tcl flow/common.tcl $(SETTINGS) constraints/ilvaite_hrc_%.sdc $(FLOW_DIR)/2_6_scan.odb
	MODE=$* $(OPENROAD) -log $(LOG_DIR)/2_7_sdc_$*.log flow/check_sdc.tcl

$(FLOW_DIR)/3_1_global_place.odb: flow/global_place.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/2_6_scan.odb $(REPORT_DIR)/sdc_func.txt $(REPORT_DIR)/sdc_shift.txt
	$(OPENROAD) -log $(LOG_DIR)/3_1_global_place.log flow/global_place.tcl

$(FLOW_DIR)/3_place.odb: flow/place.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/3_1_global_place.odb
	$(OPENROAD) -log $(LOG_DIR)/3_2_place.log flow/place.tcl

$(REPORT_DIR)/floorplan_check.txt: flow/check_floorplan.py $(PYTHON_STAGE) $(FLOW_DIR)/3_place.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(FLOW_DIR)/3_place.odb $@ 2>&1 | tee $(LOG_DIR)/check_floorplan.log

$(REPORT_DIR)/3_place.png: flow/picture.py $(PYTHON_STAGE) $(FLOW_DIR)/3_place.odb
	$(OPENROAD_PYTHON) flow/picture.py $(FLOW_DIR)/3_place.odb $@ 2>&1 | tee $(LOG_DIR)/picture.log

# Scan chains, stitched by placement, and the sign-off modes' constraints on them
$(FLOW_DIR)/3_3_scan.odb: flow/scan_stitch.py $(PYTHON_STAGE) $(FLOW_DIR)/3_place.odb | $(LIBS)
	$(OPENROAD_PYTHON) flow/scan_stitch.py 2>&1 | tee $(LOG_DIR)/3_3_scan.log

$(REPORT_DIR)/sdc_%_stitched.txt: flow/check_sdc.tcl flow/common.tcl $(SETTINGS) constraints/ilvaite_hrc_%.sdc $(FLOW_DIR)/3_3_scan.odb
	MODE=$* STAGE=3_3_scan $(OPENROAD) -log $(LOG_DIR)/3_3_sdc_$*.log flow/check_sdc.tcl

$(REPORT_DIR)/scan_check.txt: flow/check_floorplan.py $(PYTHON_STAGE) $(FLOW_DIR)/3_3_scan.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $(FLOW_DIR)/3_3_scan.odb $@ 2>&1 | tee $(LOG_DIR)/check_scan.log

.PHONY: stitch sdc_func sdc_shift
stitch: $(FLOW_DIR)/3_3_scan.odb $(REPORT_DIR)/scan_check.txt sdc_func sdc_shift
sdc_func sdc_shift: sdc_%: $(REPORT_DIR)/sdc_%.txt $(REPORT_DIR)/sdc_%_stitched.txt

# Clock trees, then repair at both corners
.PHONY: cts clock_tree
cts: $(FLOW_DIR)/4_cts.odb
clock_tree: $(FLOW_DIR)/4_1_cts.odb

$(FLOW_DIR)/4_0_trunk.odb: flow/clock_trunk.py $(PYTHON_STAGE) $(FLOW_DIR)/3_3_scan.odb
	$(OPENROAD_PYTHON) flow/clock_trunk.py 2>&1 | tee $(LOG_DIR)/4_0_trunk.log

$(FLOW_DIR)/4_1_cts.odb: flow/cts.tcl flow/clock_balance.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/4_0_trunk.odb | $(LIBS)
	$(OPENROAD) -log $(LOG_DIR)/4_1_cts.log flow/cts.tcl

$(FLOW_DIR)/4_2_cts_repair.odb: flow/cts_repair.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/4_1_cts.odb | $(LIBS)
	$(OPENROAD) -log $(LOG_DIR)/4_2_cts_repair.log flow/cts_repair.tcl

$(FLOW_DIR)/4_cts.odb: flow/cts_mirror.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/4_2_cts_repair.odb | $(LIBS)
	$(OPENROAD) -log $(LOG_DIR)/4_3_cts_mirror.log flow/cts_mirror.tcl

# Routing and the final database
.PHONY: global_route route eco final gds
global_route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_5_repair.odb
final: $(FLOW_DIR)/6_final.odb $(REPORT_DIR)/6_final.png
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/5_1_grt.odb: flow/global_route.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/4_cts.odb | $(LIBS)
	$(OPENROAD) -log $(LOG_DIR)/5_1_grt.log flow/global_route.tcl

$(FLOW_DIR)/5_2_route.odb: flow/detail_route.tcl $(SETTINGS) $(FLOW_DIR)/5_1_grt.odb
	$(OPENROAD) -log $(LOG_DIR)/5_2_route.log flow/detail_route.tcl

# Extraction in a session of its own
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl
	STAGE=$* $(OPENROAD) -log $(LOG_DIR)/$*_extract.log flow/extract.tcl

# Repair on the extracted routes: the local clock trees are balanced first, then setup and hold are
# repaired twice, and each step is routed again
$(FLOW_DIR)/5_3_balance_grt.odb: flow/eco_repair.tcl flow/clock_balance.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/5_2_route.spef | $(LIBS)
	STEP=balance INPUT=5_2_route OUTPUT=5_3_balance_grt $(OPENROAD) -log $(LOG_DIR)/5_3_balance_grt.log flow/eco_repair.tcl

$(FLOW_DIR)/5_3_balance.odb: flow/detail_route.tcl $(SETTINGS) $(FLOW_DIR)/5_3_balance_grt.odb
	INPUT=5_3_balance_grt OUTPUT=5_3_balance $(OPENROAD) -log $(LOG_DIR)/5_3_balance.log flow/detail_route.tcl

$(FLOW_DIR)/5_4_repair_grt.odb: flow/eco_repair.tcl flow/clock_balance.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/5_3_balance.spef | $(LIBS)
	STEP=repair INPUT=5_3_balance OUTPUT=5_4_repair_grt $(OPENROAD) -log $(LOG_DIR)/5_4_repair_grt.log flow/eco_repair.tcl

$(FLOW_DIR)/5_4_repair.odb: flow/detail_route.tcl $(SETTINGS) $(FLOW_DIR)/5_4_repair_grt.odb
	INPUT=5_4_repair_grt OUTPUT=5_4_repair $(OPENROAD) -log $(LOG_DIR)/5_4_repair.log flow/detail_route.tcl

$(FLOW_DIR)/5_5_repair_grt.odb: flow/eco_repair.tcl flow/clock_balance.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/5_4_repair.spef | $(LIBS)
	ONLY_MISSES=1 STEP=repair INPUT=5_4_repair OUTPUT=5_5_repair_grt $(OPENROAD) -log $(LOG_DIR)/5_5_repair_grt.log flow/eco_repair.tcl

$(FLOW_DIR)/5_5_repair.odb: flow/detail_route.tcl $(SETTINGS) $(FLOW_DIR)/5_5_repair_grt.odb
	INPUT=5_5_repair_grt OUTPUT=5_5_repair $(OPENROAD) -log $(LOG_DIR)/5_5_repair.log flow/detail_route.tcl

$(FLOW_DIR)/6_final.odb: flow/final.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(FLOW_DIR)/5_5_repair.odb | $(LIBS)
	$(OPENROAD) -log $(LOG_DIR)/6_final.log flow/final.tcl

$(REPORT_DIR)/6_final.png: flow/picture.py $(PYTHON_STAGE) $(FLOW_DIR)/6_final.odb
	$(OPENROAD_PYTHON) flow/picture.py $(FLOW_DIR)/6_final.odb $@ 2>&1 | tee $(LOG_DIR)/picture_final.log

# GDS from the final DEF and the kit's cell layouts. The fakeram and fakeregfile macros ship no
# layout, so their cells are allowed to stay empty.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeregfile_32x46,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS = $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The layer file names its LEFs relative to the DEF's folder, or the stream loses its vias
$(FLOW_DIR)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*|fakeregfile_.*' klayout -zz -rd design_name=ilvaite_hrc \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_gds.log

# Hand-off views: abstract, early and late timing models by mode and corner, port constraints of each
# grade, netlist, parasitics, GDS
VIEW_DIR = $(FLOW_DIR)/views
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_GRADES = 1000 1100
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach timing,early late,$(VIEW_DIR)/ilvaite_hrc_$(mode)_$(corner)_$(timing).lib)))
VIEW_SDCS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/ilvaite_hrc_$(grade)_$(mode).sdc $(VIEW_DIR)/ilvaite_hrc_$(grade)_$(mode)_flat.sdc))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ilvaite_hrc_$(corner).spef)
VIEWS = $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_SPEFS) $(addprefix $(VIEW_DIR)/,ilvaite_hrc.lef ilvaite_hrc.v ilvaite_hrc.gds)

# Typical cell libraries, which only the views read
VIEW_TT_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(FLOW_DIR)/lib/asap7sc7p5t_$(group)_$(flavour)_TT.lib))
VIEW_INPUTS = flow/views.tcl flow/views_derate.py flow/common.tcl $(SETTINGS) constraints/ilvaite_hrc_grades.tcl \
  constraints/ilvaite_hrc_func.sdc constraints/ilvaite_hrc_shift.sdc $(FLOW_DIR)/6_final.odb

# Timing models, one mode and corner a session, since with several corners loaded the fast model
# takes the slow clock-to-output
$(VIEW_DIR)/ilvaite_hrc_%_early.lib: $(VIEW_INPUTS) | $(LIBS) $(VIEW_TT_LIBS) $(LOG_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) -log $(LOG_DIR)/views_$*.log flow/views.tcl

$(VIEW_DIR)/ilvaite_hrc_%_late.lib: $(VIEW_DIR)/ilvaite_hrc_%_early.lib ;

# Abstract, written by the slow functional session
$(VIEW_DIR)/ilvaite_hrc.lef: $(VIEW_DIR)/ilvaite_hrc_func_SS_early.lib ;

# Port constraints of each grade and mode, in a slow session of their own
$(VIEW_DIR)/ilvaite_hrc_1000_%.sdc $(VIEW_DIR)/ilvaite_hrc_1000_%_flat.sdc: $(VIEW_INPUTS) | $(LIBS) $(LOG_DIR)
	PORT_SDC=1 GRADE=1000 MODE=$* CORNER=SS $(OPENROAD) -log $(LOG_DIR)/views_1000_$*.log flow/views.tcl

$(VIEW_DIR)/ilvaite_hrc_1100_%.sdc $(VIEW_DIR)/ilvaite_hrc_1100_%_flat.sdc: $(VIEW_INPUTS) | $(LIBS) $(LOG_DIR)
	PORT_SDC=1 GRADE=1100 MODE=$* CORNER=SS $(OPENROAD) -log $(LOG_DIR)/views_1100_$*.log flow/views.tcl

# Netlist and parasitics, which the final stage writes beside its database. The kit has one set of
# extraction rules, so every corner gets the same SPEF.
$(VIEW_DIR)/ilvaite_hrc.v: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.v $@

$(VIEW_DIR)/ilvaite_hrc_SS.spef: $(FLOW_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.spef $@

$(VIEW_DIR)/ilvaite_hrc_TT.spef $(VIEW_DIR)/ilvaite_hrc_FF.spef: $(VIEW_DIR)/ilvaite_hrc_SS.spef
	ln -f $< $@

$(VIEW_DIR)/ilvaite_hrc.gds: $(FLOW_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(REPORT_DIR)/views_check.txt: flow/views_check.py $(PYTHON_STAGE) $(VIEWS) | $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD_PYTHON) flow/views_check.py $(VIEW_DIR) $@ 2>&1 | tee $(LOG_DIR)/views_check.log

.PHONY: views handoff views_arcs
views: $(VIEWS) $(REPORT_DIR)/views_check.txt

# Model arcs of each port group against the routed block, at the slow and the fast corner
VIEW_ARCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,SS FF,$(REPORT_DIR)/views_arcs_$(mode)_$(corner).txt))

$(REPORT_DIR)/views_arcs_%.txt: flow/views_arcs.tcl $(VIEW_DIR)/ilvaite_hrc_%_early.lib | $(REPORT_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) -log $(LOG_DIR)/views_arcs_$*.log flow/views_arcs.tcl

views_arcs: $(VIEW_ARCS)

# Committed copies of the abstract, the timing models and the port constraints
HANDOFF_FILES = ilvaite_hrc.lef $(notdir $(VIEW_LIBS)) $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),ilvaite_hrc_$(grade)_$(mode).sdc))

handoff: views
	mkdir -p handoff
	rm -f handoff/*.lib handoff/*.sdc
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_FILES)) handoff/

# Failing setup endpoints of one stage's database, by domain and class
STAGE ?= 3_place
.PHONY: timing_classes
timing_classes: $(FLOW_DIR)/$(STAGE).odb | $(LIBS) $(LOG_DIR)
	STAGE=$(STAGE) $(OPENROAD) -log $(LOG_DIR)/timing_classes_$(STAGE).log flow/timing_classes.tcl

# Sign-off: the flow to GDS and its views, then both grades' sign-off runs on the one final database
# side by side with the project's own checks. Every verdict is kept, and any failing fails the target.
.PHONY: signoff
signoff: flow views
	@status=0; \
	signoff run signoff/ilvaite_hrc.toml -j 4 > $(LOG_DIR)/signoff_1000.log 2>&1 & grade_1000=$$!; \
	signoff run signoff/ilvaite_hrc_1100.toml -j 4 > $(LOG_DIR)/signoff_1100.log 2>&1 & grade_1100=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$grade_1000 || status=1; \
	wait $$grade_1100 || status=1; \
	cat $(LOG_DIR)/signoff_1000.log $(LOG_DIR)/signoff_1100.log; \
	exit $$status

clean_flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.v $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.gds \
	  $(FLOW_DIR)/klayout.lyt $(LOG_DIR) $(REPORT_DIR)

include mk/test.mk
include mk/checks.mk
include mk/formal.mk
