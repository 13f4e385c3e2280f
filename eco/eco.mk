# ----------------------------------------------------------------------------
# eco.mk : result ready ECO on the released block
# ----------------------------------------------------------------------------

ECO_BUILD      := $(BUILD)/eco
ECO_PATCH      := eco/ready_gate.patch
ECO_DESIGN     := $(ECO_BUILD)/design.json
ECO_RTL_FILES   = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_CONFIG     := eco/$(DESIGN)_eco.toml

.PHONY: eco-rtl eco-synth eco-place eco-route eco-final eco-views eco-checks eco-routes function-eco release record-eco

# ============================================================================
# Patched RTL and its synthesis
# ============================================================================
# The frozen RTL is copied and patched, and the sign-off of the ECO reads the
# copy through a design file of its own.
ECO_RTL_INPUTS := $(RTL_FILES) $(DESIGN_JSON) $(ECO_PATCH) eco/design_json.py

eco-rtl: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_RTL_INPUTS) FORCE
	$(call stage,$@,$(ECO_RTL_INPUTS),eco_rtl, \
	  rm -rf $(ECO_BUILD)/rtl && mkdir -p $(ECO_BUILD)/rtl && cp $(RTL_FILES) $(ECO_BUILD)/rtl/ && \
	  patch -s -p1 -d $(ECO_BUILD) < $(ECO_PATCH) && \
	  $(PYTHON) eco/design_json.py $(DESIGN_JSON) $(ECO_BUILD) > $@)

# The patched netlist is the reference of the ECO's equivalence check.
ECO_SYNTH_INPUTS = $(ECO_DESIGN) $(ECO_RTL_FILES) flow/lib/synth.tcl $(PLATFORM_TCL) $(BLOCK_SETUP)

eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_DESIGN) FORCE
	$(call stage,$@,$(ECO_SYNTH_INPUTS),eco_synth, \
	  BUILD_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_OUTPUT=$@ $(YOSYS) -c flow/lib/synth.tcl)

# ============================================================================
# ECO on the final database
# ============================================================================
# Three stages, each redone only when its inputs change: the change itself,
# placed and globally routed (written as a database, a DEF and guides); the
# touched nets' detailed routing in a scratch session read from that DEF,
# with every other net held; and the routed wires built into the database,
# with the stage's timing.
ECO_PLACE_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.spef eco/ready_gate.tcl \
                    $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)
ECO_SCRATCH_INPUTS := $(ECO_BUILD)/7_eco_placed.odb $(ECO_BUILD)/7_eco_placed.def \
                      $(ECO_BUILD)/7_eco_placed.guides $(ECO_BUILD)/reports/7_eco.touched.txt \
                      $(ECO_BUILD)/reports/7_eco.added.txt \
                      eco/route_scratch.tcl eco/hold.tcl eco/wires.tcl $(PLATFORM_TCL) $(BLOCK_SETUP) $(BACKEND_SETUP)
ECO_ROUTE_INPUTS := $(ECO_BUILD)/7_eco_placed.odb $(ECO_BUILD)/7_eco.wires eco/finish.tcl eco/wires.tcl \
                    $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)

eco-place: $(ECO_BUILD)/7_eco_placed.odb
eco-route: $(ECO_BUILD)/7_eco.odb

$(ECO_BUILD)/7_eco_placed.odb: $(BUILD)/6_final.gds FORCE
	$(call stage,$@,$(ECO_PLACE_INPUTS),7_eco_place, \
	  BUILD_DIR=$(ECO_BUILD) STAGE_INPUT=$(BUILD)/6_final.odb STAGE_SPEF=$(BUILD)/6_final.spef \
	    SDC_FILES="$(SDC_FILES)" $(OPENROAD) eco/ready_gate.tcl)

$(ECO_BUILD)/7_eco.wires: $(ECO_BUILD)/7_eco_placed.odb FORCE
	$(call stage,$@,$(ECO_SCRATCH_INPUTS),7_eco_route, \
	  SCRATCH_DEF=$(ECO_BUILD)/7_eco_placed.def SCRATCH_GUIDES=$(ECO_BUILD)/7_eco_placed.guides \
	    TOUCHED_FILE=$(ECO_BUILD)/reports/7_eco.touched.txt ADDED_FILE=$(ECO_BUILD)/reports/7_eco.added.txt \
	    WIRES_FILE=$@ \
	    RELEASED_FILE=$(ECO_BUILD)/reports/7_eco.released.txt REPORT_DIR=$(ECO_BUILD)/reports \
	    $(OPENROAD) eco/route_scratch.tcl)

$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_eco.wires FORCE
	$(call stage,$@,$(ECO_ROUTE_INPUTS),7_eco, \
	  BUILD_DIR=$(ECO_BUILD) STAGE_INPUT=$(ECO_BUILD)/7_eco_placed.odb WIRES_FILE=$(ECO_BUILD)/7_eco.wires \
	    SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ $(OPENROAD) eco/finish.tcl)

ECO_FINAL_INPUTS := $(ECO_BUILD)/7_eco.odb flow/lib/final.tcl flow/lib/reports.tcl flow/lib/gds.py \
                    $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)

eco-final: $(ECO_BUILD)/7_final.gds

$(ECO_BUILD)/7_final.gds: $(ECO_BUILD)/7_eco.odb FORCE
	$(call stage,$@,$(ECO_FINAL_INPUTS),7_final, \
	  BUILD_DIR=$(ECO_BUILD) STAGE_INPUT=$(ECO_BUILD)/7_eco.odb SDC_FILES="$(SDC_FILES)" \
	    STAGE_OUTPUT=$(ECO_BUILD)/7_final.odb $(OPENROAD) flow/lib/final.tcl && \
	  $(PYTHON_EXE) flow/lib/gds.py $(ECO_BUILD)/7_final.def $@ --top $(DESIGN) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
	    --cells $(GDS_CELLS) --allow-empty 'fakeram.*')

# ============================================================================
# Views and own checks of the ECO's database
# ============================================================================
ECO_VIEWS = VIEWS_DIR=$(ECO_BUILD)/views VIEWS_DB=$(ECO_BUILD)/7_final.odb VIEWS_SPEF=$(ECO_BUILD)/7_final.spef \
            VIEWS_GDS=$(ECO_BUILD)/7_final.gds VIEWS_NETLIST=$(ECO_BUILD)/7_final.v \
            VIEWS_PWR_NETLIST=$(ECO_BUILD)/7_final.pwr.v

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

ECO_CHECKS = FINAL_DB=$(ECO_BUILD)/7_final.odb FINAL_SPEF=$(ECO_BUILD)/7_final.spef \
             COVERAGE_NET=$(ECO_BUILD)/1_synth.v FINAL_CHECKS_DIR=$(CHECKS_DIR)/eco \
             FOUR_STATE_ARGS="--replace rtl/swa_out.sv=$(ECO_BUILD)/rtl/swa_out.sv"

# Only the nets that the ECO stage listed may have new wiring: those it
# touched, and held nets that it let the router move.
eco-routes:
	@mkdir -p $(CHECKS_DIR)/eco
	$(PYTHON) scripts/compare_routes.py $(BUILD)/6_final.def $(ECO_BUILD)/7_final.def \
	  --touched $(ECO_BUILD)/reports/7_eco.touched.txt --released $(ECO_BUILD)/reports/7_eco.released.txt \
	  --report $(CHECKS_DIR)/eco/routes.rpt

# Every check runs, and the target fails after the last if any one failed.
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory own-checks-final $(ECO_CHECKS) || status=1; \
	echo "== gate-enables"; \
	$(MAKE) --no-print-directory gate-enables $(ECO_CHECKS) || status=1; \
	echo "== eco-routes"; \
	$(MAKE) --no-print-directory eco-routes || status=1; \
	exit $$status

# The bench, coverage and mutants on the patched RTL
function-eco: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(FUNCTION_OUT)_eco

# ============================================================================
# Release bars
# ============================================================================
# --release and --record cannot go together, so each has a target of its own.
release: $(ECO_BUILD)/7_final.gds $(ECO_BUILD)/1_synth.v
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/$(DESIGN)_eco.release

record-eco: $(ECO_BUILD)/7_final.gds $(ECO_BUILD)/1_synth.v
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/$(DESIGN)_eco.record
