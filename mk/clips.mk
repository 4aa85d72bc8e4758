# CLIPS ECO on the routed database of release 1.0

CLIPS_DIR ?= build/clips
CLIPS_SRC = $(CLIPS_DIR)/src
CLIPS_FINAL = $(CLIPS_DIR)/final
CLIPS_LOGS = $(CLIPS_DIR)/logs
CLIPS_REPORTS = $(CLIPS_DIR)/reports
CLIPS_PATCHES = eco/clips_rtl.patch eco/clips_bench.patch eco/clips_model.patch
CLIPS_CONFIG = signoff/ilvaite_hrc_clips.toml
CLIPS_ENV = FLOW_DIR=$(CLIPS_DIR)

# Instances of the modules that the RTL patch changes (hrc_regs with its agent, hrc_residue) and the
# top. Endpoints outside them keep their logic by construction, and the comparison fails if random
# patterns show otherwise.
CLIPS_SCOPE = regs. output_stage. .

CLIPS_SOURCES = $(shell git ls-files rtl tb model design.json 2>/dev/null || find rtl tb model design.json -type f)

.PHONY: clips_src clips_synth clips clips_route clips_views clips_handoff clips_checks clips_signoff clips_paths

# Patched copy of the sources, with the design description pointed at it
$(CLIPS_SRC)/.patched: $(CLIPS_PATCHES) $(CLIPS_SOURCES)
	rm -rf $(CLIPS_SRC)
	mkdir -p $(CLIPS_SRC)
	cp -r --parents $(CLIPS_SOURCES) $(CLIPS_SRC)/
	for patch in $(CLIPS_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(CLIPS_SRC) < $$patch || exit 1; done
	touch $@

$(CLIPS_DIR)/design.json: eco/design.py $(CLIPS_SRC)/.patched
	python3 eco/design.py $(CLIPS_SRC) $@

clips_src: $(CLIPS_DIR)/design.json

# Liberty, shared with the base build
$(CLIPS_DIR)/lib/%.lib: $(FLOW_DIR)/lib/%.lib
	@mkdir -p $(@D)
	ln -f $< $@

CLIPS_LIBS = $(patsubst $(FLOW_DIR)/lib/%,$(CLIPS_DIR)/lib/%,$(LIBS))

# Patched RTL through the base synthesis script and settings
$(CLIPS_DIR)/1_synth.v: flow/synth.tcl $(SETTINGS) $(CLIPS_DIR)/design.json | $(CLIPS_LIBS)
	@mkdir -p $(CLIPS_LOGS) $(CLIPS_REPORTS)
	$(CLIPS_ENV) RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLIPS_DIR)/design.json)" \
	  $(YOSYS) -c flow/synth.tcl -l $(CLIPS_LOGS)/1_synth.log > /dev/null

clips_synth: $(CLIPS_DIR)/1_synth.v

# Registers whose inputs changed, and the cones that feed them
$(CLIPS_DIR)/cones.json: eco/compare.py $(FLOW_DIR)/1_synth.v $(CLIPS_DIR)/1_synth.v
	python3 eco/compare.py --base $(FLOW_DIR)/1_synth.v --patched $(CLIPS_DIR)/1_synth.v \
	  --liberty $(filter %_SS.lib,$(filter-out %SLVT_SS.lib,$(CLIPS_LIBS))) $(KIT_LIB_DIR)/fake*.lib \
	  --scope $(CLIPS_SCOPE) --output $@ --report $(CLIPS_REPORTS)/compare.txt 2>&1 | tee $(CLIPS_LOGS)/compare.log

# New cones, scan and clock on the routed base, then placement and global route of what changed
$(CLIPS_DIR)/clips_3_grt.odb: eco/netlist.py eco/eco_common.py $(PYTHON_STAGE) flow/common.tcl $(FLOW_SDC) $(CLIPS_DIR)/cones.json $(FLOW_DIR)/6_final.odb | $(CLIPS_LIBS)
	$(CLIPS_ENV) BASE_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD_PYTHON) eco/netlist.py 2>&1 | tee $(CLIPS_LOGS)/clips_netlist.log

# Detailed route, again in a fresh session after each stop on a pin without an access point (exit 3)
CLIPS_ROUTE = for attempt in 1 2 3; do \
	  $(CLIPS_ENV) $(OPENROAD) -log $(CLIPS_LOGS)/$$OUTPUT.$$attempt.log eco/route.tcl && exit 0; \
	  [ $$? -eq 3 ] || exit 1; \
	done; exit 1

$(CLIPS_DIR)/clips_4_route.odb: eco/route.tcl $(SETTINGS) $(CLIPS_DIR)/clips_3_grt.odb
	rm -f $(CLIPS_REPORTS)/clips_4_route_retry.txt
	export INPUT=clips_3_grt OUTPUT=clips_4_route; $(CLIPS_ROUTE)

$(CLIPS_DIR)/%.spef: $(CLIPS_DIR)/%.odb flow/extract.tcl
	$(CLIPS_ENV) STAGE=$* $(OPENROAD) -log $(CLIPS_LOGS)/$*_extract.log flow/extract.tcl

# Repair of the ECO's own cells and nets on the extracted routes, then its detailed route
$(CLIPS_DIR)/clips_5_repair_grt.odb: eco/repair.py eco/eco_common.py $(PYTHON_STAGE) flow/common.tcl $(FLOW_SDC) $(CLIPS_DIR)/clips_4_route.spef | $(CLIPS_LIBS)
	$(CLIPS_ENV) INPUT=clips_4_route OUTPUT=clips_5_repair_grt $(OPENROAD_PYTHON) eco/repair.py 2>&1 | tee $(CLIPS_LOGS)/clips_5_repair_grt.log

$(CLIPS_DIR)/clips_5_repair.odb: eco/route.tcl $(SETTINGS) $(CLIPS_DIR)/clips_5_repair_grt.odb
	rm -f $(CLIPS_REPORTS)/clips_5_repair_retry.txt
	export INPUT=clips_5_repair_grt OUTPUT=clips_5_repair; $(CLIPS_ROUTE)

# Setup recovery of the base's paths by threshold swaps on the extracted routes
$(CLIPS_DIR)/clips_5_recover.odb: eco/recover.tcl flow/common.tcl $(SETTINGS) constraints/ilvaite_hrc_func.sdc $(CLIPS_DIR)/clips_5_repair.spef $(CLIPS_REPORTS)/paths_base_func.txt | $(CLIPS_LIBS)
	$(CLIPS_ENV) INPUT=clips_5_repair OUTPUT=clips_5_recover BASE_PATHS=$(CLIPS_REPORTS)/paths_base_func.txt \
	  $(OPENROAD) -log $(CLIPS_LOGS)/clips_5_recover.log eco/recover.tcl

# Fill, final database and extraction
$(CLIPS_DIR)/clips_6_final.odb: eco/final.tcl flow/common.tcl $(SETTINGS) $(FLOW_SDC) $(CLIPS_DIR)/clips_5_recover.odb | $(CLIPS_LIBS)
	$(CLIPS_ENV) $(OPENROAD) -log $(CLIPS_LOGS)/clips_6_final.log eco/final.tcl

# The final folder holds the ECO's final database under the base's names, so that the base's rules
# for GDS, picture and views serve it unchanged
CLIPS_FINAL_FILES = $(addprefix $(CLIPS_FINAL)/6_final.,odb def v spef)

$(CLIPS_FINAL_FILES): $(CLIPS_FINAL)/6_final.%: $(CLIPS_DIR)/clips_6_final.odb
	@mkdir -p $(CLIPS_FINAL)/logs $(CLIPS_FINAL)/reports
	ln -sfn ../../flow/lib $(CLIPS_FINAL)/lib
	ln -sfn ../clips_6_final.$* $@

CLIPS_FINAL_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CLIPS_FINAL) -o $(CLIPS_FINAL)/6_final.odb

clips: $(CLIPS_FINAL_FILES)
	$(CLIPS_FINAL_MAKE) $(CLIPS_FINAL)/6_final.gds $(CLIPS_FINAL)/reports/6_final.png

clips_route: $(CLIPS_DIR)/clips_5_recover.odb

clips_views: clips
	$(CLIPS_FINAL_MAKE) -o $(CLIPS_FINAL)/6_final.gds views

# Committed copies of the ECO's abstract, timing models and port constraints
clips_handoff: clips_views
	mkdir -p handoff/clips
	cp $(addprefix $(CLIPS_FINAL)/views/,$(HANDOFF_FILES)) handoff/clips/

# Worst setup paths at SS and hold paths at FF in both modes, on the base and on the ECO
CLIPS_PATHS = $(foreach mode,func shift,$(CLIPS_REPORTS)/paths_base_$(mode).txt $(CLIPS_REPORTS)/paths_clips_$(mode).txt)

$(CLIPS_REPORTS)/paths_base_%.txt: eco/paths.tcl $(FLOW_DIR)/6_final.odb | $(CLIPS_LIBS)
	$(CLIPS_ENV) MODE=$* DATABASE=$(FLOW_DIR)/6_final.odb SPEF=$(FLOW_DIR)/6_final.spef REPORT=$@ \
	  $(OPENROAD) -log $(CLIPS_LOGS)/paths_base_$*.log eco/paths.tcl

$(CLIPS_REPORTS)/paths_clips_%.txt: eco/paths.tcl $(CLIPS_DIR)/clips_6_final.odb | $(CLIPS_LIBS)
	$(CLIPS_ENV) MODE=$* DATABASE=$(CLIPS_DIR)/clips_6_final.odb SPEF=$(CLIPS_DIR)/clips_6_final.spef REPORT=$@ \
	  $(OPENROAD) -log $(CLIPS_LOGS)/paths_clips_$*.log eco/paths.tcl

# Compare them in a phony target, so that make keeps the report of a failing comparison
clips_paths: $(CLIPS_PATHS) $(CLIPS_DIR)/clips_6_final.odb
	python3 eco/paths_compare.py --reports $(CLIPS_REPORTS) --output $(CLIPS_REPORTS)/paths.txt

# The project's own checks on the ECO's database and patched sources
clips_checks:
	$(MAKE) --no-print-directory checks CHECK_ODB=$(CLIPS_DIR)/clips_6_final.odb \
	  CHECK_PLACED_ODB=$(CLIPS_DIR)/clips_2_place.odb CHECK_NETLIST=$(CLIPS_DIR)/clips_6_final.v \
	  CHECK_DESIGN=$(CLIPS_DIR)/design.json CHECK_DIR=$(CLIPS_DIR)/checks

# Sign-off of the ECO alone on a finished base, then its own checks
clips_signoff: clips_views
	@status=0; \
	$(MAKE) --no-print-directory clips_paths || status=1; \
	signoff run $(CLIPS_CONFIG) || status=1; \
	$(MAKE) --no-print-directory clips_checks || status=1; \
	exit $$status
