# Release 1.5 rules that run gatesyn (synthesis of the patched copy), laypnr (the metal-only change on release
# 1.4's final DEF, its final database, views and reports), eqcheck (the final netlist against the patched RTL) and
# poppy (the four-state check of the patched RTL, the scan shift test). Included after grade900_eco1/eco.mk.

ifneq ($(BUILD),$(GRADE_DIR))

G9E_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G9E_DESIGN)"))["files"]))')
G9E_FINAL := $(G9E_DIR)/final
G9E_LOGS := $(G9E_DIR)/logs
G9E_REPORTS := $(G9E_DIR)/reports
G9E_VIEWS := $(G9E_DIR)/views
G9E_BASE := $(GRADE_DIR)/final

# Release 1.4's final DEF, netlist and GDS as release-5 made them
G9E_BASE_SHA := c104d416e76f144942ce30add2a1b0b410098b912988915a654f4d7c856ea9b0 \
	f087aa8698c1870d51d39f7a55cffe03608df82082acdc8f5d56842a00591d84 \
	d10b577aba7272a1fbd82ef7bf0af2bf08b13ccf04e679ef2a94a6b546f29e90

INPUTS_g9e_synth := $(G9E_SRC)/.stamp tools/synth.tcl flow/setup.tcl flow/settings.tcl flow/grade900.tcl \
	grade900/clocks.mk constraints/func.sdc
INPUTS_g9e := $(G9E_SRC)/.stamp flow/setup.tcl flow/settings.tcl flow/grade900.tcl grade900_eco1/gates.tcl \
	flow/grade900_eco1.tcl flow/grade900_eco1_final.tcl flow/dont_touch_list.tcl tools/layout_steps.tcl \
	scripts/splice_def.py

$(G9E_DIR)/synth.sha $(G9E_DIR)/eco.sha: $(G9E_DIR)/%.sha: $(G9E_SRC)/.stamp FORCE
	@mkdir -p $(@D) $(G9E_LOGS)
	@new=$@.$$$$; sha256sum $(sort $(INPUTS_g9e_$*)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
INPUTS_g9e_eco := $(INPUTS_g9e)

.PHONY: grade900-eco1-synth grade900-eco1-base grade900-eco1 grade900-eco1-equivalence grade900-eco1-xcheck \
	grade900-eco1-check-scan grade900-eco1-views grade900-eco1-hold-report

# Synthesis of the patched RTL with the grade's periods and settings. It is the equivalence reference and the
# sign-off's files.synth; the change takes none of its cells.
grade900-eco1-synth: $(G9E_DIR)/synth/aec_synth.v
$(G9E_DIR)/synth/aec_synth.v: $(G9E_DIR)/synth.sha
	rm -rf $(G9E_DIR)/synth
	$(GRADE_ENV) gatesyn tools/synth.tcl 4 $(G9E_DIR)/synth $(G9E_RTL) > $(G9E_LOGS)/synth.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/synth.log; exit 1; }
	grep -E "FLOW-040|^cells|^area|worst slack" $(G9E_LOGS)/synth.log

# The base must be release 1.4's as signed off
grade900-eco1-base: grade900
	@cd $(G9E_BASE) && for pair in "aec_final.def $(word 1,$(G9E_BASE_SHA))" "aec_final.v $(word 2,$(G9E_BASE_SHA))" \
		"aec_final.gds $(word 3,$(G9E_BASE_SHA))"; do set -- $$pair; \
		if [ "`sha256sum $$1 | cut -c1-64`" != "$$2" ]; then \
			echo "grade900-eco1-base: $(G9E_BASE)/$$1 is not release 1.4's (release-5 checksum $$2)"; exit 1; fi; \
	done; echo "grade900-eco1-base: release 1.4's final DEF, netlist and GDS carry release-5's checksums"

# The change: spares connected and routed with every other net held, the wiring spliced into the base's DEF, the
# final database written from the spliced DEF in a fresh session, then the GDS
grade900-eco1: $(G9E_FINAL)/aec_final.gds
$(G9E_FINAL)/aec_final.def $(G9E_FINAL)/aec_final.v $(G9E_FINAL)/aec_final.odb: $(G9E_DIR)/eco.sha
	@$(MAKE) --no-print-directory grade900-eco1-base
	rm -rf $(G9E_DIR)/eco $(G9E_FINAL) && mkdir -p $(G9E_DIR)/eco $(G9E_FINAL) $(G9E_REPORTS)
	BASE_DEF=$(G9E_BASE)/aec_final.def OUT_DIR=$(G9E_DIR)/eco $(LAYPNR) flow/grade900_eco1.tcl \
		> $(G9E_LOGS)/eco.log 2>&1 || { grep "FAIL" $(G9E_LOGS)/eco.log; tail -20 $(G9E_LOGS)/eco.log; exit 1; }
	grep "^eco" $(G9E_LOGS)/eco.log
	python3 scripts/splice_def.py --base $(G9E_BASE)/aec_final.def --routed $(G9E_DIR)/eco/eco_routed.def \
		--nets $(G9E_DIR)/eco/changed_nets.txt --out $(G9E_DIR)/eco/aec_spliced.def
	DB=$(G9E_BASE)/aec_final.odb LIST=$(G9E_DIR)/eco/dont_touch.txt $(LAYPNR) flow/dont_touch_list.tcl \
		> $(G9E_LOGS)/dont_touch_list.log 2>&1 || { tail -20 $(G9E_LOGS)/dont_touch_list.log; exit 1; }
	$(GRADE_ENV) SPLICED_DEF=$(G9E_DIR)/eco/aec_spliced.def DONT_TOUCH_LIST=$(G9E_DIR)/eco/dont_touch.txt \
		RESULT_DIR=$(G9E_DIR) $(LAYPNR) \
		flow/grade900_eco1_final.tcl > $(G9E_LOGS)/final.log 2>&1 || { tail -20 $(G9E_LOGS)/final.log; exit 1; }
	grep "^eco final" $(G9E_LOGS)/final.log

$(G9E_FINAL)/aec_final.gds: $(G9E_FINAL)/aec_final.def scripts/merge_gds.py scripts/views.tcl
	python3 scripts/merge_gds.py --def $< --tech $(shell tclsh scripts/views.tcl lyt) \
		$(foreach lef,$(shell tclsh scripts/views.tcl lef),--lef $(lef)) \
		$(foreach gds,$(shell tclsh scripts/views.tcl gds),--gds $(gds)) \
		--allow-empty 'fake.*' --out $@

# Trials of the change on a scratch copy of release 1.4's final DEF, each with its own spliced DEF, GDS and frozen
# check: t1 takes the OR2 alone, t2a every first choice, t2b every second choice. The trial's frozen table holds
# the base layers, M1 and V4 to Pad, to see which of them the change alters.
G9E_TRIAL_DIR = $(G9E_DIR)/trials/$(TRIAL)
.PHONY: grade900-eco1-trial
grade900-eco1-trial: grade900 $(G9E_SRC)/.stamp
	@case "$(TRIAL)" in t1|t2a|t2b) ;; *) echo "$@: give TRIAL=t1, t2a or t2b"; exit 1;; esac
	rm -rf $(G9E_TRIAL_DIR) && mkdir -p $(G9E_TRIAL_DIR)
	sed -e $(if $(filter t2b,$(TRIAL)),'s/use \(spare_[A-Za-z0-9_]*\) second \(spare_[A-Za-z0-9_]*\)/use \2 second \1/','') \
		grade900_eco1/gates.tcl > $(G9E_TRIAL_DIR)/gates.tcl
	BASE_DEF=$(G9E_BASE)/aec_final.def OUT_DIR=$(G9E_TRIAL_DIR) PLAN=$(G9E_TRIAL_DIR)/gates.tcl \
		$(if $(filter t1,$(TRIAL)),ONLY=2) $(LAYPNR) flow/grade900_eco1.tcl > $(G9E_TRIAL_DIR)/route.log 2>&1; \
		status=$$?; grep "^eco" $(G9E_TRIAL_DIR)/route.log; exit $$status
	python3 scripts/splice_def.py --base $(G9E_BASE)/aec_final.def --routed $(G9E_TRIAL_DIR)/eco_routed.def \
		--nets $(G9E_TRIAL_DIR)/changed_nets.txt --out $(G9E_TRIAL_DIR)/aec_final.def
	python3 scripts/merge_gds.py --def $(G9E_TRIAL_DIR)/aec_final.def --tech $(shell tclsh scripts/views.tcl lyt) \
		$(foreach lef,$(shell tclsh scripts/views.tcl lef),--lef $(lef)) \
		$(foreach gds,$(shell tclsh scripts/views.tcl gds),--gds $(gds)) \
		--allow-empty 'fake.*' --out $(G9E_TRIAL_DIR)/aec_final.gds
	sed -e 's#build/aec_900_eco1/final/#$(G9E_TRIAL_DIR)/#' \
		-e 's#^layers = \[#layers = ["M1", #' $(G9E_CONFIG) > $(G9E_TRIAL_DIR)/trial.toml
	signoff run $(G9E_TRIAL_DIR)/trial.toml --only frozen --out build/signoff/trial_$(TRIAL) -v \
		> $(G9E_TRIAL_DIR)/frozen.log 2>&1; grep -E "^ *(pass|fail) |^figures" $(G9E_TRIAL_DIR)/frozen.log
	python3 scripts/compare_masks.py $(GRADE_DIR)/final/aec_final.gds $(G9E_TRIAL_DIR)/aec_final.gds aec \
		$(MASKS_OPTIONS) --out $(G9E_TRIAL_DIR)/masks.txt > /dev/null; grep -E "differs|FAIL|^compare" $(G9E_TRIAL_DIR)/masks.txt

# Equivalence of the synthesized and the final netlist with the patched RTL, as for release 1.2
G9E_EQ_DIR = $(realpath $(G9E_DIR))/equivalence
grade900-eco1-equivalence: $(G9E_FINAL)/aec_final.v $(G9E_DIR)/synth/aec_synth.v
	rm -rf $(G9E_EQ_DIR) && mkdir -p $(G9E_EQ_DIR)/rtl/in $(G9E_EQ_DIR)/layout/in
	gatesyn ref --top aec $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(G9E_EQ_DIR)/rtl/in/ref.v $(G9E_RTL) > $(G9E_LOGS)/equivalence_ref.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/equivalence_ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(G9E_DIR)/synth/aec_synth.v $(G9E_EQ_DIR)/rtl/in/synth.v
	cp -r $(G9E_DIR)/synth/stages $(G9E_EQ_DIR)/rtl/in/stages
	cp $(G9E_EQ_DIR)/rtl/in/synth.v $(G9E_EQ_DIR)/layout/in/synth.v
	python3 tools/drop_port.py scan_out $(G9E_FINAL)/aec_final.v $(G9E_EQ_DIR)/layout/in/placed.v
	python3 tools/eqcheck_job.py rtl $(EQ_LIBS) > $(G9E_EQ_DIR)/rtl/job.yaml
	python3 tools/eqcheck_job.py final $(EQ_LIBS) > $(G9E_EQ_DIR)/layout/job.yaml
	for proof in rtl layout; do \
		(cd $(G9E_EQ_DIR)/$$proof && eqcheck --config job.yaml) > $(G9E_LOGS)/equivalence_$$proof.log 2>&1; \
		status=$$?; grep "Verdict" $(G9E_LOGS)/equivalence_$$proof.log; \
		if [ $$status -ne 0 ]; then tail -5 $(G9E_LOGS)/equivalence_$$proof.log; exit $$status; fi; \
	done

# Four-state check of the patched RTL
grade900-eco1-xcheck: $(G9E_SRC)/.stamp
	+$(MAKE) --no-print-directory sim-xcheck SIM_DESIGN=$(G9E_DESIGN) XCHECK_TB=$(G9E_SRC)/tb SIM_DIR=$(G9E_DIR)/sim

# Scan shift test of the final netlist through all sixteen chains, spare flops left out
grade900-eco1-check-scan: $(G9E_FINAL)/aec_final.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(G9E_FINAL)/aec_final.v SCAN_DIR=$(G9E_DIR)/scan \
		SCAN_SKIP_PREFIX=spare_

# Hand-off views, each corner in a session of its own
G9E_VIEW_RUN = $(GRADE_ENV) THREADS=$(VIEW_THREADS) RESULT_DIR=$(G9E_DIR) VIEW_DIR=$(G9E_VIEWS) $(LAYPNR) flow/views.tcl
G9E_VIEW_FILES := $(addprefix $(G9E_VIEWS)/,$(VIEW_FILES))
grade900-eco1-views: $(G9E_VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --dir $(G9E_VIEWS) $(VIEW_FILES)
	$(MAKE) --no-print-directory check-view-timing VIEW_TIMING_DIR=$(G9E_VIEWS) VIEW_TIMING_LOGS=$(G9E_LOGS)

$(G9E_VIEWS)/aec.gds: $(G9E_FINAL)/aec_final.gds
	mkdir -p $(@D) && cp $< $@
$(G9E_VIEWS)/aec.v: $(G9E_FINAL)/aec_final.v
	mkdir -p $(@D) && cp $< $@
$(G9E_VIEWS)/aec.lef: $(G9E_FINAL)/aec_final.def flow/views.tcl
	VIEW=lef $(G9E_VIEW_RUN) > $(G9E_LOGS)/views_lef.log 2>&1 || { tail -20 $(G9E_LOGS)/views_lef.log; exit 1; }
$(G9E_VIEWS)/aec_%.lib $(G9E_VIEWS)/aec_%.spef: $(G9E_FINAL)/aec_final.def $(G9E_DIR)/view_model.sdc flow/views.tcl
	VIEW=corner CORNER=$* MODEL_SDC=$(G9E_DIR)/view_model.sdc $(G9E_VIEW_RUN) > $(G9E_LOGS)/views_$*.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/views_$*.log; exit 1; }
$(G9E_VIEWS)/aec_func_%.sdc: $(G9E_VIEWS)/aec_%.spef constraints/func.sdc flow/views.tcl
	VIEW=sdc MODE=func CORNER=$* $(G9E_VIEW_RUN) > $(G9E_LOGS)/views_func_$*_sdc.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/views_func_$*_sdc.log; exit 1; }
$(G9E_VIEWS)/aec_shift_%.sdc: $(G9E_VIEWS)/aec_%.spef constraints/shift.sdc flow/views.tcl
	VIEW=sdc MODE=shift CORNER=$* $(G9E_VIEW_RUN) > $(G9E_LOGS)/views_shift_$*_sdc.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/views_shift_$*_sdc.log; exit 1; }
$(G9E_DIR)/view_model.sdc: constraints/func.sdc
	mkdir -p $(@D) && grep -v "^set_driving_cell" $< > $@

# Each macro's clock lead beside the slack of its paths, on the final database
.PHONY: grade900-eco1-macro-paths
grade900-eco1-macro-paths: $(G9E_FINAL)/aec_final.def
	$(GRADE_ENV) DB=$(G9E_FINAL)/aec_final.odb $(LAYPNR) flow/macro_paths.tcl > $(G9E_LOGS)/macro_paths.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/macro_paths.log; exit 1; }
	grep "^macro paths" $(G9E_LOGS)/macro_paths.log | tee $(G9E_REPORTS)/macro_paths.txt

# Hold buffers by class on the final database, which must equal release 1.4's
grade900-eco1-hold-report: $(G9E_FINAL)/aec_final.def
	$(GRADE_ENV) DB=$(G9E_FINAL)/aec_final.odb $(LAYPNR) flow/hold_report.tcl > $(G9E_LOGS)/hold_report.log 2>&1 \
		|| { tail -20 $(G9E_LOGS)/hold_report.log; exit 1; }
	grep "^hold" $(G9E_LOGS)/hold_report.log | tee $(G9E_REPORTS)/hold_classes.txt
	@if ! diff $(GRADE_DIR)/reports/hold_classes.txt $(G9E_REPORTS)/hold_classes.txt; then \
		echo "grade900-eco1-hold-report: the hold buffers differ from release 1.4's"; exit 1; fi
	@echo "grade900-eco1-hold-report: hold buffers equal release 1.4's"

# Dont-touch on the final database: every unused spare and tie net. The probe writes a database from the spliced
# DEF without setting it again, which must fail.
.PHONY: grade900-eco1-dont-touch grade900-eco1-dont-touch-probe
grade900-eco1-dont-touch: $(G9E_FINAL)/aec_final.def scripts/check_dont_touch.tcl
	@mkdir -p $(G9E_REPORTS)
	@$(GRADE_ENV) DB=$(G9E_FINAL)/aec_final.odb SPARES_IN_USE=grade900_eco1/gates.tcl \
		DONT_TOUCH_LIST=$(G9E_DIR)/eco/dont_touch.txt $(LAYPNR) scripts/check_dont_touch.tcl > $(G9E_LOGS)/dont_touch.log 2>&1; status=$$?; \
		grep -E "^(dont touch|FAIL)" $(G9E_LOGS)/dont_touch.log | tee $(G9E_REPORTS)/dont_touch.txt; exit $$status

grade900-eco1-dont-touch-probe: $(G9E_FINAL)/aec_final.def scripts/check_dont_touch.tcl
	@rm -rf build/probe/dont_touch && mkdir -p build/probe/dont_touch
	@printf '%s\n' 'source flow/setup.tcl' 'read_lef $$tech_lef' \
		'foreach lef [concat $$cell_lefs $$macro_lefs] { read_lef $$lef }' \
		'read_def $(G9E_DIR)/eco/aec_spliced.def' 'write_db build/probe/dont_touch/bare.odb' \
		> build/probe/dont_touch/bare.tcl
	@$(LAYPNR) build/probe/dont_touch/bare.tcl > build/probe/dont_touch/bare.log 2>&1 \
		|| { tail -5 build/probe/dont_touch/bare.log; exit 1; }
	@if $(GRADE_ENV) DB=build/probe/dont_touch/bare.odb SPARES_IN_USE=grade900_eco1/gates.tcl $(LAYPNR) \
		scripts/check_dont_touch.tcl > build/probe/dont_touch/check.log 2>&1; then \
		echo "$@: the check passed a database without dont-touch"; exit 1; fi
	@grep "^dont touch: .* not dont-touch" build/probe/dont_touch/check.log
	@echo "$@: a database written from the DEF alone fails the check"

endif
