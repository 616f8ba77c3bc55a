# ============================================================================
# eco.mk  Release 1.6 as a functional ECO on release 1.4's layout
# ============================================================================

# The patched copy holds the whole project tree, so that the synthesis
# script and the project's checks run on it unchanged. Release 1.4's layout
# in ECO_BASE is the database that the ECO edits.
ECO_DIR     := build/eco
ECO_BASE    := build/flow
ECO_BUILD   := $(CURDIR)/$(ECO_DIR)
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/testbench.patch)
ECO_TREE    := design.json Makefile rtl flow tools constraints tests model sim scripts eco

.PHONY: eco-source eco-synth eco-design

eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) design.json $(RTL) tests/tfe_tb.sv
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREE) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy with the sign-off's synthesis script
# ----------------------------------------------------------------------------

eco-synth: $(ECO_DIR)/1_synth.v

# The testbench's patch changes no netlist, so the copy is an order-only
# prerequisite and the RTL's own inputs decide
$(ECO_DIR)/1_synth.v: eco/rtl.patch design.json $(RTL) $(SDC) tools/synth.tcl flow/settings.tcl | $(ECO_SOURCE)/.patched
	mkdir -p $(ECO_DIR)
	BUILD_DIR=$(ECO_BUILD) $(SYNTHESIZE) $(ECO_SOURCE)/tools/synth.tcl > $(ECO_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/1_synth.log; exit 1; }

# The sign-off's design description of the copy, its paths from the
# project's root
eco-design: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_SOURCE)/.patched
	python3 -c 'import json, sys; \
	  source = sys.argv[1]; design = json.load(open(source + "/design.json")); \
	  design["files"] = [source + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [name if name.startswith("model/") else source + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE) $@

# ----------------------------------------------------------------------------
# Change set against release 1.4's synthesized netlist
# ----------------------------------------------------------------------------

# The write master's outputs reach the done FIFO, the canvas buffer's fabric
# side and, through drained, the fabric's flush handshake and the FIFOs that
# it freezes. Starts that meet the abort change the parser, the offset table
# and the scoreboard, and the reset pin gates the three AXI valids. A changed
# root in any other unit fails the comparison.
ECO_WRITE  := u_axi_write,u_done_fifo,u_canvas_buffer,u_fabric_reset,u_ar_fifo,u_read_fifo
ECO_STARTS := u_parser,u_offset_table,u_scoreboard
ECO_VALIDS := axi_arvalid,axi_awvalid,axi_wvalid
ECO_UNITS  := $(ECO_WRITE),$(ECO_STARTS),$(ECO_VALIDS)

.PHONY: eco-change-set

eco-change-set: $(ECO_DIR)/change_set.tcl

$(ECO_DIR)/change_set.tcl: $(ECO_DIR)/1_synth.v $(ECO_BASE)/1_synth.v eco/change_set.py
	libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh) && \
	python3 eco/change_set.py $(ECO_BASE)/1_synth.v $(ECO_DIR)/1_synth.v $$libs --units $(ECO_UNITS) \
	  --report $(ECO_DIR)/change_set.txt --patch $@.part
	mv $@.part $@
	sed -n '/^roots compared/,/^problems/p' $(ECO_DIR)/change_set.txt

# ----------------------------------------------------------------------------
# The ECO on rel-c's final database, a database after each step
# ----------------------------------------------------------------------------

.PHONY: eco-edit eco-route eco-repair

eco-edit: $(ECO_DIR)/eco_2_place.odb

$(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/change_set.tcl $(ECO_BASE)/6_final.odb $(ECO_BASE)/3_place.scan.txt \
    eco/edit.tcl $(FLOW) $(SDC)
	BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_DIR)/change_set.tcl \
	  ECO_SCAN_BASE=$(ECO_BASE)/3_place.scan.txt $(PLACE_ROUTE) -log $(ECO_DIR)/eco_2_place.log eco/edit.tcl

eco-route: $(ECO_DIR)/eco_3_route.odb

$(ECO_DIR)/eco_3_route.odb: $(ECO_DIR)/eco_2_place.odb eco/route.tcl
	BUILD_DIR=$(ECO_BUILD) $(PLACE_ROUTE) -log $(ECO_DIR)/eco_3_route.log eco/route.tcl

eco-repair: $(ECO_DIR)/5_eco.odb

$(ECO_DIR)/5_eco.odb: $(ECO_DIR)/eco_3_route.odb eco/repair.tcl
	BUILD_DIR=$(ECO_BUILD) $(PLACE_ROUTE) -log $(ECO_DIR)/5_eco.log eco/repair.tcl

# The flow's own rules run in the ECO's build folder without their stages
# before the final one. The ECO's RTL gates are rel-c's 325 and the eight
# new completion entries' gates, and its shift view reads the shift mode's
# own addition.
ECO_QUEUE_GATES := 333
ECO_MAKE := $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) FLOW_STAGES=0 QUEUE_GATE_COUNT=$(ECO_QUEUE_GATES) \
  EXTRA_SDC_SHIFT=constraints/tfe_shift_eco.sdc

# Clock insertion and skew at the ECO's placement, before routing: the new
# flops and gates on the nets that edit.tcl gave them, the changed nets
# without wires, the rest extracted
.PHONY: eco-insertion-placed

eco-insertion-placed: $(ECO_DIR)/eco_2_place.odb
	$(ECO_MAKE) INSERTION_STAGE=eco_2_place insertion-delay

# ----------------------------------------------------------------------------
# Final database, stream, views and picture by the flow's own steps
# ----------------------------------------------------------------------------

# The rules above make 5_eco.odb from rel-c's database
.PHONY: eco-final eco-views eco-picture eco-frozen

eco-final: $(ECO_DIR)/5_eco.odb
	$(ECO_MAKE) gds

eco-views: eco-final
	$(ECO_MAKE) views

# Cells of the final layout that rel-c does not have, by kind, and the
# picture with them marked
eco-picture: eco-final
	python3 eco/cells_diff.py $(ECO_BASE)/6_final.def $(ECO_DIR)/6_final.def $(ECO_DIR)/eco.final \
	  | tee $(ECO_DIR)/eco.final_cells.txt
	BUILD_DIR=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash eco/picture.tcl \
	  > $(ECO_DIR)/6_final.eco.png.log 2>&1 || { tail -20 $(ECO_DIR)/6_final.eco.png.log; exit 1; }

# The sign-off's frozen table, from the cells that edit.tcl removed. The
# committed copy must equal the one built here.
eco-frozen: eco-final
	python3 eco/frozen.py $(ECO_DIR)/eco.removed.txt $(ECO_BASE)/6_final.def $(ECO_DIR)/tfe_eco.frozen.toml
	cmp -s $(ECO_DIR)/tfe_eco.frozen.toml signoff/tfe_eco.frozen.toml \
	  || { echo "eco frozen: signoff/tfe_eco.frozen.toml differs from $(ECO_DIR)/tfe_eco.frozen.toml"; exit 1; }

# ----------------------------------------------------------------------------
# Project checks on the ECO's database and on the patched copy
# ----------------------------------------------------------------------------

# The ECO's final netlist against rel-c's at every register, gate enable,
# macro input and output outside the change set, which the report names
.PHONY: eco-equivalence-base test-eco-equivalence-base test-eco-change-set eco-checks
.PHONY: eco-equivalence-new test-eco-equivalence-new

eco-equivalence-base: eco-final
	libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh) && \
	python3 eco/change_set.py $(ECO_BASE)/6_final.v $(ECO_DIR)/6_final.v $$libs --units $(ECO_UNITS) \
	  --expect $(ECO_DIR)/change_set.txt --report $(ECO_DIR)/6_final.equivalence_base.txt
	sed -n '/^roots compared/,/^problems/p' $(ECO_DIR)/6_final.equivalence_base.txt

# The ECO's final netlist against the new synthesized netlist at every
# register, gate enable, macro input and output, the change set's roots
# included; the gates' test enables and scan_out are the layout's own
eco-equivalence-new: eco-final
	libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh) && \
	python3 eco/change_set.py $(ECO_DIR)/1_synth.v $(ECO_DIR)/6_final.v $$libs --units $(ECO_UNITS) \
	  --equal --report $(ECO_DIR)/6_final.equivalence_new.txt
	sed -n '/^roots compared/,/^problems/p' $(ECO_DIR)/6_final.equivalence_new.txt

# The same copy as below must differ from the new netlist
test-eco-equivalence-new: eco-final
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/equivalence_inverted_gate.py $(ECO_DIR)/6_final.v $(CASE_DIR)/eco_inverted_gate.v \
	  | tee $(CASE_DIR)/eco_inverted_gate.txt
	@libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh); \
	 register=$$(sed -n 's/^\\\([^$$ ]*\).*/\1/p' $(CASE_DIR)/eco_inverted_gate.txt); \
	 if python3 eco/change_set.py $(ECO_DIR)/1_synth.v $(CASE_DIR)/eco_inverted_gate.v $$libs --units $(ECO_UNITS) \
	      --equal --report $(CASE_DIR)/eco_inverted_gate_new.txt > $(CASE_DIR)/eco_inverted_gate_new.log 2>&1; then \
	   echo "FAIL eco equivalence with the new netlist: the inverted gate passed"; exit 1; fi; \
	 grep -qF "root flop:$$register/D differs" $(CASE_DIR)/eco_inverted_gate_new.log \
	   || { echo "FAIL eco equivalence with the new netlist: refused for another reason"; tail -5 $(CASE_DIR)/eco_inverted_gate_new.log; exit 1; }; \
	 echo "PASS eco equivalence with the new netlist: the inverted gate was refused"

# A copy of the ECO's netlist in which the first flop that drives a valid or
# ready port takes its input inverted must be refused: that register lies
# outside the change set
test-eco-equivalence-base: eco-final
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/equivalence_inverted_gate.py $(ECO_DIR)/6_final.v $(CASE_DIR)/eco_inverted_gate.v
	@libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh); \
	 if python3 eco/change_set.py $(ECO_BASE)/6_final.v $(CASE_DIR)/eco_inverted_gate.v $$libs --units $(ECO_UNITS) \
	      --expect $(ECO_DIR)/change_set.txt --report $(CASE_DIR)/eco_inverted_gate.txt > $(CASE_DIR)/eco_inverted_gate.log 2>&1; then \
	   echo "FAIL eco equivalence: the inverted gate passed"; exit 1; fi; \
	 grep -q "differs outside the change set" $(CASE_DIR)/eco_inverted_gate.log \
	   || { echo "FAIL eco equivalence: refused for another reason"; tail -5 $(CASE_DIR)/eco_inverted_gate.log; exit 1; }; \
	 grep "differs outside" $(CASE_DIR)/eco_inverted_gate.log | head -3; \
	 echo "PASS eco equivalence: the inverted gate outside the change set was refused"

# The change set's own bad input: a new netlist with a register of rel-c
# cut out must fail, as no cone can then be taken with confidence
test-eco-change-set: $(ECO_DIR)/1_synth.v
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/eco_register_cut.py $(ECO_DIR)/1_synth.v $(CASE_DIR)/eco_register_cut.v
	@libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh); \
	 if python3 eco/change_set.py $(ECO_BASE)/1_synth.v $(CASE_DIR)/eco_register_cut.v $$libs --units $(ECO_UNITS) \
	      --report $(CASE_DIR)/eco_register_cut.txt --patch $(CASE_DIR)/eco_register_cut.tcl > $(CASE_DIR)/eco_register_cut.log 2>&1; then \
	   echo "FAIL eco change set: a netlist without a register of rel-c passed"; exit 1; fi; \
	 grep -qF "$$(sed -n 's/^# Expect: //p' tests/cases/eco_register_cut.py)" $(CASE_DIR)/eco_register_cut.log \
	   || { echo "FAIL eco change set: refused for another reason"; tail -5 $(CASE_DIR)/eco_register_cut.log; exit 1; }; \
	 echo "PASS eco change set: the netlist without a register of rel-c was refused"
	python3 tests/cases/eco_regroup_unheld.py $(ECO_DIR)/1_synth.v $(CASE_DIR)/eco_regroup_unheld.v
	@libs=$$(echo 'source flow/settings.tcl; puts [join $$slow_libs]' | tclsh); \
	 if python3 eco/change_set.py $(ECO_BASE)/1_synth.v $(CASE_DIR)/eco_regroup_unheld.v $$libs --units $(ECO_UNITS) \
	      --report $(CASE_DIR)/eco_regroup_unheld.txt --patch $(CASE_DIR)/eco_regroup_unheld.tcl > $(CASE_DIR)/eco_regroup_unheld.log 2>&1; then \
	   echo "FAIL eco change set: a regrouped register that no longer holds passed"; exit 1; fi; \
	 grep -qF "$$(sed -n 's/^# Expect: //p' tests/cases/eco_regroup_unheld.py)" $(CASE_DIR)/eco_regroup_unheld.log \
	   || { echo "FAIL eco change set: refused for another reason"; tail -5 $(CASE_DIR)/eco_regroup_unheld.log; exit 1; }; \
	 echo "PASS eco change set: the regrouped register that no longer holds was refused"

# Every project script of release 1.4 on the ECO: the layout's reports on
# its database, the netlist checks on its final netlist, the RTL checks and
# unit tests on the patched copy. Every part runs; the target fails if any
# part failed.
ECO_SOURCE_MAKE := $(MAKE) --no-print-directory -C $(ECO_SOURCE) BUILD_DIR=$(ECO_BUILD)

eco-checks: eco-final
	@status=0; \
	$(ECO_MAKE) insertion-delay || status=1; \
	$(ECO_MAKE) scan-enable || status=1; \
	$(ECO_MAKE) gate-timing || status=1; \
	CHECK_DB=$(ECO_DIR)/6_final.odb $(PLACE_ROUTE) flow/check_floorplan.tcl || status=1; \
	CHECK_DB=$(ECO_DIR)/6_final.odb $(PLACE_ROUTE) flow/check_pin_order.tcl || status=1; \
	$(ECO_SOURCE_MAKE) scan-shift CHECK_NETLIST=$(ECO_BUILD)/6_final.v SCAN_REPORT=$(ECO_BUILD)/eco.scan.txt || status=1; \
	$(ECO_SOURCE_MAKE) reset-x || status=1; \
	$(ECO_SOURCE_MAKE) equivalence CHECK_NETLIST=$(ECO_BUILD)/6_final.v || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-base || status=1; \
	$(MAKE) --no-print-directory eco-equivalence-new || status=1; \
	$(MAKE) --no-print-directory test-eco-equivalence-new || status=1; \
	$(MAKE) --no-print-directory test-eco-equivalence-base || status=1; \
	$(MAKE) --no-print-directory test-eco-change-set || status=1; \
	ENTRY_STAGE=6_final BUILD_DIR=$(ECO_BUILD) $(PLACE_ROUTE) scripts/entry_hold.tcl > $(ECO_DIR)/6_final.entry_hold.log 2>&1 \
	  && cat $(ECO_DIR)/6_final.entry_hold.txt || { tail -5 $(ECO_DIR)/6_final.entry_hold.log; status=1; }; \
	$(ECO_SOURCE_MAKE) test-clock || status=1; \
	$(ECO_SOURCE_MAKE) sram-clock || status=1; \
	$(ECO_SOURCE_MAKE) scoreboard || status=1; \
	$(ECO_SOURCE_MAKE) dispatch || status=1; \
	$(ECO_SOURCE_MAKE) handshake || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco-signoff eco-signoff-release eco-views-copy

eco-signoff-release: eco-final $(ECO_DIR)/design.json
	$(SIGNOFF) run signoff/tfe_eco.toml --release -j $(THREADS) --out build/signoff_eco_release

# Every part runs, the views and the frozen table first, since the sign-off
# compares the committed ones with them
eco-signoff: eco-final $(ECO_DIR)/design.json
	@status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-frozen || status=1; \
	$(MAKE) --no-print-directory eco-picture || status=1; \
	$(MAKE) --no-print-directory eco-signoff-release || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The small text views, for the commit
eco-views-copy: eco-views
	mkdir -p views/release-1.6
	cp $(addprefix $(ECO_DIR)/views/,tfe_func.sdc tfe_shift.sdc tfe_capture.sdc tfe.lef tfe.pins.txt tfe.insertion.txt) \
	  views/release-1.6/

# The ECO's lock, design and testbench checks, for continuous integration
.PHONY: eco-bench

eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run signoff/tfe_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff_eco_bench
