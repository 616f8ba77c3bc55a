# ============================================================================
# Makefile  Build, flow and check targets of tfe
# ============================================================================

include tools/tools.mk

BUILD_DIR     ?= build/flow
CONTEXT_DEPTH ?= 2
export BUILD_DIR CONTEXT_DEPTH THREADS

RTL        := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' design.json)
FLOW       := flow/settings.tcl flow/read_design.tcl
SDC        := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place timing check-floorplan test-check-floorplan check-place test-check-place early power-sources clean-flow

all: place

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: design.json $(RTL) $(SDC) tools/synth.tcl flow/settings.tcl
	mkdir -p $(BUILD_DIR)
	$(SYNTHESIZE) tools/synth.tcl > $(BUILD_DIR)/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/1_synth.log; exit 1; }

floorplan: $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v $(FLOW) $(SDC) \
    flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/taps.tcl flow/power.tcl
	$(PLACE_ROUTE) -log $(BUILD_DIR)/2_floorplan.log flow/floorplan.tcl

place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/2_floorplan.odb $(FLOW) $(SDC) flow/place.tcl flow/scan_stitch.tcl flow/scan_domain.tcl
	$(PLACE_ROUTE) -log $(BUILD_DIR)/3_place.log flow/place.tcl

timing: $(BUILD_DIR)/3_place.odb
	for mode in func capture; do \
	  REPORT_STAGE=3_place REPORT_MODE=$$mode $(PLACE_ROUTE) -log $(BUILD_DIR)/3_place.$$mode.log flow/report.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/3_place.odb
	CHECK_DB=$(BUILD_DIR)/3_place.odb $(PLACE_ROUTE) flow/check_floorplan.tcl

# A damaged copy of the placed design must fail the floorplan check
test-check-floorplan: $(BUILD_DIR)/3_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  if CHECK_DB=$(BUILD_DIR)/3_place.odb CHECK_CASE=$$case $(PLACE_ROUTE) flow/check_floorplan.tcl \
	       > $(BUILD_DIR)/check_case.log 2>&1; then \
	    echo "FAIL $$case: the check passed a damaged design"; exit 1; \
	  fi; \
	  grep -q "$$(sed -n 's/^# Expect: //p' $$case)" $(BUILD_DIR)/check_case.log \
	    || { echo "FAIL $$case: the check failed for another reason"; cat $(BUILD_DIR)/check_case.log; exit 1; }; \
	  echo "PASS $$case: the check found the fault"; \
	done

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, in every mode
check-place: $(BUILD_DIR)/3_place.odb
	for mode in func shift capture; do \
	  CHECK_MODE=$$mode $(PLACE_ROUTE) -log $(BUILD_DIR)/check_place.$$mode.log flow/check_place.tcl || exit 1; \
	done

# A misspelt port in a copy of the functional SDC must fail the check
test-check-place: $(BUILD_DIR)/3_place.odb
	@if CHECK_MODE=func CHECK_SDC=tests/cases/place_bad_constraints.sdc $(PLACE_ROUTE) \
	     flow/check_place.tcl > $(BUILD_DIR)/check_place_case.log 2>&1; then \
	  echo "FAIL place_bad_constraints.sdc: the check passed a bad constraint"; exit 1; \
	fi
	@grep -q "constraint matches nothing" $(BUILD_DIR)/check_place_case.log \
	  || { echo "FAIL place_bad_constraints.sdc: the check failed for another reason"; exit 1; }
	@echo "PASS place_bad_constraints.sdc: the check found the fault"

early: $(BUILD_DIR)/3_place.odb
	$(SIGNOFF) run signoff/tfe.toml --early $(BUILD_DIR)/3_place.def --out build/signoff_early

power-sources: $(BUILD_DIR)/2_floorplan.odb
	CHECK_DB=$(BUILD_DIR)/2_floorplan.odb $(PLACE_ROUTE) flow/power_sources.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Testbench, design and lock checks of the sign-off command, with mutants
signoff-bench:
	$(SIGNOFF) run signoff/tfe.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff_bench

# Clock controllers in capture mode, and the bench's own fault
test-clock:
	tests/clock/run.sh
	tests/clock/run.sh --self-test

# ----------------------------------------------------------------------------
# Continuous integration: the README's test command
# ----------------------------------------------------------------------------

.PHONY: ci signoff-bench test-clock

ci:
	$(MAKE) signoff-bench
	$(MAKE) test-clock
	$(MAKE) place
	$(MAKE) check-place test-check-place check-floorplan test-check-floorplan
	$(MAKE) early
