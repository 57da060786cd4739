# Release 1.2 rules that run gatesyn (synthesis of the patched copy), laypnr (the ECO on release 1.1's final
# database, its views and hold report), eqcheck (the ECO netlist against the patched RTL) and poppy (the four-state
# check of the patched RTL, the scan shift test of the ECO netlist). Included by eco/eco.mk, which defines the copy.

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_FINAL := $(ECO_DIR)/final
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_VIEWS := $(ECO_DIR)/views

# Input stamps, by content as for the stages of release 1.1
INPUTS_eco1_synth := $(ECO_SRC)/.stamp tools/synth.tcl $(SETUP) constraints/func.sdc
INPUTS_eco1 := $(BUILD)/final.sha $(ROUTED_COMMON) flow/eco1.tcl flow/eco1_edit.tcl flow/clock_procs.tcl \
	tools/layout_steps.tcl

$(ECO_DIR)/eco1_synth.sha: $(ECO_SRC)/.stamp FORCE
	@mkdir -p $(@D) $(ECO_LOGS)
	@new=$@.$$$$; sha256sum $(sort $(INPUTS_eco1_synth)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_DIR)/eco1.sha: $(BUILD)/final.sha FORCE
	@mkdir -p $(@D) $(ECO_LOGS)
	@new=$@.$$$$; sha256sum $(sort $(INPUTS_eco1)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Synthesis of the patched RTL, at the slow corner with release 1.1's script. It is the equivalence reference and
# the sign-off's files.synth; the ECO reads its change but takes none of its cells.
.PHONY: eco1-synth
eco1-synth: $(ECO_DIR)/synth/aec_synth.v
$(ECO_DIR)/synth/aec_synth.v: $(ECO_DIR)/eco1_synth.sha
	rm -rf $(ECO_DIR)/synth
	gatesyn tools/synth.tcl 4 $(ECO_DIR)/synth $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(ECO_LOGS)/synth.log

# The ECO: logic edit, placement in decap and filler sites, incremental routing, repair at the changed endpoints
.PHONY: eco1
eco1: $(ECO_FINAL)/aec_final.def
$(ECO_FINAL)/aec_final.def $(ECO_FINAL)/aec_final.v $(ECO_FINAL)/aec_final.odb: $(ECO_DIR)/eco1.sha \
		$(BUILD)/final/aec_final.def
	mkdir -p $(ECO_FINAL) $(ECO_REPORTS)
	START_DB=$(BUILD)/final/aec_final.odb RESULT_DIR=$(ECO_DIR) REPORT_DIR=$(ECO_REPORTS) $(LAYPNR) flow/eco1.tcl \
		> $(ECO_LOGS)/eco1.log 2>&1 || { tail -20 $(ECO_LOGS)/eco1.log; exit 1; }
	grep -E "^eco1 (edit: [0-9]|place: [0-9]|start|route|repair|timing|hold|final)" $(ECO_LOGS)/eco1.log

# Equivalence of the ECO netlist with the patched RTL, in the two proofs of make equivalence: the patched
# synthesis against the RTL, guided by its stages, and the ECO netlist against the patched synthesis, register by
# register, with the decap, filler and tap cells left out.
ECO_EQ_DIR = $(realpath $(ECO_DIR))/equivalence
.PHONY: eco1-equivalence
eco1-equivalence: $(ECO_FINAL)/aec_final.v $(ECO_DIR)/synth/aec_synth.v
	rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/rtl/in $(ECO_EQ_DIR)/layout/in
	gatesyn ref --top aec $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(ECO_EQ_DIR)/rtl/in/ref.v $(ECO_RTL) > $(ECO_LOGS)/equivalence_ref.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/equivalence_ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(ECO_DIR)/synth/aec_synth.v $(ECO_EQ_DIR)/rtl/in/synth.v
	cp -r $(ECO_DIR)/synth/stages $(ECO_EQ_DIR)/rtl/in/stages
	cp $(ECO_EQ_DIR)/rtl/in/synth.v $(ECO_EQ_DIR)/layout/in/synth.v
	python3 tools/drop_port.py scan_out $(ECO_FINAL)/aec_final.v $(ECO_EQ_DIR)/layout/in/placed.v
	python3 tools/eqcheck_job.py rtl $(EQ_LIBS) > $(ECO_EQ_DIR)/rtl/job.yaml
	python3 tools/eqcheck_job.py final $(EQ_LIBS) > $(ECO_EQ_DIR)/layout/job.yaml
	for proof in rtl layout; do \
		(cd $(ECO_EQ_DIR)/$$proof && eqcheck --config job.yaml) > $(ECO_LOGS)/equivalence_$$proof.log 2>&1; \
		status=$$?; grep "Verdict" $(ECO_LOGS)/equivalence_$$proof.log; \
		if [ $$status -ne 0 ]; then tail -5 $(ECO_LOGS)/equivalence_$$proof.log; exit $$status; fi; \
	done

# Four-state check of the patched RTL: no control output, AXI read data or clock gate enable unknown after reset
ECO_SIM_DIR := $(ECO_DIR)/poppy
.PHONY: eco1-xcheck
eco1-xcheck: $(ECO_SRC)/.stamp
	@mkdir -p $(ECO_SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(ECO_RTL) $(SIM_MODELS) $(ECO_SRC)/tb/aec_gate_xcheck.sv \
		$(ECO_SRC)/tb/aec_xcheck_tb.sv > $(ECO_SIM_DIR)/xcheck.f
	@timeout $(SIM_TIMEOUT) poppy sim -f $(ECO_SIM_DIR)/xcheck.f --top aec_xcheck_tb --seed $(SIM_SEED) \
		--threads $(SIM_THREADS) > $(ECO_SIM_DIR)/xcheck.log 2>&1; status=$$?; \
		tail -5 $(ECO_SIM_DIR)/xcheck.log; \
		exit $$status

# Scan shift test of the ECO netlist through all sixteen chains
.PHONY: eco1-check-scan
eco1-check-scan: $(ECO_FINAL)/aec_final.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FINAL)/aec_final.v SCAN_DIR=$(ECO_DIR)/scan

# Hand-off views of the ECO's final database, each corner in a session of its own
ECO_VIEW_RUN = THREADS=$(VIEW_THREADS) RESULT_DIR=$(ECO_DIR) VIEW_DIR=$(ECO_VIEWS) $(LAYPNR) flow/views.tcl

$(ECO_VIEWS)/aec.lef: $(ECO_FINAL)/aec_final.def flow/views.tcl
	VIEW=lef $(ECO_VIEW_RUN) > $(ECO_LOGS)/views_lef.log 2>&1 || { tail -20 $(ECO_LOGS)/views_lef.log; exit 1; }

$(ECO_VIEWS)/aec_%.lib $(ECO_VIEWS)/aec_%.spef: $(ECO_FINAL)/aec_final.def $(VIEW_MODEL_SDC) flow/views.tcl
	VIEW=corner CORNER=$* MODEL_SDC=$(VIEW_MODEL_SDC) $(ECO_VIEW_RUN) > $(ECO_LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/views_$*.log; exit 1; }

$(ECO_VIEWS)/aec_func_%.sdc: $(ECO_VIEWS)/aec_%.spef constraints/func.sdc flow/views.tcl
	VIEW=sdc MODE=func CORNER=$* $(ECO_VIEW_RUN) > $(ECO_LOGS)/views_func_$*_sdc.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/views_func_$*_sdc.log; exit 1; }
$(ECO_VIEWS)/aec_shift_%.sdc: $(ECO_VIEWS)/aec_%.spef constraints/shift.sdc flow/views.tcl
	VIEW=sdc MODE=shift CORNER=$* $(ECO_VIEW_RUN) > $(ECO_LOGS)/views_shift_$*_sdc.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/views_shift_$*_sdc.log; exit 1; }

# Hold buffers by class on the ECO's final database
.PHONY: eco1-hold-report
eco1-hold-report: $(ECO_FINAL)/aec_final.def
	DB=$(ECO_FINAL)/aec_final.odb $(LAYPNR) flow/hold_report.tcl > $(ECO_LOGS)/hold_report.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/hold_report.log; exit 1; }
	grep "^hold" $(ECO_LOGS)/hold_report.log | tee $(ECO_REPORTS)/hold_classes.txt

# Each macro's clock lead beside the slack of its paths, on the ECO's final database
.PHONY: eco1-macro-paths
eco1-macro-paths: $(ECO_FINAL)/aec_final.def
	DB=$(ECO_FINAL)/aec_final.odb $(LAYPNR) flow/macro_paths.tcl > $(ECO_LOGS)/macro_paths.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/macro_paths.log; exit 1; }
	grep "^macro paths" $(ECO_LOGS)/macro_paths.log | tee $(ECO_REPORTS)/macro_paths.txt
