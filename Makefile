# ----------------------------------------------------------------------------
# Makefile : minivet_swa flow, checks and hand-off
# ----------------------------------------------------------------------------

DESIGN      ?= minivet_swa
DESIGN_JSON ?= design.json
BUILD       ?= build/$(DESIGN)
NUM_THREADS ?= 8
PYTHON      ?= python3
PYTHON_EXE  ?= $(PYTHON)
YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -no_splash -exit

RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BLOCK_DIR   := flow/$(DESIGN)
STAMP       := $(PYTHON) flow/lib/content_stamp.py
SETTINGS    := DESIGN=$(DESIGN)

export FLOW_DIR    := flow
export BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
export BACKEND_SETUP := $(BLOCK_DIR)/setup_backend.tcl
export BUILD_DIR   := $(BUILD)
export NUM_THREADS

# A stage runs when the content of its inputs differs from the last run.
# $(1) product, $(2) inputs, $(3) log name, $(4) command
define stage
	@mkdir -p $(BUILD)
	@$(STAMP) check $(1) "$(SETTINGS)" $(2) || { \
	  echo "running $(3)"; \
	  ( $(4) ) > $(BUILD)/$(3).log 2>&1 || { tail -40 $(BUILD)/$(3).log; exit 1; }; \
	  $(STAMP) write $(1) "$(SETTINGS)" $(2); }
endef

.PHONY: grid-drc all synth synth-repeat floorplan slices global place cts groute route eco final ci-flow checks early image clock-check slices-file clean FORCE \
        cases model-test function test ci signoff final-checks record release

all: place

# ============================================================================
# Synthesis
# ============================================================================
# The design file gives synthesis only its file list, which the stamp holds by
# name, so the bench's entries in it do not start a new layout.
PLATFORM_TCL := flow/lib/platform.tcl
SYNTH_INPUTS := $(RTL_FILES) flow/lib/synth.tcl $(PLATFORM_TCL) $(BLOCK_SETUP)
SYNTH_LIBS    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(SYNTH_INPUTS) flow/lib/unit_report.py FORCE
	$(call stage,$@,$(SYNTH_INPUTS) flow/lib/unit_report.py,1_synth, \
	  RTL_FILES="$(RTL_FILES)" SYNTH_OUTPUT=$@ $(YOSYS) -c flow/lib/synth.tcl && \
	  $(PYTHON) flow/lib/unit_report.py $@ --top $(DESIGN) --liberty $(SYNTH_LIBS) \
	    --macros fakeram7_64x256 fakeram_256x128 fakeram7_256x32 \
	    --output $(BUILD)/1_synth_units.txt)

# Synthesis repeats exactly: a second run into a folder of its own must give the
# same netlist, byte for byte.
SYNTH_REPEAT := $(BUILD)/synth_repeat

synth-repeat: $(BUILD)/1_synth.v
	@rm -rf $(SYNTH_REPEAT) && mkdir -p $(SYNTH_REPEAT)
	@BUILD_DIR=$(SYNTH_REPEAT) RTL_FILES="$(RTL_FILES)" SYNTH_OUTPUT=$(SYNTH_REPEAT)/1_synth.v \
	  $(YOSYS) -c flow/lib/synth.tcl > $(SYNTH_REPEAT)/1_synth.log 2>&1 || \
	  { tail -20 $(SYNTH_REPEAT)/1_synth.log; echo "FAIL the second synthesis run stopped"; exit 1; }
	@if cmp -s $< $(SYNTH_REPEAT)/1_synth.v; then \
	  echo "PASS synthesis repeats: $$(md5sum < $< | cut -c1-32)"; \
	else \
	  echo "FAIL synthesis gave another netlist: $$(diff $< $(SYNTH_REPEAT)/1_synth.v | grep -c '^[<>]') lines differ"; exit 1; \
	fi

# ============================================================================
# Floorplan and slices
# ============================================================================
VIEWS_TCL        := flow/lib/views.tcl $(PLATFORM_TCL) $(BLOCK_SETUP)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/lib/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(VIEWS_TCL)
SLICE_FILE       := $(BLOCK_DIR)/slices.rects
SLICES_INPUTS    := $(BUILD)/2_floorplan.odb flow/lib/slices.tcl $(SLICE_FILE) $(VIEWS_TCL)

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(FLOORPLAN_INPUTS) FORCE
	$(call stage,$@,$(FLOORPLAN_INPUTS),2_floorplan, \
	  SYNTH_NETLIST=$(BUILD)/1_synth.v STAGE_OUTPUT=$@ $(OPENROAD) flow/lib/floorplan.tcl)

slices: $(BUILD)/3_slices.odb

$(BUILD)/3_slices.odb: $(SLICES_INPUTS) FORCE
	$(call stage,$@,$(SLICES_INPUTS),3_slices, \
	  STAGE_INPUT=$(BUILD)/2_floorplan.odb SLICE_FILE=$(SLICE_FILE) STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/slices.tcl)

# The slice rectangles are committed. Regenerate them after a floorplan change.
slices-file: $(BUILD)/2_floorplan.odb
	STAGE_INPUT=$< SLICE_FILE=$(SLICE_FILE) $(OPENROAD) $(BLOCK_DIR)/make_slices.tcl

# ============================================================================
# Placement
# ============================================================================
SDC_FILES     := constraints/$(DESIGN).func.sdc
GLOBAL_INPUTS := $(BUILD)/3_slices.odb flow/lib/global_place.tcl flow/lib/reports.tcl $(SDC_FILES) $(VIEWS_TCL)
PLACE_INPUTS  := $(BUILD)/3_global.odb flow/lib/place.tcl flow/lib/reports.tcl $(SDC_FILES) $(VIEWS_TCL)

global: $(BUILD)/3_global.odb

$(BUILD)/3_global.odb: $(GLOBAL_INPUTS) FORCE
	$(call stage,$@,$(GLOBAL_INPUTS),3_global, \
	  STAGE_INPUT=$(BUILD)/3_slices.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/global_place.tcl)

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(PLACE_INPUTS) FORCE
	$(call stage,$@,$(PLACE_INPUTS),3_place, \
	  STAGE_INPUT=$(BUILD)/3_global.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/place.tcl)

# ============================================================================
# Clock tree and global routing
# ============================================================================
CTS_INPUTS    := $(BUILD)/3_place.odb flow/lib/cts.tcl flow/lib/cts_crossing.tcl flow/lib/cts_report.tcl \
                 flow/lib/reports.tcl $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)
GROUTE_INPUTS := $(BUILD)/4_cts.odb flow/lib/groute.tcl flow/lib/reports.tcl $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(CTS_INPUTS) FORCE
	$(call stage,$@,$(CTS_INPUTS),4_cts, \
	  STAGE_INPUT=$(BUILD)/3_place.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$(BUILD)/4_1_repair.odb \
	  $(OPENROAD) flow/lib/cts.tcl && \
	  STAGE_INPUT=$(BUILD)/4_1_repair.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$(BUILD)/4_2_crossing.odb \
	  $(OPENROAD) flow/lib/cts_crossing.tcl && \
	  STAGE_INPUT=$(BUILD)/4_2_crossing.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/cts_report.tcl)

groute: $(BUILD)/5_groute.odb

$(BUILD)/5_groute.odb: $(GROUTE_INPUTS) FORCE
	$(call stage,$@,$(GROUTE_INPUTS),5_groute, \
	  STAGE_INPUT=$(BUILD)/4_cts.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/groute.tcl)

# ============================================================================
# Detailed routing, ECO and the final database
# ============================================================================
ROUTE_INPUTS := $(BUILD)/5_groute.odb flow/lib/route.tcl flow/lib/routing.tcl $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)
ECO_INPUTS   := $(BUILD)/6_route.odb flow/lib/eco.tcl flow/lib/routing.tcl $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)
FINAL_INPUTS := $(BUILD)/6_eco.odb flow/lib/final.tcl flow/lib/reports.tcl flow/lib/gds.py \
                $(SDC_FILES) $(VIEWS_TCL) $(BACKEND_SETUP)
GDS_CELLS     = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)
TECH_LEF      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

route: $(BUILD)/6_route.odb

$(BUILD)/6_route.odb: $(ROUTE_INPUTS) FORCE
	$(call stage,$@,$(ROUTE_INPUTS),6_route, \
	  STAGE_INPUT=$(BUILD)/5_groute.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/route.tcl)

eco: $(BUILD)/6_eco.odb

$(BUILD)/6_eco.odb: $(ECO_INPUTS) FORCE
	$(call stage,$@,$(ECO_INPUTS),6_eco, \
	  STAGE_INPUT=$(BUILD)/6_route.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$@ \
	  $(OPENROAD) flow/lib/eco.tcl)

final: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(FINAL_INPUTS) FORCE
	$(call stage,$@,$(FINAL_INPUTS),6_final, \
	  STAGE_INPUT=$(BUILD)/6_eco.odb SDC_FILES="$(SDC_FILES)" STAGE_OUTPUT=$(BUILD)/6_final.odb \
	  $(OPENROAD) flow/lib/final.tcl && \
	  $(PYTHON_EXE) flow/lib/gds.py $(BUILD)/6_final.def $@ --top $(DESIGN) \
	    --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
	    --cells $(GDS_CELLS) --allow-empty 'fakeram.*')

# The supply grid alone, against the kit's DRC deck, before placement. The
# cells' own layers, M1 and V1 are left out: the deck takes over half an hour
# on them flat, and they are the kit's own.
GRID_DRC_DIR   := $(BUILD)/grid_drc
GRID_LAYERS    := 20 25 30 35 40 45 50 55 60 65 70 75 80 85 90

# The grid generator's via arrays are wider than the strap above them, which
# the deck's AUX.2 rules of the via layers flag. They are not counted here,
# and the routed block's DRC is judged by sign-off.
GRID_DRC_ALLOW := V[0-9][.]M[0-9][.]AUX[.]2
DRC_DECK        = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

grid-drc: $(BUILD)/2_floorplan.odb
	@mkdir -p $(GRID_DRC_DIR)
	STAGE_INPUT=$< STAGE_OUTPUT=$(GRID_DRC_DIR)/2_floorplan.def $(OPENROAD) flow/lib/write_def.tcl \
	  > $(GRID_DRC_DIR)/write_def.log 2>&1
	$(PYTHON_EXE) flow/lib/gds.py $(GRID_DRC_DIR)/2_floorplan.def $(GRID_DRC_DIR)/2_floorplan.gds \
	  --top $(DESIGN) --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) \
	  --cells $(GDS_CELLS) --allow-empty 'fakeram.*'
	$(PYTHON_EXE) scripts/gds_layers.py $(GRID_DRC_DIR)/2_floorplan.gds $(GRID_DRC_DIR)/grid.gds \
	  --layers $(GRID_LAYERS)
	rm -f $(GRID_DRC_DIR)/2_floorplan.lyrdb
	klayout -b -r $(DRC_DECK) -rd in_gds=$(abspath $(GRID_DRC_DIR))/grid.gds \
	  -rd report_file=$(abspath $(GRID_DRC_DIR))/2_floorplan.lyrdb > $(GRID_DRC_DIR)/drc.log 2>&1
	$(PYTHON_EXE) scripts/drc_count.py $(GRID_DRC_DIR)/2_floorplan.lyrdb --allow '$(GRID_DRC_ALLOW)' \
	  > $(GRID_DRC_DIR)/drc_count.txt; status=$$?; cat $(GRID_DRC_DIR)/drc_count.txt; exit $$status

# ============================================================================
# Checks and pictures
# ============================================================================
CHECK_STAGE ?= 3_global

checks: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$< CHECK_LEGAL=$(if $(filter 3_global,$(CHECK_STAGE)),0,1) $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$< SLICE_FILE=$(SLICE_FILE) $(OPENROAD) scripts/check_slices.tcl

early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_CORES) --early $< --out $(EARLY_OUT)

CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

IMAGE_STAGE ?= 3_place

image: $(BUILD)/$(IMAGE_STAGE).odb
	$(PYTHON_EXE) flow/lib/layout_image.py $(BUILD)/$(IMAGE_STAGE).def $(BUILD)/$(IMAGE_STAGE).png --lef $(CELL_LEFS)

# Insertion and skew over all sinks, one corner a session
CLOCK_STAGE ?= 4_cts

clock-check: $(BUILD)/$(CLOCK_STAGE).odb
	@mkdir -p $(BUILD)/reports
	@status=0; for corner in ss ff; do \
	  CHECK_DB=$< CHECK_SDC=constraints/$(DESIGN).func.sdc CHECK_CORNER=$$corner \
	  CHECK_REPORT=$(BUILD)/reports/$(CLOCK_STAGE).clock_$$corner.rpt \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $(BUILD)/$(CLOCK_STAGE).clock_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[WARNING' $(BUILD)/$(CLOCK_STAGE).clock_$$corner.log | tail -n 12; \
	done; exit $$status

ci-flow: global checks early synth-repeat

# ============================================================================
# Verification
# ============================================================================
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  ?= 8
EARLY_CORES    ?= $(SIGNOFF_CORES)
FUNCTION_OUT   ?= build/signoff/function
EARLY_OUT      ?= build/signoff/$(DESIGN).early

# CI runs the function checks beside the flow within CI_CORES. The flow keeps
# its own thread count, so that CI places exactly as make global does, and all
# but one of its threads serve the early run once placement ends. The second
# synthesis run of synth-repeat takes one core, and the function checks take the
# others and end well before placement.
CI_CORES        ?= 15
CI_FLOW_THREADS ?= $(NUM_THREADS)

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(FUNCTION_OUT)

# Sign-off of the block: the flow to GDS, then the sign-off command beside the
# own checks and the hand-off views of the final database (SIGNOFF_FLAGS=--record
# keeps the figures). Every part runs, and the target fails after the last.
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 & block=$$!; \
	$(MAKE) --no-print-directory final-checks > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory views > $(BUILD)/views.log 2>&1 & views=$$!; \
	wait $$block || status=1; tail -n 60 $(BUILD)/signoff.log; \
	wait $$own || status=1; cat $(BUILD)/own_checks.log; \
	wait $$views || status=1; tail -n 40 $(BUILD)/views.log; \
	exit $$status

# Own checks of the final products, with the input paths to clock-gate enables
final-checks: $(BUILD)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory own-checks-final || status=1; \
	echo "== gate-enables"; \
	$(MAKE) --no-print-directory gate-enables || status=1; \
	exit $$status

# --release and --record cannot go together, so each has a target of its own.
record: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/$(DESIGN).record

release: $(BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/$(DESIGN).release

test: model-test function scan-exit

ci:
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target NUM_THREADS=$(CI_FLOW_THREADS) \
	  EARLY_CORES=$$(($(CI_FLOW_THREADS) - 1)) SIGNOFF_CORES=$$(($(CI_CORES) - $(CI_FLOW_THREADS) - 1)) test ci-flow

# Own checks of targets that sign-off does not measure
-include scripts/checks.mk

# Hand-off views of the final block
-include flow/views.mk

# ============================================================================
# Housekeeping
# ============================================================================
clean:
	rm -rf $(BUILD)

FORCE:
