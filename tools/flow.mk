# Rules that run gatesyn (synthesis), laypnr (layout) and eqcheck (equivalence)
# Included by the top Makefile, which defines BUILD, LOGS, REPORTS, RTL and the input stamps.

# The thread count is pinned in flow/settings.tcl, where every stage sets it.
LAYPNR := laypnr -exit

# Synthesis at the slow corner, for NUM_ENGINES 4 (the design) and 3 (the count beside it)
$(BUILD)/synth/aec_synth.v: $(BUILD)/synth.sha
	rm -rf $(BUILD)/synth
	gatesyn tools/synth.tcl 4 $(BUILD)/synth $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(LOGS)/synth.log

$(BUILD)/synth3/aec_synth.v: $(BUILD)/synth3.sha
	rm -rf $(BUILD)/synth3
	gatesyn tools/synth.tcl 3 $(BUILD)/synth3 $(RTL) > $(LOGS)/synth3.log 2>&1 || { tail -20 $(LOGS)/synth3.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(LOGS)/synth3.log

# Layout stages, each from the database of the one before
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def: $(BUILD)/floorplan.sha $(BUILD)/synth/aec_synth.v
	SYNTH_NETLIST=$(BUILD)/synth/aec_synth.v RESULT_DIR=$(BUILD) $(LAYPNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 \
		|| { tail -20 $(LOGS)/floorplan.log; exit 1; }
	grep "^floorplan:\|^scan swap:" $(LOGS)/floorplan.log

$(BUILD)/global_place.odb $(BUILD)/global_place.def $(BUILD)/global_place.v: $(BUILD)/global_place.sha $(BUILD)/floorplan.odb
	RESULT_DIR=$(BUILD) $(LAYPNR) flow/place.tcl > $(LOGS)/global_place.log 2>&1 \
		|| { tail -20 $(LOGS)/global_place.log; exit 1; }
	grep "^scan stitch:\|^wns\|^tns\|^Design area" $(LOGS)/global_place.log

$(BUILD)/detail_place.odb $(BUILD)/detail_place.def $(BUILD)/detail_place.v: $(BUILD)/detail_place.sha $(BUILD)/global_place.odb
	RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) $(LAYPNR) flow/detail_place.tcl > $(LOGS)/detail_place.log 2>&1 \
		|| { tail -20 $(LOGS)/detail_place.log; exit 1; }
	grep "^wns\|^tns\|^worst slack\|^Design area\|overflow" $(LOGS)/detail_place.log

# Clock trees, routing, the routed ECO and the final database
$(BUILD)/cts.odb $(BUILD)/cts.def: $(BUILD)/cts.sha $(BUILD)/detail_place.odb
	RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) $(LAYPNR) $(CTS_SCRIPT) > $(LOGS)/cts.log 2>&1 \
		|| { tail -20 $(LOGS)/cts.log; exit 1; }
	grep "^clock tree:\|^wns\|^tns\|^worst slack" $(LOGS)/cts.log

$(BUILD)/route.odb $(BUILD)/route.def: $(BUILD)/route.sha $(BUILD)/cts.odb
	RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) $(LAYPNR) flow/route.tcl > $(LOGS)/route.log 2>&1 \
		|| { tail -20 $(LOGS)/route.log; exit 1; }
	grep "^route:\|^wns\|^tns\|^worst slack\|overflow\|violations" $(LOGS)/route.log

# With ECO_CORNERS set, the routed ECO runs once for each corner, in that order, each session with that corner
# alone and each from the database of the one before, so that the port budgets take the reference register that a
# one-corner timing session takes.
ifeq ($(ECO_CORNERS),)
$(BUILD)/eco.odb: $(BUILD)/eco.sha $(BUILD)/route.odb
	RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) $(LAYPNR) $(ECO_SCRIPT) > $(LOGS)/eco.log 2>&1 \
		|| { tail -20 $(LOGS)/eco.log; exit 1; }
	grep "^eco:\|^wns\|^tns\|^worst slack\|violations" $(LOGS)/eco.log
else
$(BUILD)/eco.odb: $(BUILD)/eco.sha $(BUILD)/route.odb
	rm -f $(BUILD)/eco_*.odb
	@input=$(BUILD)/route.odb; for corner in $(ECO_CORNERS); do \
		echo "routed ECO at $$corner"; \
		CORNER=$$corner INPUT_DB=$$input OUTPUT_DB=$(BUILD)/eco_$$corner.odb RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) \
			$(LAYPNR) $(ECO_SCRIPT) > $(LOGS)/eco_$$corner.log 2>&1 || { tail -20 $(LOGS)/eco_$$corner.log; exit 1; }; \
		grep "^eco:\|^wns\|^tns\|^worst slack\|violations" $(LOGS)/eco_$$corner.log; \
		input=$(BUILD)/eco_$$corner.odb; \
	done; cp $$input $@
endif

$(BUILD)/final/aec_final.def $(BUILD)/final/aec_final.v: $(BUILD)/final.sha $(BUILD)/eco.odb
	mkdir -p $(BUILD)/final
	RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) $(LAYPNR) flow/final.tcl > $(LOGS)/final.log 2>&1 \
		|| { tail -20 $(LOGS)/final.log; exit 1; }
	grep "^final:" $(LOGS)/final.log

# Hand-off views, each corner's Liberty and SPEF in a session of its own. No view depends on the thread count, so
# each session takes four threads, not the stages' pinned count, and several can run side by side.
VIEW_DIR := $(BUILD)/views
VIEW_MODEL_SDC := $(BUILD)/view_model.sdc
VIEW_THREADS := 4
VIEW_RUN = THREADS=$(VIEW_THREADS) RESULT_DIR=$(BUILD) VIEW_DIR=$(VIEW_DIR) $(LAYPNR) flow/views.tcl

$(VIEW_DIR)/aec.lef: $(BUILD)/final/aec_final.def flow/views.tcl
	VIEW=lef $(VIEW_RUN) > $(LOGS)/views_lef.log 2>&1 || { tail -20 $(LOGS)/views_lef.log; exit 1; }

$(VIEW_DIR)/aec_%.lib $(VIEW_DIR)/aec_%.spef: $(BUILD)/final/aec_final.def $(VIEW_MODEL_SDC) flow/views.tcl
	VIEW=corner CORNER=$* MODEL_SDC=$(VIEW_MODEL_SDC) $(VIEW_RUN) > $(LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(VIEW_DIR)/aec_func_%.sdc: $(VIEW_DIR)/aec_%.spef constraints/func.sdc flow/views.tcl
	VIEW=sdc MODE=func CORNER=$* $(VIEW_RUN) > $(LOGS)/views_func_$*_sdc.log 2>&1 \
		|| { tail -20 $(LOGS)/views_func_$*_sdc.log; exit 1; }
$(VIEW_DIR)/aec_shift_%.sdc: $(VIEW_DIR)/aec_%.spef constraints/shift.sdc flow/views.tcl
	VIEW=sdc MODE=shift CORNER=$* $(VIEW_RUN) > $(LOGS)/views_shift_$*_sdc.log 2>&1 \
		|| { tail -20 $(LOGS)/views_shift_$*_sdc.log; exit 1; }

# Each hand-off SDC timed with the hand-off netlist and its corner's SPEF and kit views, one session a file.
# VIEW_TIMING_DIR is the views folder. The check fails on negative setup or hold slack in any file, and on any
# warning but the two that a netlist with fill and tap cells and no LEF always gives (LPN-0068, STA-0198).
VIEW_TIMING_DIR ?= $(VIEW_DIR)
VIEW_TIMING_LOGS ?= $(LOGS)
VIEW_TIMING_RUN = THREADS=$(VIEW_THREADS) VIEW_DIR=$(VIEW_TIMING_DIR) $(LAYPNR) flow/check_view_timing.tcl
.PHONY: check-view-timing check-view-timing-probe
check-view-timing: flow/check_view_timing.tcl
	@mkdir -p $(VIEW_TIMING_LOGS)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		log=$(VIEW_TIMING_LOGS)/view_timing_$${mode}_$$corner.log; \
		CORNER=$$corner SDC=$(VIEW_TIMING_DIR)/aec_$${mode}_$$corner.sdc $(VIEW_TIMING_RUN) > $$log 2>&1 || status=1; \
		grep "^check view timing" $$log || { echo "check view timing: aec_$${mode}_$$corner.sdc gave no verdict"; \
			tail -5 $$log; status=1; }; \
		if grep -E "\[(WARNING|ERROR) " $$log | grep -vE "LPN-0068|STA-0198"; then \
			echo "check view timing: aec_$${mode}_$$corner.sdc: messages above"; status=1; fi; \
	done; done; exit $$status

# The check must fail on the functional SDC of SS timed at FF, whose budgets refer to the register nearest the
# SS mean. On release 1.6's views that moves every clk input's hold 5 ps earlier, and hold fails. It must also fail
# a set of views whose TT file names a port that the netlist lacks.
VIEW_PROBE_DIR = $(VIEW_TIMING_LOGS)/probe_views
check-view-timing-probe: flow/check_view_timing.tcl
	@mkdir -p $(VIEW_TIMING_LOGS)
	@if CORNER=FF SDC=$(VIEW_TIMING_DIR)/aec_func_SS.sdc $(VIEW_TIMING_RUN) \
			> $(VIEW_TIMING_LOGS)/view_timing_probe.log 2>&1; then \
		grep "^check view timing" $(VIEW_TIMING_LOGS)/view_timing_probe.log; \
		echo "check-view-timing-probe: the check passed the SS file timed at FF"; exit 1; fi
	@grep "^check view timing.*FAIL$$" $(VIEW_TIMING_LOGS)/view_timing_probe.log \
		|| { tail -5 $(VIEW_TIMING_LOGS)/view_timing_probe.log; echo "check-view-timing-probe: no verdict"; exit 1; }
	@rm -rf $(VIEW_PROBE_DIR) && mkdir -p $(VIEW_PROBE_DIR)/logs
	@for file in aec.v $(foreach corner,$(VIEW_CORNERS),aec_$(corner).spef); do \
		ln -s $(abspath $(VIEW_TIMING_DIR))/$$file $(VIEW_PROBE_DIR)/$$file; done
	@cp $(addprefix $(VIEW_TIMING_DIR)/,$(VIEW_SDC_FILES)) $(VIEW_PROBE_DIR)/
	@echo "set_load 5 [get_ports no_such_port]" >> $(VIEW_PROBE_DIR)/aec_func_TT.sdc
	@if $(MAKE) --no-print-directory check-view-timing VIEW_TIMING_DIR=$(VIEW_PROBE_DIR) \
			VIEW_TIMING_LOGS=$(VIEW_PROBE_DIR)/logs > $(VIEW_TIMING_LOGS)/view_timing_probe_port.log 2>&1; then \
		echo "check-view-timing-probe: the check passed a file that names a missing port"; exit 1; fi
	@grep "aec_func_TT.sdc: messages above" $(VIEW_TIMING_LOGS)/view_timing_probe_port.log \
		|| { tail -5 $(VIEW_TIMING_LOGS)/view_timing_probe_port.log; echo "check-view-timing-probe: no verdict"; exit 1; }
	@echo "check-view-timing-probe: the check fails the SS file timed at FF and a file that names a missing port"

# Hold buffers by class and the macros' path figures on the final database
hold-report: $(BUILD)/final/aec_final.def
	DB=$(BUILD)/final/aec_final.odb $(LAYPNR) flow/hold_report.tcl > $(LOGS)/hold_report.log 2>&1 \
		|| { tail -20 $(LOGS)/hold_report.log; exit 1; }
	grep "^hold" $(LOGS)/hold_report.log | tee $(REPORTS)/hold_classes.txt

# Hold at FF of each load-enabled group, with and without its feedback cell, on the routed extraction
gate-hold: $(BUILD)/final/aec_final.def
	DB=$(BUILD)/final/aec_final.odb SPEF=$(BUILD)/eco_before.spef $(LAYPNR) flow/gate_hold.tcl > $(LOGS)/gate_hold.log 2>&1 \
		|| { tail -20 $(LOGS)/gate_hold.log; exit 1; }
	grep "^gate hold" $(LOGS)/gate_hold.log | tee $(REPORTS)/gate_hold.txt

macro-paths: $(BUILD)/final/aec_final.def
	DB=$(BUILD)/final/aec_final.odb $(LAYPNR) flow/macro_paths.tcl > $(LOGS)/macro_paths.log 2>&1 \
		|| { tail -20 $(LOGS)/macro_paths.log; exit 1; }
	grep "^macro paths" $(LOGS)/macro_paths.log | tee $(REPORTS)/macro_paths.txt

# The flow through global placement, failing on an unconstrained endpoint, a constraint that names nothing, an
# illegal macro or an unconnected supply
flow-ci: $(BUILD)/global_place.odb
	STAGE=global_place RESULT_DIR=$(BUILD) REPORT_DIR=$(REPORTS) $(LAYPNR) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1; \
		status=$$?; grep "^ci check" $(LOGS)/ci_checks.log; \
		if grep -E "STA-0(349|350|351|352|353|366|367|471)|not found" $(LOGS)/ci_checks.log; then \
			echo "flow-ci: a constraint names nothing"; exit 1; fi; \
		exit $$status

# A netlist that names a withdrawn macro must fail to link in both tools.
link-withdrawn:
	@if NETLIST=$(BUILD)/probe/withdrawn.v TOP=withdrawn_probe $(LAYPNR) flow/link.tcl > $(LOGS)/link_withdrawn.log 2>&1; then \
		echo "link-withdrawn: the layout linked fakeregfile_128x64"; exit 1; fi
	@grep -m1 "fakeregfile_128x64" $(LOGS)/link_withdrawn.log
	@if gatesyn tools/link.tcl $(BUILD)/probe/withdrawn.v withdrawn_probe > $(LOGS)/link_withdrawn_synth.log 2>&1; then \
		echo "link-withdrawn: synthesis linked fakeregfile_128x64"; exit 1; fi
	@grep -m1 "fakeregfile_128x64" $(LOGS)/link_withdrawn_synth.log
	@echo "link-withdrawn: both tools refuse fakeregfile_128x64"

# Equivalence of the globally placed netlist with the RTL, in two proofs: the synthesized netlist against the
# RTL, guided by the synthesis stages, and the placed netlist against the synthesized one, register by register.
# One proof straight from the RTL to the placed netlist found no relation in 25 minutes. scan_en is held at 0
# and scan_out comes off every side. The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real folder with its inputs one level down.
# EQ_NETLIST and EQ_JOB give another netlist, such as a final one (job final, which leaves out decap and filler).
EQ_NETLIST ?= $(BUILD)/global_place.v
EQ_JOB ?= layout
EQ_NAME ?= equivalence
EQ_DIR = $(realpath $(BUILD))/$(EQ_NAME)
EQ_LIBS = $(shell tclsh tools/libs.tcl)
equivalence: $(EQ_NETLIST) $(BUILD)/synth/aec_synth.v
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/rtl/in $(EQ_DIR)/layout/in
	gatesyn ref --top aec $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQ_DIR)/rtl/in/ref.v $(RTL) > $(LOGS)/equivalence_ref.log 2>&1 || { tail -20 $(LOGS)/equivalence_ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(BUILD)/synth/aec_synth.v $(EQ_DIR)/rtl/in/synth.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/rtl/in/stages
	cp $(EQ_DIR)/rtl/in/synth.v $(EQ_DIR)/layout/in/synth.v
	python3 tools/drop_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/layout/in/placed.v
	python3 tools/eqcheck_job.py rtl $(EQ_LIBS) > $(EQ_DIR)/rtl/job.yaml
	python3 tools/eqcheck_job.py $(EQ_JOB) $(EQ_LIBS) > $(EQ_DIR)/layout/job.yaml
	for proof in rtl layout; do \
		(cd $(EQ_DIR)/$$proof && eqcheck --config job.yaml) > $(LOGS)/$(EQ_NAME)_$$proof.log 2>&1; \
		status=$$?; grep "Verdict" $(LOGS)/$(EQ_NAME)_$$proof.log; \
		if [ $$status -ne 0 ]; then tail -5 $(LOGS)/$(EQ_NAME)_$$proof.log; exit $$status; fi; \
	done
