# ----------------------------------------------------------------------------
# views.mk : hand-off views of the final block
# ----------------------------------------------------------------------------

VIEWS_DIR         ?= $(BUILD)/views
VIEWS_DB          ?= $(BUILD)/6_final.odb
VIEWS_SPEF        ?= $(BUILD)/6_final.spef
VIEWS_GDS         ?= $(BUILD)/6_final.gds
VIEWS_NETLIST     ?= $(BUILD)/6_final.v
VIEWS_PWR_NETLIST ?= $(BUILD)/6_final.pwr.v
VIEWS_CORNERS     := ss ff
VIEWS_MODES       := func shift
VIEWS_STA         ?= sta -no_init -no_splash -threads $(NUM_THREADS) -exit

VIEW            = $(VIEWS_DIR)/$(DESIGN)
VIEWS_MODEL_SDC = $(VIEW).model.sdc
VIEWS_LIBERTY   = $(foreach corner,$(VIEWS_CORNERS),$(VIEW)_$(corner).lib)
VIEWS_SDC       = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEW)_$(corner).$(mode).sdc))
VIEWS_FILES     = $(VIEW).gds $(VIEW).lef $(VIEWS_LIBERTY) $(VIEW).v $(VIEW).pwr.v $(VIEW).spef $(VIEWS_SDC)

.PHONY: views views-check

# The views read the final products as they are and build no flow stage, so a
# missing product stops its view. Each view is written again when the content
# of its inputs changes, as the flow's stages are.
# $(1) product, $(2) inputs, $(3) log name, $(4) command
define view
	@mkdir -p $(VIEWS_DIR)/log
	@for input in $(2); do test -f $$input || { echo "FAIL $$input is missing"; exit 1; }; done
	@$(STAMP) check $(1) "$(SETTINGS)" $(2) || { \
	  echo "writing $(3)"; \
	  ( $(4) ) > $(VIEWS_DIR)/log/$(3).log 2>&1 || { tail -40 $(VIEWS_DIR)/log/$(3).log; exit 1; }; \
	  $(STAMP) write $(1) "$(SETTINGS)" $(2); }
endef

views: $(VIEWS_FILES) views-check
	@echo "views of $(VIEWS_DB) in $(VIEWS_DIR)"

# ============================================================================
# Layout and abstract
# ============================================================================
ABSTRACT_INPUTS := $(VIEWS_DB) flow/lib/abstract.tcl flow/lib/abstract_check.tcl $(PLATFORM_TCL) $(BLOCK_SETUP)

$(VIEW).gds: FORCE
	$(call view,$@,$(VIEWS_GDS),gds,cp $(VIEWS_GDS) $@)

# The abstract is read back in a session of its own before it takes its name.
$(VIEW).lef: FORCE
	$(call view,$@,$(ABSTRACT_INPUTS),lef, \
	  VIEWS_DB=$(VIEWS_DB) VIEW_OUTPUT=$@.new VIEW_PINS=$(VIEW).pins $(OPENROAD) flow/lib/abstract.tcl && \
	  TECH_LEF=$(TECH_LEF) VIEW_LEF=$@.new VIEW_PINS=$(VIEW).pins DESIGN=$(DESIGN) \
	    $(OPENROAD) flow/lib/abstract_check.tcl && \
	  mv $@.new $@)

# ============================================================================
# Timing models
# ============================================================================
# The models are written from a copy of the func constraints without drivers
# and port budgets (model_sdc.py says why).
$(VIEWS_MODEL_SDC): constraints/$(DESIGN).func.sdc flow/lib/model_sdc.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/lib/model_sdc.py $< $@

MODEL_INPUTS = $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_MODEL_SDC) flow/lib/timing_model.tcl flow/lib/timing_model_fix.py \
               $(PLATFORM_TCL) $(BLOCK_SETUP) $(BACKEND_SETUP)

# The derates that the writer leaves out are measured in the same session
# and put into the tables by the fix.
$(VIEWS_LIBERTY): $(VIEW)_%.lib: $(VIEWS_MODEL_SDC) FORCE
	$(call view,$@,$(MODEL_INPUTS),liberty_$*, \
	  VIEW_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEW_OUTPUT=$@ \
	  VIEW_DERATES=$(VIEWS_DIR)/log/liberty_$*.derates $(OPENROAD) flow/lib/timing_model.tcl && \
	  $(PYTHON) flow/lib/timing_model_fix.py $@ --port clk_ctrl_out --clock clk_core --spef $(VIEWS_SPEF) \
	    --derates $(VIEWS_DIR)/log/liberty_$*.derates)

# Each model against the block's derated timing at its corner, and each
# hand-off SDC in a plain timer against the block's own constraints
views-check: $(VIEWS_LIBERTY) $(VIEWS_SDC) $(VIEW).v $(VIEW).spef
	@mkdir -p $(VIEWS_DIR)/check
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  $(PYTHON) scripts/check_liberty_views.py --liberty $(VIEW)_$$corner.lib --corner $$corner \
	    --db $(VIEWS_DB) --spef $(VIEWS_SPEF) --sdc $(VIEWS_MODEL_SDC) \
	    --report $(VIEWS_DIR)/check/liberty_$$corner.rpt --openroad "$(OPENROAD)" \
	    > $(VIEWS_DIR)/check/liberty_$$corner.log 2>&1 || status=1; \
	  cat $(VIEWS_DIR)/check/liberty_$$corner.log; \
	done; \
	for corner in $(VIEWS_CORNERS); do for mode in $(VIEWS_MODES); do \
	  $(PYTHON) scripts/check_handoff_sdc.py --handoff $(VIEW)_$$corner.$$mode.sdc --corner $$corner \
	    --constraints constraints/$(DESIGN).$$mode.sdc --db $(VIEWS_DB) --netlist $(VIEW).v --spef $(VIEW).spef \
	    --report $(VIEWS_DIR)/check/sdc_$$corner.$$mode.rpt --openroad "$(OPENROAD) -threads $(NUM_THREADS)" \
	    --sta "$(VIEWS_STA)" \
	    > $(VIEWS_DIR)/check/sdc_$$corner.$$mode.log 2>&1 || status=1; \
	  cat $(VIEWS_DIR)/check/sdc_$$corner.$$mode.log; \
	done; done; exit $$status

# ============================================================================
# Netlists and parasitics
# ============================================================================
# The kit has one set of extraction rules, so one SPEF serves SS and FF.
$(VIEW).v: FORCE
	$(call view,$@,$(VIEWS_NETLIST),netlist,cp $(VIEWS_NETLIST) $@)

$(VIEW).pwr.v: FORCE
	$(call view,$@,$(VIEWS_PWR_NETLIST),netlist_power,cp $(VIEWS_PWR_NETLIST) $@)

$(VIEW).spef: FORCE
	$(call view,$@,$(VIEWS_SPEF),spef,cp $(VIEWS_SPEF) $@)

# ============================================================================
# Hand-off constraints
# ============================================================================
# The block's constraints place the port budgets with the sign-off command's
# at_mean_arrival, which a plain timer lacks. The hand-off constraints carry
# them as numbers for this layout, one file a corner and mode.
SDC_VIEW_INPUTS  = $(VIEWS_DB) $(VIEWS_SPEF) flow/lib/handoff_sdc.tcl $(PLATFORM_TCL) $(BLOCK_SETUP) $(BACKEND_SETUP)
view_corner      = $(firstword $(subst ., ,$(1)))
view_constraints = constraints/$(DESIGN).$(lastword $(subst ., ,$(1))).sdc

$(VIEWS_SDC): $(VIEW)_%.sdc: FORCE
	$(call view,$@,$(call view_constraints,$*) $(SDC_VIEW_INPUTS),sdc_$*, \
	  VIEW_CORNER=$(call view_corner,$*) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(call view_constraints,$*) \
	  VIEW_OUTPUT=$@.new $(OPENROAD) flow/lib/handoff_sdc.tcl && mv $@.new $@)
