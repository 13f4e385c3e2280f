# ----------------------------------------------------------------------------
# checks.mk : own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECKS_DIR    ?= build/checks
COVERAGE_NET  ?= $(BUILD)/1_synth.v
SLVT_DB       ?= $(BUILD)/3_place.odb
SCAN_DB       ?= $(BUILD)/3_place.odb

.PHONY: four-state gate-coverage slvt scan-shift own-checks scan-exit

four-state:
	$(PYTHON) scripts/four_state_sim.py --work $(CHECKS_DIR)/four_state

gate-coverage: $(COVERAGE_NET)
	$(PYTHON) scripts/clock_gate_coverage.py $(COVERAGE_NET)

slvt: $(SLVT_DB)
	$(PYTHON) scripts/slvt_share.py $(SLVT_DB)

scan-shift: $(SCAN_DB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SCAN_DB) --work $(CHECKS_DIR)/scan

# Every check runs, and the target fails after the last if any one failed.
own-checks:
	@failed=""; \
	for check in four-state gate-coverage slvt scan-shift; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ============================================================================
# Own checks on the final products
# ============================================================================
# These read the products as they are and build nothing, so a missing file
# fails its check instead of starting a flow stage.
FINAL_CHECKS_DIR ?= $(CHECKS_DIR)/final
FLOORPLAN_DB     ?= $(BUILD)/2_floorplan.odb
FINAL_DB         ?= $(BUILD)/6_final.odb
FINAL_SPEF       ?= $(BUILD)/6_final.spef
FINAL_SDC        ?= constraints/$(DESIGN).func.sdc
FINAL_CHECKS     := floorplan-start floorplan slvt clock-ss clock-ff gate-coverage slices \
                    slice-timing-ss slice-timing-ff scan-shift four-state

# $(1) log name, $(2) command
define logged
	@mkdir -p $(FINAL_CHECKS_DIR)
	@( $(2) ) > $(FINAL_CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -v '^\[WARNING' $(FINAL_CHECKS_DIR)/$(1).log | tail -n 8; exit $$status
endef

.PHONY: own-checks-final $(addprefix final-,$(FINAL_CHECKS))

final-floorplan-start:
	$(call logged,floorplan_start,CHECK_DB=$(FLOORPLAN_DB) CHECK_LEGAL=0 CHECK_CHAINS=0 $(OPENROAD) scripts/check_floorplan.tcl)

final-floorplan:
	$(call logged,floorplan,CHECK_DB=$(FINAL_DB) CHECK_LEGAL=1 $(OPENROAD) scripts/check_floorplan.tcl)

final-slvt:
	$(call logged,slvt,$(PYTHON) scripts/slvt_share.py $(FINAL_DB))

final-clock-ss final-clock-ff: final-clock-%:
	$(call logged,clock_$*,CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(FINAL_SDC) CHECK_CORNER=$* \
	  CHECK_REPORT=$(FINAL_CHECKS_DIR)/clock_$*.rpt $(OPENROAD) scripts/check_clock_tree.tcl)

final-gate-coverage:
	$(call logged,gate_coverage,$(PYTHON) scripts/clock_gate_coverage.py $(COVERAGE_NET))

final-slices:
	$(call logged,slices,CHECK_DB=$(FINAL_DB) SLICE_FILE=$(SLICE_FILE) $(OPENROAD) scripts/check_slices.tcl)

final-slice-timing-ss final-slice-timing-ff: final-slice-timing-%:
	$(call logged,slice_timing_$*,CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(FINAL_SDC) \
	  CHECK_CORNER=$* SLICE_FILE=$(SLICE_FILE) $(OPENROAD) scripts/check_slice_timing.tcl)

final-scan-shift:
	$(call logged,scan_shift,$(PYTHON) scripts/scan_shift_sim.py --odb $(FINAL_DB) --work $(FINAL_CHECKS_DIR)/scan)

FOUR_STATE_ARGS ?=

final-four-state:
	$(call logged,four_state,$(PYTHON) scripts/four_state_sim.py --work $(FINAL_CHECKS_DIR)/four_state $(FOUR_STATE_ARGS))

# Every check runs, and the target fails after the last if any one failed.
own-checks-final:
	@failed=""; \
	for check in $(FINAL_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory final-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks on the final products failed:$$failed"; exit 1; fi; \
	echo "own checks on the final products passed"

# ============================================================================
# Bit-slice acceptance
# ============================================================================
# Registers scripted by the slice stage, those still inside their slices, and
# the worst slack into each register group, as a table for a run record.
# Without FINAL_SPEF the timing uses placement estimates.
SCRIPTED_DB ?= $(BUILD)/3_slices.odb

.PHONY: slice-acceptance

slice-acceptance:
	@mkdir -p $(FINAL_CHECKS_DIR)
	@$(PYTHON) scripts/slice_report.py --scripted-db $(SCRIPTED_DB) --db $(FINAL_DB) --spef "$(FINAL_SPEF)" \
	  --sdc $(FINAL_SDC) --slices $(SLICE_FILE) --work $(FINAL_CHECKS_DIR)/slice_acceptance \
	  --output $(FINAL_CHECKS_DIR)/slice_acceptance.rst --openroad "$(OPENROAD)" \
	  > $(FINAL_CHECKS_DIR)/slice_acceptance.log 2>&1; status=$$?; \
	  cat $(FINAL_CHECKS_DIR)/slice_acceptance.log; exit $$status

# ============================================================================
# Input ports into clock-gate enables
# ============================================================================
# A clock gate takes its clock above the registers that the port budgets count
# from, so an enable behind a port has less of the period. A path from a port
# in GATE_FORBIDDEN fails. One corner a session, and every corner runs.
GATE_DB        ?= $(FINAL_DB)
GATE_SPEF      ?= $(FINAL_SPEF)
GATE_SDC       ?= $(FINAL_SDC)
GATE_CORNERS   ?= ss tt ff
GATE_FORBIDDEN ?= m_axis_res_tready

.PHONY: gate-enables

gate-enables:
	@mkdir -p $(FINAL_CHECKS_DIR)
	@status=0; \
	for corner in $(GATE_CORNERS); do \
	  CHECK_DB=$(GATE_DB) CHECK_SPEF=$(GATE_SPEF) CHECK_SDC=$(GATE_SDC) CHECK_CORNER=$$corner \
	    CHECK_FORBIDDEN_PORTS="$(GATE_FORBIDDEN)" CHECK_REPORT=$(FINAL_CHECKS_DIR)/gate_enables_$$corner.rpt \
	    $(OPENROAD) scripts/check_gate_enables.tcl > $(FINAL_CHECKS_DIR)/gate_enables_$$corner.log 2>&1 || status=1; \
	  grep -v '^\[WARNING' $(FINAL_CHECKS_DIR)/gate_enables_$$corner.log; \
	done; \
	exit $$status

# The bench's scan_exit run with scan data in the registers at shift exit
scan-exit:
	$(PYTHON) scripts/scan_exit_sim.py --work $(CHECKS_DIR)/scan_exit
