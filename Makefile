# ============================================================================
# Makefile  Build, flow and check targets of tfe
# ============================================================================

include tools/tools.mk

BUILD_DIR     ?= build/flow
CONTEXT_DEPTH ?= 2
export BUILD_DIR CONTEXT_DEPTH THREADS

RTL        := $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$$/\1/p' design.json)
FLOW       := flow/settings.tcl flow/read_design.tcl $(PLACE_ROUTE_HOOKS)
SDC        := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place eco timing signoff-full signoff-release scan-enable test-scan-enable insertion-delay test-insertion-delay check-floorplan test-check-floorplan check-pin-order test-check-pin-order check-place test-check-place early power-sources clean-flow

all: gds picture views

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The stages to the routed ECO stage. The functional ECO of release 1.6
# makes its own 1_synth.v and 5_eco.odb (eco/eco.mk) and runs the final
# stages below in its build folder with FLOW_STAGES=0.
FLOW_STAGES ?= 1

ifeq ($(FLOW_STAGES),1)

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

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_place.odb $(FLOW) $(SDC) flow/read_corners.tcl flow/slack_report.tcl flow/cts.tcl
	$(PLACE_ROUTE) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/4_cts.odb $(FLOW) $(SDC) flow/read_corners.tcl flow/slack_report.tcl flow/route.tcl
	$(PLACE_ROUTE) -log $(BUILD_DIR)/5_route.log flow/route.tcl

eco: $(BUILD_DIR)/5_eco.odb

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_route.odb $(FLOW) $(SDC) flow/read_corners.tcl flow/slack_report.tcl flow/eco.tcl
	$(PLACE_ROUTE) -log $(BUILD_DIR)/5_eco.log flow/eco.tcl

endif

finish: $(BUILD_DIR)/6_final.def

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.def ;

$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/5_eco.odb $(FLOW) $(SDC) flow/read_corners.tcl flow/slack_report.tcl flow/finish.tcl
	$(PLACE_ROUTE) -log $(BUILD_DIR)/6_final.log flow/finish.tcl

timing: $(BUILD_DIR)/3_place.odb
	for mode in func capture; do \
	  REPORT_STAGE=3_place REPORT_MODE=$$mode $(PLACE_ROUTE) -log $(BUILD_DIR)/3_place.$$mode.log flow/report.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Layout stream and picture
# ----------------------------------------------------------------------------

# KLayout finds the LEF files of its technology relative to the DEF, so a
# copy of the platform's technology is written beside it for each run
PLATFORM     := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach cell,fakeram7_256x32 fakeram_256x128 fakeregfile_128x64,$(PLATFORM)/lef/$(cell).lef)
LAYOUT_CELLS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/layout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tfe -rd in_def=$< -rd in_files="$(LAYOUT_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/layout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/6_final.gds.log 2>&1 || { tail -20 $(BUILD_DIR)/6_final.gds.log; exit 1; }

picture: $(BUILD_DIR)/6_final.png

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/6_final.png.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/6_final.png.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, netlist, LEF, SPEF and pin order from one session, Liberty one corner
# a session, one flat SDC for each mode, the insertion delay of every sink,
# and a manifest. The small text views are also committed in views/, and the
# sign-off command proves them equal to the ones built here.
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift capture
VIEW_FILES   := tfe.gds tfe.v tfe.lef tfe.spef tfe.pins.txt \
                $(foreach corner,$(VIEW_CORNERS),tfe_$(corner).lib) \
                $(foreach mode,$(VIEW_MODES),tfe_$(mode).sdc) \
                tfe.insertion.txt tfe.insertion.tsv

.PHONY: views

views: $(VIEWS_DIR)/MANIFEST.txt

$(VIEWS_DIR)/tfe.gds: $(BUILD_DIR)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/tfe.v $(VIEWS_DIR)/tfe.spef $(VIEWS_DIR)/tfe.pins.txt: $(VIEWS_DIR)/tfe.lef ;

$(VIEWS_DIR)/tfe.lef: $(BUILD_DIR)/6_final.def flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=abstract $(PLACE_ROUTE) -log $(VIEWS_DIR)/abstract.log flow/views.tcl

$(VIEWS_DIR)/tfe_%.lib: $(VIEWS_DIR)/tfe.lef $(SDC)
	VIEW_KIND=liberty VIEW_CORNER=$* $(PLACE_ROUTE) -log $(VIEWS_DIR)/liberty_$*.log flow/views.tcl

$(VIEWS_DIR)/tfe_%.sdc: $(VIEWS_DIR)/tfe.lef $(SDC)
	VIEW_KIND=constraints VIEW_MODE=$* $(PLACE_ROUTE) -log $(VIEWS_DIR)/constraints_$*.log flow/views.tcl

$(VIEWS_DIR)/tfe.insertion.txt: $(BUILD_DIR)/6_final.insertion.txt
	mkdir -p $(VIEWS_DIR)
	{ echo "# Generated by make views from the final database; do not edit"; cat $<; } > $@

$(VIEWS_DIR)/tfe.insertion.tsv: $(BUILD_DIR)/6_final.insertion.tsv
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Each file with its size, source stage, corner and mode, and the commit
$(VIEWS_DIR)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@{ echo "Hand-off views of tfe, commit $$(git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')"; \
	   echo ""; \
	   printf '%-20s %12s  %-12s %-14s %s\n' file bytes source corner mode; \
	   for file in $(VIEW_FILES); do \
	     case $$file in \
	       *.gds)           source=6_final.gds; corner=all;           mode=all ;; \
	       *.spef)          source=6_final.odb; corner="RC rules";    mode=all ;; \
	       *.lef|*.v|*.pins.txt) source=6_final.odb; corner=none;     mode=all ;; \
	       *.lib)           source=6_final.odb; corner=$$(echo $$file | sed 's/tfe_\(.*\)\.lib/\1/'); mode=func ;; \
	       *.sdc)           source=6_final.odb; corner=SS;            mode=$$(echo $$file | sed 's/tfe_\(.*\)\.sdc/\1/') ;; \
	       *.insertion.*)   source=6_final.odb; corner="SS and FF";   mode="func, capture" ;; \
	     esac; \
	     printf '%-20s %12s  %-12s %-14s %s\n' $$file $$(wc -c < $(VIEWS_DIR)/$$file) $$source "$$corner" "$$mode"; \
	   done; } > $@
	@cat $@

# ----------------------------------------------------------------------------
# Clock insertion delay for the chip's clock owner
# ----------------------------------------------------------------------------

INSERTION_STAGE ?= 6_final
INSERTION_RUNS  := func.SS func.FF capture.SS capture.FF
INSERTION_BASE  := $(BUILD_DIR)/$(INSERTION_STAGE).insertion

# Latest arrivals at SS and earliest at FF, one corner a session. The
# summaries go into STAGE.insertion.txt and every sink into STAGE.insertion.tsv.
# A run over the limits leaves no report behind.
insertion-delay: $(INSERTION_BASE).txt
	@sed -n '/^domain/,/^$$/p' $<
	@echo "$$(($$(wc -l < $(INSERTION_BASE).tsv) - 1)) sink arrivals in $(INSERTION_BASE).tsv"

$(INSERTION_BASE).tsv: $(INSERTION_BASE).txt ;

$(INSERTION_BASE).txt: $(BUILD_DIR)/$(INSERTION_STAGE).odb scripts/insertion_delay.tcl $(SDC)
	@status=0; for run in $(INSERTION_RUNS); do \
	  INSERTION_STAGE=$(INSERTION_STAGE) INSERTION_MODE=$${run%.*} INSERTION_CORNER=$${run#*.} \
	    $(PLACE_ROUTE) scripts/insertion_delay.tcl > $(INSERTION_BASE).$$run.log 2>&1 || status=1; \
	  test -s $(INSERTION_BASE).$$run.tsv || { echo "insertion delay: no report for $$run"; status=1; }; \
	  grep "over the limits" $(INSERTION_BASE).$$run.log; \
	done; \
	for run in $(INSERTION_RUNS); do cat $(INSERTION_BASE).$$run.txt; echo; done > $@.part; \
	awk 'FNR > 1 || NR == 1' $(foreach run,$(INSERTION_RUNS),$(INSERTION_BASE).$(run).tsv) > $(INSERTION_BASE).tsv; \
	if [ $$status -ne 0 ]; then rm -f $@.part; exit 1; fi; \
	mv $@.part $@

# Limits far below the tree's insertion delay must fail the report
test-insertion-delay: $(BUILD_DIR)/$(INSERTION_STAGE).odb
	@if INSERTION_LIMIT=100 SKEW_LIMIT=5 INSERTION_REPORT=$(BUILD_DIR)/insertion_case INSERTION_STAGE=$(INSERTION_STAGE) INSERTION_MODE=func \
	     $(PLACE_ROUTE) scripts/insertion_delay.tcl > $(BUILD_DIR)/insertion_case.log 2>&1; then \
	  echo "FAIL insertion delay: limits of 100 and 5 ps passed"; exit 1; \
	fi; \
	grep -q "over the limits" $(BUILD_DIR)/insertion_case.log \
	  || { echo "FAIL insertion delay: the run failed for another reason"; tail -20 $(BUILD_DIR)/insertion_case.log; exit 1; }; \
	echo "PASS insertion delay: limits of 100 and 5 ps failed"

# ----------------------------------------------------------------------------
# Enable timing of the register clock gates
# ----------------------------------------------------------------------------

GATE_RUNS  := func.SS func.FF capture.SS capture.FF
GATE_STAGE ?= 6_final
GATE_BASE  := $(BUILD_DIR)/$(GATE_STAGE).gate_timing
# The first macro gate of the core tree, for the bad inputs
MACRO_GATE := $(shell sed -n '/^set macro_gates_core {/{n;s/^ *//p;q;}' flow/settings.tcl)

.PHONY: gate-timing test-gate-timing

# Setup at SS and hold at FF of every register and macro gate's enable, func
# and capture
gate-timing: $(BUILD_DIR)/$(GATE_STAGE).odb scripts/gate_timing.tcl
	@status=0; for run in $(GATE_RUNS); do \
	  rm -f $(GATE_BASE).$$run.txt; \
	  GATE_STAGE=$(GATE_STAGE) GATE_MODE=$${run%.*} GATE_CORNER=$${run#*.} $(PLACE_ROUTE) scripts/gate_timing.tcl \
	    > $(GATE_BASE).$$run.log 2>&1 || status=1; \
	  test -s $(GATE_BASE).$$run.txt || { echo "gate timing: no report for $$run"; status=1; }; \
	  head -n 3 $(GATE_BASE).$$run.txt; sed -n '5,9p' $(GATE_BASE).$$run.txt; grep '^macro gates' $(GATE_BASE).$$run.txt; \
	  grep '^gate timing: macro' $(GATE_BASE).$$run.log; echo; \
	done; exit $$status

# A setup uncertainty of one core period must fail the check, and so must a
# macro gate's or a queue gate's enable made 1,500 ps late. The queue gate's
# enable follows pipe_pay_ready[3].
test-gate-timing: $(BUILD_DIR)/$(GATE_STAGE).odb
	@if GATE_UNCERTAINTY=1200 GATE_REPORT=$(BUILD_DIR)/gate_timing_case.txt GATE_STAGE=$(GATE_STAGE) GATE_MODE=func GATE_CORNER=SS \
	     $(PLACE_ROUTE) scripts/gate_timing.tcl > $(BUILD_DIR)/gate_timing_case.log 2>&1; then \
	  echo "FAIL gate timing: 1,200 ps of uncertainty passed"; exit 1; \
	fi; \
	grep -q "fault(s) in func at SS" $(BUILD_DIR)/gate_timing_case.log \
	  || { echo "FAIL gate timing: the run failed for another reason"; tail -20 $(BUILD_DIR)/gate_timing_case.log; exit 1; }; \
	echo "PASS gate timing: 1,200 ps of uncertainty failed"
	@gate='$(MACRO_GATE)'; test -n "$$gate" || { echo "FAIL gate timing: no macro gate in flow/settings.tcl"; exit 1; }; \
	if GATE_LATE="$$gate" GATE_LATE_DELAY=1500 GATE_REPORT=$(BUILD_DIR)/gate_timing_late.txt GATE_STAGE=$(GATE_STAGE) GATE_MODE=func GATE_CORNER=SS \
	     $(PLACE_ROUTE) scripts/gate_timing.tcl > $(BUILD_DIR)/gate_timing_late.log 2>&1; then \
	  echo "FAIL gate timing: macro gate $$gate with its enable 1,500 ps late passed"; exit 1; \
	fi; \
	grep -q "fault(s) in func at SS" $(BUILD_DIR)/gate_timing_late.log \
	  && grep -qF "gate timing: macro gate $$gate enable slack -" $(BUILD_DIR)/gate_timing_late.log \
	  || { echo "FAIL gate timing: the run failed for another reason"; tail -20 $(BUILD_DIR)/gate_timing_late.log; exit 1; }; \
	grep -F "gate timing: macro gate $$gate enable slack" $(BUILD_DIR)/gate_timing_late.log; \
	echo "PASS gate timing: macro gate $$gate with its enable 1,500 ps late failed"
	@gate='u_dispatch.g_pipe[3].g_entry[0].g_bank[0].u_load_gate.u_icg'; \
	if GATE_LATE="$$gate" GATE_LATE_DELAY=1500 GATE_REPORT=$(BUILD_DIR)/gate_timing_queue.txt GATE_STAGE=$(GATE_STAGE) GATE_MODE=func GATE_CORNER=SS \
	     $(PLACE_ROUTE) scripts/gate_timing.tcl > $(BUILD_DIR)/gate_timing_queue.log 2>&1; then \
	  echo "FAIL gate timing: queue gate $$gate with its enable 1,500 ps late passed"; exit 1; \
	fi; \
	grep -q "fault(s) in func at SS" $(BUILD_DIR)/gate_timing_queue.log \
	  && grep -qF "gate timing: queue gate $$gate enable slack -" $(BUILD_DIR)/gate_timing_queue.log \
	  || { echo "FAIL gate timing: the run failed for another reason"; tail -20 $(BUILD_DIR)/gate_timing_queue.log; exit 1; }; \
	grep -F "gate timing: queue gate $$gate enable slack" $(BUILD_DIR)/gate_timing_queue.log; \
	echo "PASS gate timing: queue gate $$gate with its enable 1,500 ps late failed"

# ----------------------------------------------------------------------------
# Scan enable against the capture protocol's window
# ----------------------------------------------------------------------------

SCAN_ENABLE_STAGE ?= 6_final

scan-enable: $(BUILD_DIR)/$(SCAN_ENABLE_STAGE).odb
	@SCAN_ENABLE_STAGE=$(SCAN_ENABLE_STAGE) $(PLACE_ROUTE) scripts/scan_enable.tcl > $(BUILD_DIR)/$(SCAN_ENABLE_STAGE).scan_enable.log 2>&1; \
	 status=$$?; sed -n '/^$(SCAN_ENABLE_STAGE), shift/,$$p' $(BUILD_DIR)/$(SCAN_ENABLE_STAGE).scan_enable.log; \
	 if [ $$status -ne 0 ]; then tail -5 $(BUILD_DIR)/$(SCAN_ENABLE_STAGE).scan_enable.log; fi; exit $$status

# A tester that moves scan_en 9 ns after the edge leaves 1 ns, too little.
# A register, macro or queue gate whose test enable is tied low is not reached.
test-scan-enable: export SCAN_ENABLE_STAGE := $(SCAN_ENABLE_STAGE)
test-scan-enable: $(BUILD_DIR)/$(SCAN_ENABLE_STAGE).odb
	@if SCAN_ENABLE_BUDGET=9000 SCAN_ENABLE_REPORT=$(BUILD_DIR)/scan_enable_case.txt $(PLACE_ROUTE) scripts/scan_enable.tcl > $(BUILD_DIR)/scan_enable_case.log 2>&1; then \
	  echo "FAIL scan enable: a 1 ns window passed"; exit 1; \
	fi; \
	grep -q "the window is not met" $(BUILD_DIR)/scan_enable_case.log \
	  || { echo "FAIL scan enable: the run failed for another reason"; tail -20 $(BUILD_DIR)/scan_enable_case.log; exit 1; }; \
	echo "PASS scan enable: a 1 ns window failed"
	@gate=$$(sed -n '/^[^#]/{s/ .*//p;q}' $(BUILD_DIR)/4_cts.clock_gates.txt); \
	if SCAN_ENABLE_UNTIE="$$gate" SCAN_ENABLE_REPORT=$(BUILD_DIR)/scan_enable_untie.txt $(PLACE_ROUTE) scripts/scan_enable.tcl > $(BUILD_DIR)/scan_enable_untie.log 2>&1; then \
	  echo "FAIL scan enable: register gate $$gate with its test enable tied low passed"; exit 1; \
	fi; \
	grep -q "test enables reached" $(BUILD_DIR)/scan_enable_untie.log && grep -q "the window is not met" $(BUILD_DIR)/scan_enable_untie.log \
	  || { echo "FAIL scan enable: the run failed for another reason"; tail -20 $(BUILD_DIR)/scan_enable_untie.log; exit 1; }; \
	grep "register clock gates" $(BUILD_DIR)/scan_enable_untie.log; \
	echo "PASS scan enable: register gate $$gate with its test enable tied low failed"
	@gate='$(MACRO_GATE)'; test -n "$$gate" || { echo "FAIL scan enable: no macro gate in flow/settings.tcl"; exit 1; }; \
	if SCAN_ENABLE_UNTIE="$$gate" SCAN_ENABLE_REPORT=$(BUILD_DIR)/scan_enable_macro.txt $(PLACE_ROUTE) scripts/scan_enable.tcl > $(BUILD_DIR)/scan_enable_macro.log 2>&1; then \
	  echo "FAIL scan enable: macro gate $$gate with its test enable tied low passed"; exit 1; \
	fi; \
	grep -qF "scan enable: macro clock gate $$gate test enable not reached" $(BUILD_DIR)/scan_enable_macro.log && grep -q "the window is not met" $(BUILD_DIR)/scan_enable_macro.log \
	  || { echo "FAIL scan enable: the run failed for another reason"; tail -20 $(BUILD_DIR)/scan_enable_macro.log; exit 1; }; \
	grep "macro clock gates" $(BUILD_DIR)/scan_enable_macro.log; \
	echo "PASS scan enable: macro gate $$gate with its test enable tied low failed"
	@gate='u_dispatch.g_pipe[3].g_entry[0].g_bank[0].u_load_gate.u_icg'; \
	if SCAN_ENABLE_UNTIE="$$gate" SCAN_ENABLE_REPORT=$(BUILD_DIR)/scan_enable_queue.txt $(PLACE_ROUTE) scripts/scan_enable.tcl > $(BUILD_DIR)/scan_enable_queue.log 2>&1; then \
	  echo "FAIL scan enable: queue gate $$gate with its test enable tied low passed"; exit 1; \
	fi; \
	grep -qF "scan enable: queue clock gate $$gate test enable not reached" $(BUILD_DIR)/scan_enable_queue.log && grep -q "the window is not met" $(BUILD_DIR)/scan_enable_queue.log \
	  || { echo "FAIL scan enable: the run failed for another reason"; tail -20 $(BUILD_DIR)/scan_enable_queue.log; exit 1; }; \
	grep "queue clock gates" $(BUILD_DIR)/scan_enable_queue.log; \
	echo "PASS scan enable: queue gate $$gate with its test enable tied low failed"

# Hold at FF from each launching to each capturing queue entry, on the tree
# before and after its repair
.PHONY: entry-hold test-entry-hold

entry-hold: $(BUILD_DIR)/4_cts.odb
	for stage in 4_1_cts 4_cts; do \
	  ENTRY_STAGE=$$stage $(PLACE_ROUTE) scripts/entry_hold.tcl > $(BUILD_DIR)/$$stage.entry_hold.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/$$stage.entry_hold.log; exit 1; }; \
	  cat $(BUILD_DIR)/$$stage.entry_hold.txt; \
	done

# Reports without a limit: the latest sinks of the core tree with the gate,
# bank and levels behind each (capture at SS, by the extraction rules'
# estimate at a stage before routing, extracted after), the hold cells by
# the class of path they serve, and a stage's cells by class
SINKS_STAGE ?= 6_final
HOLD_STAGE  ?= 6_final
CELLS_STAGE ?= 6_final
.PHONY: clock-sinks hold-cells cell-classes

clock-sinks: $(BUILD_DIR)/$(SINKS_STAGE).odb
	SINKS_STAGE=$(SINKS_STAGE) SINKS_MODE=capture SINKS_RULES=extraction $(PLACE_ROUTE) scripts/clock_sinks.tcl \
	  > $(BUILD_DIR)/$(SINKS_STAGE).sinks.log 2>&1 || { tail -5 $(BUILD_DIR)/$(SINKS_STAGE).sinks.log; exit 1; }
	head -20 $(BUILD_DIR)/$(SINKS_STAGE).sinks.capture.txt

cell-classes: $(BUILD_DIR)/$(CELLS_STAGE).odb
	CELLS_STAGE=$(CELLS_STAGE) $(PLACE_ROUTE) scripts/cell_classes.tcl > $(BUILD_DIR)/$(CELLS_STAGE).cells.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/$(CELLS_STAGE).cells.log; exit 1; }
	cat $(BUILD_DIR)/$(CELLS_STAGE).cells.txt

hold-cells: $(BUILD_DIR)/$(HOLD_STAGE).odb
	HOLD_STAGE=$(HOLD_STAGE) $(PLACE_ROUTE) scripts/hold_cells.tcl > $(BUILD_DIR)/$(HOLD_STAGE).hold_cells.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/$(HOLD_STAGE).hold_cells.log; exit 1; }
	cat $(BUILD_DIR)/$(HOLD_STAGE).hold_cells.txt

# Cell table of the synthesized netlist: the inverters behind flops by what
# they drive, and the cells in front of the flops' data pins, by register
.PHONY: cell-table test-cell-table

cell-table: $(BUILD_DIR)/1_synth.v
	python3 scripts/cell_table.py $(BUILD_DIR)/1_synth.v --tsv $(BUILD_DIR)/1_synth.cell_table.tsv \
	  > $(BUILD_DIR)/1_synth.cell_table.txt
	cat $(BUILD_DIR)/1_synth.cell_table.txt

# A netlist with a pin line that the table cannot read must fail it
test-cell-table: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(CASE_DIR)
	sed '0,/^ *\.QN(/s/^\( *\)\.QN(/\1QN(/' $(BUILD_DIR)/1_synth.v > $(CASE_DIR)/cell_table_garbled.v
	@if python3 scripts/cell_table.py $(CASE_DIR)/cell_table_garbled.v > $(CASE_DIR)/cell_table.log 2>&1; then \
	  echo "FAIL cell table: a garbled pin line passed"; exit 1; fi
	@grep -q "unparsed pin line" $(CASE_DIR)/cell_table.log \
	  || { echo "FAIL cell table: failed for another reason"; cat $(CASE_DIR)/cell_table.log; exit 1; }
	@echo "PASS cell table: the garbled pin line was refused"

# An entry bit cut from its select must fail the report
test-entry-hold: $(BUILD_DIR)/4_cts.odb
	@if ENTRY_STAGE=4_cts ENTRY_CASE=tests/cases/entry_hold_cut.tcl $(PLACE_ROUTE) scripts/entry_hold.tcl \
	     > $(BUILD_DIR)/entry_hold_case.log 2>&1; then \
	  echo "FAIL entry_hold_cut.tcl: the report passed a cut entry"; exit 1; \
	fi
	@grep -qF "$$(sed -n 's/^# Expect: //p' tests/cases/entry_hold_cut.tcl)" $(BUILD_DIR)/entry_hold_case.log \
	  || { echo "FAIL entry_hold_cut.tcl: the report failed for another reason"; tail -5 $(BUILD_DIR)/entry_hold_case.log; exit 1; }
	@echo "PASS entry_hold_cut.tcl: the report found the fault"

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

check-pin-order: $(BUILD_DIR)/3_place.odb
	CHECK_DB=$(BUILD_DIR)/3_place.odb $(PLACE_ROUTE) flow/check_pin_order.tcl

# Two neighbouring south pins swapped must fail the pin order check
test-check-pin-order: $(BUILD_DIR)/3_place.odb
	@case=tests/cases/pin_order_swapped.tcl; \
	if CHECK_DB=$(BUILD_DIR)/3_place.odb CHECK_CASE=$$case $(PLACE_ROUTE) flow/check_pin_order.tcl \
	     > $(BUILD_DIR)/check_pin_order_case.log 2>&1; then \
	  echo "FAIL $$case: the check passed a swapped pair"; exit 1; \
	fi; \
	grep -q "$$(sed -n 's/^# Expect: //p' $$case)" $(BUILD_DIR)/check_pin_order_case.log \
	  || { echo "FAIL $$case: the check failed for another reason"; cat $(BUILD_DIR)/check_pin_order_case.log; exit 1; }; \
	echo "PASS $$case: the check found the fault"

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

signoff-timing: $(BUILD_DIR)/6_final.def
	$(SIGNOFF) run signoff/tfe.toml --only slack,electrical,clocks -j $(THREADS) --out build/signoff_timing

signoff-full: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) run signoff/tfe.toml -j $(THREADS) --out build/signoff_full

# The same with the release bars, which fail any open item
signoff-release: $(BUILD_DIR)/6_final.gds
	$(SIGNOFF) run signoff/tfe.toml --release -j $(THREADS) --out build/signoff_release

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
	$(SIGNOFF) run signoff/tfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_bench

# Clock controllers in capture mode, and the bench's own fault
test-clock:
	tests/clock/run.sh
	tests/clock/run.sh --self-test

# Macro clock gates of the SRAM wrappers in functional, capture and shift
# modes, and the test's own faults (a gate held open, a gate never opened)
.PHONY: sram-clock test-sram-clock

sram-clock:
	tests/sram/run.sh

test-sram-clock:
	tests/sram/run.sh --self-test

# The scoreboard alone, with slots reported twice, and the test's own fault
# (a done bit that never sets)
.PHONY: scoreboard test-scoreboard

scoreboard:
	tests/scoreboard/run.sh

test-scoreboard:
	tests/scoreboard/run.sh --self-test

# The dispatcher alone: busy while a pipe fetches, offers a token or reads
# its buffer, and the test's own fault (the busy flag stuck low)
.PHONY: dispatch test-dispatch

dispatch:
	tests/dispatch/run.sh

test-dispatch:
	tests/dispatch/run.sh --self-test

# The flush handshake of the three reset units wired as in the top, and the
# test's own fault (an acknowledge dropped without its two-cycle wait)
.PHONY: handshake test-handshake

handshake:
	tests/handshake/run.sh

test-handshake:
	tests/handshake/run.sh --self-test

# The sign-off bench's workload, long_latency and sizes runs on a copy of the
# top built at CONTEXT_DEPTH 6 (not part of CI)
.PHONY: bench-depth6 test-bench-depth6

bench-depth6:
	tests/depth6/run.sh

# The bench told a depth of 5 must catch the depth-6 build's sixth context
test-bench-depth6:
	tests/depth6/run.sh --self-test

# ----------------------------------------------------------------------------
# Netlist and reset checks
# ----------------------------------------------------------------------------

# A later stage's netlist is checked by CHECK_NETLIST=$(BUILD_DIR)/NAME.v
CHECK_NETLIST ?= $(BUILD_DIR)/3_place.v
SCAN_REPORT   ?= $(BUILD_DIR)/3_place.scan.txt
CASE_DIR      := build/checks/cases

.PHONY: equivalence test-equivalence scan-shift test-scan-shift reset-x test-reset-x

# The stitched netlist against the RTL in functional mode
equivalence:
	tests/equivalence/run.sh $(CHECK_NETLIST)

# The synthesized netlist against the RTL of release 1.3, or of the commit in
# REFERENCE_COMMIT (not part of CI)
.PHONY: equivalence-release

equivalence-release:
	tests/equivalence/release.sh $(BUILD_DIR)/1_synth.v

# The comparison with release 1.3 must refuse a netlist whose wiring from
# the table register to a pipe buffer's data pins is wrong
.PHONY: test-equivalence-release

test-equivalence-release: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/release_copies_swapped.py $(BUILD_DIR)/1_synth.v $(CASE_DIR)/copies_swapped.v
	@EQUIVALENCE_WORK=$(CURDIR)/build/checks/equivalence_release_case \
	   tests/equivalence/release.sh $(CASE_DIR)/copies_swapped.v > $(CASE_DIR)/equivalence_release.log 2>&1; \
	 status=$$?; tail -2 $(CASE_DIR)/equivalence_release.log; \
	 if [ $$status -eq 0 ]; then echo "FAIL release_copies_swapped.py: the comparison passed"; exit 1; fi; \
	 grep -qF "$$(sed -n 's/^# Expect: //p' tests/cases/release_copies_swapped.py)" $(CASE_DIR)/equivalence_release.log \
	   || { echo "FAIL release_copies_swapped.py: failed for another reason"; exit 1; }
	@echo "PASS release_copies_swapped.py: the comparison refused the swapped bits"

# A copy with one inverted gate must be found to differ
test-equivalence:
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/equivalence_inverted_gate.py $(CHECK_NETLIST) $(CASE_DIR)/inverted_gate.v
	@EQUIVALENCE_WORK=build/checks/equivalence_case EQUIVALENCE_BUDGET=1200 \
	   tests/equivalence/run.sh $(CASE_DIR)/inverted_gate.v > $(CASE_DIR)/equivalence.log 2>&1; \
	 status=$$?; grep -E "Found difference|Verdict|EQUIVALENCE" $(CASE_DIR)/equivalence.log; \
	 if [ $$status -ne 1 ]; then echo "FAIL equivalence_inverted_gate.py: exit $$status, not a difference"; exit 1; fi
	@echo "PASS equivalence_inverted_gate.py: the check found the fault"

# Shift through all 32 chains against the stitched lengths
scan-shift:
	tests/scan/run.sh $(CHECK_NETLIST) $(SCAN_REPORT)

# A copy with one chain cut must fail on that chain
test-scan-shift:
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/scan_shift_broken_chain.py $(CHECK_NETLIST) $(CASE_DIR)/broken_chain.v
	@if SCAN_WORK=build/checks/scan_shift_case tests/scan/run.sh $(CASE_DIR)/broken_chain.v $(SCAN_REPORT) \
	     > $(CASE_DIR)/scan_shift.log 2>&1; then \
	   echo "FAIL scan_shift_broken_chain.py: the shift passed a cut chain"; exit 1; \
	 fi
	@grep -E "$$(sed -n 's/^# Expect: //p' tests/cases/scan_shift_broken_chain.py)|SCAN SHIFT" $(CASE_DIR)/scan_shift.log
	@grep -qE "$$(sed -n 's/^# Expect: //p' tests/cases/scan_shift_broken_chain.py)" $(CASE_DIR)/scan_shift.log \
	  || { echo "FAIL scan_shift_broken_chain.py: the shift failed for another reason"; exit 1; }
	@echo "PASS scan_shift_broken_chain.py: the check found the fault"

# Control outputs known after minimum-length resets, in four states
reset-x:
	tests/reset/run.sh

# A copy of the RTL with one reset removed must fail
test-reset-x:
	@rm -rf $(CASE_DIR)/reset_x && mkdir -p $(CASE_DIR)/reset_x
	cp -r rtl $(CASE_DIR)/reset_x/
	patch -s -p1 -d $(CASE_DIR)/reset_x < tests/cases/reset_x_arvalid.patch
	@if RESET_WORK=build/checks/reset_x_case tests/reset/run.sh $(CASE_DIR)/reset_x/rtl > $(CASE_DIR)/reset_x.log 2>&1; then \
	   echo "FAIL reset_x_arvalid.patch: the simulation passed a missing reset"; exit 1; \
	 fi
	@head -n 3 $(CASE_DIR)/reset_x.log
	@grep -q "fabric controls unknown" $(CASE_DIR)/reset_x.log \
	  || { echo "FAIL reset_x_arvalid.patch: the simulation failed for another reason"; exit 1; }
	@echo "PASS reset_x_arvalid.patch: the check found the fault"

# ----------------------------------------------------------------------------
# Continuous integration: the README's test command
# ----------------------------------------------------------------------------

.PHONY: ci signoff-bench test-clock

ci:
	$(MAKE) signoff-bench
	$(MAKE) eco-bench
	$(MAKE) test-clock
	$(MAKE) sram-clock test-sram-clock
	$(MAKE) scoreboard test-scoreboard dispatch test-dispatch handshake test-handshake
	$(MAKE) place
	$(MAKE) check-place test-check-place check-floorplan test-check-floorplan check-pin-order test-check-pin-order
	$(MAKE) cell-table test-cell-table
	$(MAKE) equivalence test-equivalence scan-shift test-scan-shift reset-x test-reset-x
	$(MAKE) early

# ----------------------------------------------------------------------------
# Sign-off: every stage to GDS, the sign-off command and the project scripts
# ----------------------------------------------------------------------------

.PHONY: signoff

# Every part runs, and the target fails if any part failed. The views come
# first, because the sign-off command compares the committed ones with them.
# The sign-off applies the release bars. Release 1.4's layout is signed off
# first, then the ECO of release 1.6 on it (eco/eco.mk).
signoff: $(BUILD_DIR)/6_final.gds
	@status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) signoff-release || status=1; \
	$(MAKE) insertion-delay || status=1; \
	$(MAKE) scan-enable || status=1; \
	$(MAKE) gate-timing || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(PLACE_ROUTE) flow/check_floorplan.tcl || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(PLACE_ROUTE) flow/check_pin_order.tcl || status=1; \
	$(MAKE) scan-shift CHECK_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) equivalence CHECK_NETLIST=$(BUILD_DIR)/6_final.v || status=1; \
	$(MAKE) equivalence-release || status=1; \
	$(MAKE) test-equivalence-release || status=1; \
	$(MAKE) entry-hold || status=1; \
	$(MAKE) test-clock || status=1; \
	$(MAKE) sram-clock || status=1; \
	$(MAKE) scoreboard || status=1; \
	$(MAKE) dispatch || status=1; \
	$(MAKE) handshake || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Release 1.5: the functional ECO on release 1.4's layout
# ----------------------------------------------------------------------------

include eco/eco.mk
