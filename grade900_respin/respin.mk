# Release 1.6: a full-mask respin of the 900 MHz grade in release 1.4's outline, with release 1.5's function. Its copy
# of the sources is release 1.5's (the grade's copy with grade900_eco1/'s patches), then the patches of this folder.
# The respin's own clock tree stage and routed ECO take effect in its build folder only.

RSP_DIR := build/aec_900_respin
RSP_SRC := $(RSP_DIR)/src
RSP_DESIGN := $(RSP_SRC)/design.json
RSP_CONFIG := signoff/aec_900_respin.toml
RSP_THREADS ?= 4

# Patches apply in this order after release 1.5's. A patch here that has no place in the order stops the build.
RSP_PATCH_ORDER := design
RSP_PATCHES := $(wildcard $(foreach name,$(RSP_PATCH_ORDER),grade900_respin/$(name).patch))
RSP_UNLISTED := $(filter-out $(RSP_PATCHES),$(wildcard grade900_respin/*.patch))
RSP_INPUTS_SRC := $(sort $(G9E_INPUTS_SRC) $(wildcard grade900_respin/*.patch) grade900_respin/respin.mk)

# Settings and stages of the respin: the grade's settings, then its own (flow/grade900_respin.tcl); its clock tree
# stage and its routed ECO, once for each corner
RSP_SETTINGS := flow/grade900_respin.tcl
RSP_ENV := CORE_PERIOD_PS=1111 CONFIG_PERIOD_PS=2222 GRADE_SETTINGS=$(RSP_SETTINGS)
RSP_STAGE_VARS := CTS_SCRIPT=flow/grade900_respin_cts.tcl CTS_EXTRA=flow/clock_balance.tcl \
	ECO_SCRIPT=flow/grade900_respin_eco.tcl ECO_CORNERS="FF SS TT"
RSP_MAKE_IN = $(RSP_ENV) $(MAKE) --no-print-directory DESIGN=$(RSP_DESIGN) SPARE_INPUTS=flow/spares.tcl \
	SCAN_SKIP_PREFIX=spare_ SIGNOFF_CONFIG=$(RSP_CONFIG) CLOCK_LIMITS="55 500"
RSP_MAKE = $(RSP_MAKE_IN) BUILD=$(RSP_DIR) GRADE_INPUTS="grade900/clocks.mk flow/grade900.tcl $(RSP_SETTINGS)" \
	$(RSP_STAGE_VARS)

ifneq ($(BUILD),$(RSP_DIR))
ifeq ($(RSP_TRIAL),)

.PHONY: grade900-respin-src grade900-respin-model-test grade900-respin-front grade900-respin-synth \
	grade900-respin-place grade900-respin-cts grade900-respin-route grade900-respin grade900-respin-ci \
	grade900-respin-checks grade900-respin-equivalence grade900-respin-picture grade900-respin-macros \
	grade900-respin-spares grade900-respin-spares-ci grade900-respin-hold-report grade900-respin-macro-paths

grade900-respin-src: $(RSP_SRC)/.stamp

$(RSP_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(RSP_INPUTS_SRC) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(RSP_SRC)/.stamp: $(RSP_DIR)/src.sha
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "grade900-respin-src: not in release 1.2's patch order: $(ECO_UNLISTED)"; exit 1; fi
	@if [ -n "$(GRADE_UNLISTED)" ]; then echo "grade900-respin-src: not in the grade's patch order: $(GRADE_UNLISTED)"; exit 1; fi
	@if [ -n "$(G9E_UNLISTED)" ]; then echo "grade900-respin-src: not in release 1.5's patch order: $(G9E_UNLISTED)"; exit 1; fi
	@if [ -n "$(RSP_UNLISTED)" ]; then echo "grade900-respin-src: not in the respin's patch order: $(RSP_UNLISTED)"; exit 1; fi
	rm -rf $(RSP_SRC)
	mkdir -p $(RSP_SRC)/tb/unit $(RSP_SRC)/model $(RSP_SRC)/tests
	cp -r rtl $(RSP_SRC)/
	cp tb/*.sv tb/*.svh $(RSP_SRC)/tb/
	cp tb/unit/csr_tb.sv $(RSP_SRC)/tb/unit/
	cp model/*.py $(RSP_SRC)/model/
	cp tests/*.py $(RSP_SRC)/tests/
	cp -r tests/cases $(RSP_SRC)/tests/
	cp design.json $(RSP_SRC)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(G9E_PATCHES) $(RSP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(RSP_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $< $@

# Front checks: the model's tests on the copy, and the sign-off's lock, design and bench groups. The copy's RTL and
# testbench must be release 1.5's byte for byte.
grade900-respin-model-test: $(RSP_SRC)/.stamp
	cd $(RSP_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/test_model.py

grade900-respin-front: $(RSP_SRC)/.stamp $(G9E_SRC)/.stamp
	diff -r $(G9E_SRC)/rtl $(RSP_SRC)/rtl
	diff -r $(G9E_SRC)/tb $(RSP_SRC)/tb
	signoff run $(RSP_CONFIG) --only lock,design,bench --out build/signoff/grade900_respin_front

ci:: grade900-respin-front

# Layout: synthesis to GDS with release 1.1's stages and the respin's clock tree stage and routed ECO
grade900-respin-synth grade900-respin-place grade900-respin-cts grade900-respin-route: grade900-respin-%: $(RSP_SRC)/.stamp
	+$(RSP_MAKE) $*

grade900-respin: $(RSP_SRC)/.stamp
	+$(RSP_MAKE) gds

# Continuous integration: the flow through global placement with its checks, the equivalence proof of that
# netlist, the early sign-off run, the floorplan check and the spare check on the placed design
grade900-respin-ci: $(RSP_SRC)/.stamp
	+$(RSP_MAKE) flow-ci equivalence early check-floorplan
	+$(MAKE) --no-print-directory grade900-respin-spares-ci

ci:: grade900-respin-ci

# The project's own checks on the respin's layout: outline, SLVT share, withdrawn macros, scan shift through all
# sixteen chains, clock skew and insertion delay, the floorplan and scan targets, the four-state check of the RTL,
# hold buffers by class
grade900-respin-checks: grade900-respin
	+$(RSP_MAKE) checks check-floorplan hold-report
	+$(RSP_MAKE) sim-xcheck SIM_DESIGN=$(RSP_DESIGN) XCHECK_TB=$(RSP_SRC)/tb SIM_DIR=$(RSP_DIR)/sim

# Equivalence with release 1.5's patched RTL: the synthesis against the RTL, then the placed and the final netlist
# against that synthesis, register by register
grade900-respin-equivalence: grade900-respin $(G9E_SRC)/.stamp
	diff -r $(G9E_SRC)/rtl $(RSP_SRC)/rtl
	+$(RSP_MAKE) equivalence
	+$(RSP_MAKE) equivalence EQ_NETLIST=$(RSP_DIR)/final/aec_final.v EQ_JOB=final EQ_NAME=equivalence_final

grade900-respin-hold-report grade900-respin-macro-paths: grade900-respin-%: grade900-respin
	+$(RSP_MAKE) $*

# The picture of the respin's layout, drawn as the grade's is
grade900-respin-picture: grade900-respin flow/picture.tcl scripts/shrink_png.py
	@mkdir -p $(RSP_DIR)/logs
	DEF=$(RSP_DIR)/final/aec_final.def IMAGE=$(RSP_DIR)/layout_large.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(RSP_DIR)/logs/picture.log 2>&1
	python3 scripts/shrink_png.py $(RSP_DIR)/layout_large.png doc/layout_900_respin.png 3

# The respin takes release 1.2's place on the chip: the same outline, macro places and pins
grade900-respin-macros: grade900-respin $(ECO_DIR)/final/aec_final.def scripts/compare_macros.py
	@mkdir -p $(RSP_DIR)/reports
	@python3 scripts/compare_macros.py $(RSP_DIR)/final/aec_final.def $(ECO_DIR)/final/aec_final.def \
		> $(RSP_DIR)/reports/compare_macros.txt; status=$$?; cat $(RSP_DIR)/reports/compare_macros.txt; \
		exit $$status

# Spare cells against the grade's plan, on the final layout and on the placed design of CI
RSP_SPARE_CHECK = $(RSP_ENV) openroad -no_init -threads $(RSP_THREADS) -exit scripts/check_spares.tcl

grade900-respin-spares: grade900-respin
	@mkdir -p $(RSP_DIR)/logs $(RSP_DIR)/reports
	@rm -f $(RSP_DIR)/reports/spares.txt
	@DEF=$(RSP_DIR)/final/aec_final.def REPORT=$(RSP_DIR)/reports/spares.txt $(RSP_SPARE_CHECK) \
		> $(RSP_DIR)/logs/check_spares.log 2>&1; status=$$?; \
		if [ -s $(RSP_DIR)/reports/spares.txt ]; then cat $(RSP_DIR)/reports/spares.txt; \
		else tail -20 $(RSP_DIR)/logs/check_spares.log; status=1; fi; exit $$status

grade900-respin-spares-ci: grade900-respin-place
	@mkdir -p $(RSP_DIR)/logs $(RSP_DIR)/reports
	@rm -f $(RSP_DIR)/reports/spares_ci.txt
	@DEF=$(RSP_DIR)/detail_place.def REPORT=$(RSP_DIR)/reports/spares_ci.txt $(RSP_SPARE_CHECK) \
		> $(RSP_DIR)/logs/check_spares_ci.log 2>&1; status=$$?; \
		if [ -s $(RSP_DIR)/reports/spares_ci.txt ]; then cat $(RSP_DIR)/reports/spares_ci.txt; \
		else tail -20 $(RSP_DIR)/logs/check_spares_ci.log; status=1; fi; exit $$status

# Reach of the spares from each unit, on the respin's final layout and the sign-off's extraction of it
RSP_SIGNOFF_OUT := build/signoff/grade900_respin
RSP_REACH_SPEF := $(RSP_SIGNOFF_OUT)/parasitics/SS.spef
.PHONY: grade900-respin-spare-reach
grade900-respin-spare-reach: $(RSP_DIR)/reports/spare_reach.txt

$(RSP_DIR)/reports/spare_reach.txt: $(RSP_DIR)/final/aec_final.def $(RSP_REACH_SPEF) scripts/spare_reach.tcl \
		$(RSP_SETTINGS) constraints/func.sdc
	@if [ $< -nt $(RSP_REACH_SPEF) ]; then \
		echo "grade900-respin-spare-reach: $(RSP_REACH_SPEF) is older than $<, so the sign-off must run again"; exit 1; fi
	@mkdir -p $(@D) $(RSP_DIR)/logs
	DEF=$< SPEF=$(RSP_REACH_SPEF) CORNER=SS $(RSP_ENV) openroad -no_init -threads 4 -exit scripts/spare_reach.tcl \
		> $(RSP_DIR)/logs/spare_reach.log 2>&1 \
		|| { grep FAIL $(RSP_DIR)/logs/spare_reach.log || tail -5 $(RSP_DIR)/logs/spare_reach.log; exit 1; }
	@sed -n '/^spare reach: SS,/,$$p' $(RSP_DIR)/logs/spare_reach.log > $@.part
	@grep -q "^spare reach: done" $@.part || { echo "grade900-respin-spare-reach: no result in the log"; exit 1; }
	@mv $@.part $@
	@sed -n '/^group/,$$p' $@

$(RSP_REACH_SPEF):
	@echo "grade900-respin: $@ is missing, the respin's sign-off run writes it (make grade900-respin-signoff)"; exit 1

# Clock skew and insertion delay at SS on the sign-off's parasitics, over the balanced registers
.PHONY: grade900-respin-clock-report
grade900-respin-clock-report: $(RSP_DIR)/final/aec_final.def $(RSP_REACH_SPEF) scripts/clock_report.tcl
	@mkdir -p $(RSP_DIR)/reports
	@DEF=$< SPEF=$(RSP_REACH_SPEF) CORNER=SS LIMITS="55 500" $(RSP_ENV) openroad -no_init -exit scripts/clock_report.tcl \
		> $(RSP_DIR)/logs/clock_report_ss.log 2>&1; status=$$?; \
		grep "^clock report" $(RSP_DIR)/logs/clock_report_ss.log | grep -v " at " | tee $(RSP_DIR)/reports/clock_ss.txt; \
		exit $$status

# Hand-off views, each corner in a session of its own; the LEF's pins and outline against release 1.1's, and the
# Liberty port arcs against release 1.5's, built in the same run
.PHONY: grade900-respin-views
grade900-respin-views: grade900-respin $(VIEW_DIR)/aec.lef $(G9E_VIEW_FILES)
	+$(RSP_MAKE) views
	+$(RSP_MAKE) check-lef-pins LEF_REFERENCE=$(VIEW_DIR)/aec.lef
	+$(RSP_MAKE) compare-liberty LIB_REFERENCE_DIR=$(G9E_VIEWS)

# Port hold at FF as the respin's routed ECO times it (one corner a session) and as release 1.4's flow did (the
# slow and fast corners in one session), both on the sign-off's SPEF, against the sign-off's own table: the
# one-corner session must agree within 0.5 ps on the 20 worst port ends. The two-corner table is reported beside
# it (0.87 ps on release 1.5's layout, where it picks a register 0.9 ps away; runs/respin.rst).
RSP_PORT_HOLD = $(RSP_ENV) openroad -no_init -threads 4 -exit scripts/port_hold_paths.tcl
.PHONY: grade900-respin-port-hold
grade900-respin-port-hold: $(RSP_DIR)/final/aec_final.def $(RSP_REACH_SPEF) scripts/port_hold_paths.tcl \
		scripts/port_hold_compare.py
	@mkdir -p $(RSP_DIR)/reports $(RSP_DIR)/logs
	@for session in one two; do \
		DEF=$< SPEF=$(RSP_SIGNOFF_OUT)/parasitics/FF.spef SESSION=$$session OUT=$(RSP_DIR)/reports/port_hold_$$session.tsv \
			$(RSP_PORT_HOLD) > $(RSP_DIR)/logs/port_hold_$$session.log 2>&1 \
			|| { grep FAIL $(RSP_DIR)/logs/port_hold_$$session.log || tail -5 $(RSP_DIR)/logs/port_hold_$$session.log; exit 1; }; \
		grep "^port hold paths: reference" $(RSP_DIR)/logs/port_hold_$$session.log | sed "s/^/$$session corner session: /"; \
	done
	@python3 scripts/port_hold_compare.py --signoff $(RSP_SIGNOFF_OUT)/timing/func/FF/sta.tsv \
		--flow $(RSP_DIR)/reports/port_hold_two.tsv > $(RSP_DIR)/reports/port_hold_two.txt; \
		echo "two-corner session (release 1.4's flow): `tail -1 $(RSP_DIR)/reports/port_hold_two.txt`"
	@python3 scripts/port_hold_compare.py --signoff $(RSP_SIGNOFF_OUT)/timing/func/FF/sta.tsv \
		--flow $(RSP_DIR)/reports/port_hold_one.tsv | tee $(RSP_DIR)/reports/port_hold_one.txt

# The standard cells' power on the workload at TT by kind, release 1.5's sign-off run beside the respin's
G9E_SIGNOFF_OUT := build/signoff/grade900_eco1
.PHONY: grade900-respin-power
grade900-respin-power: scripts/power_breakdown.py
	@mkdir -p $(RSP_DIR)/reports
	python3 scripts/power_breakdown.py --run release_1.5=$(G9E_SIGNOFF_OUT) --run respin=$(RSP_SIGNOFF_OUT) \
		| tee $(RSP_DIR)/reports/power_breakdown.txt

# Sign-off of the respin: its own configuration in both modes at every corner, then the project's own checks
.PHONY: grade900-respin-signoff
grade900-respin-signoff: grade900-respin
	@mkdir -p $(RSP_DIR)/logs
	signoff run $(RSP_CONFIG) --out $(RSP_SIGNOFF_OUT) > $(RSP_DIR)/logs/signoff.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(RSP_DIR)/logs/signoff.log; \
		$(MAKE) --no-print-directory grade900-respin-checks grade900-respin-equivalence grade900-respin-views \
			grade900-respin-macros grade900-respin-spares grade900-respin-spare-reach grade900-respin-dont-touch \
			grade900-respin-clock-report grade900-respin-port-hold grade900-respin-power \
			grade900-respin-trial-clock grade900-respin-handoff-same grade900-respin-handoff-check || status=1; \
		exit $$status

# Hand-off views of the respin for the chip, committed compressed under handoff/aec_900_respin with their
# checksums: GDS, LEF, netlist, and per corner Liberty, SPEF and an SDC for each mode (make grade900-respin-views
# builds them)
RSP_HANDOFF := handoff/aec_900_respin
.PHONY: grade900-respin-handoff
grade900-respin-handoff: grade900-respin-views
	@mkdir -p $(RSP_HANDOFF)
	@for file in $(VIEW_FILES); do xz -T4 -6 -c $(RSP_DIR)/views/$$file > $(RSP_HANDOFF)/$$file.xz || exit 1; done
	@cd $(RSP_DIR)/views && sha256sum $(VIEW_FILES) > $(CURDIR)/$(RSP_HANDOFF)/SHA256SUMS
	@echo "grade900-respin-handoff: `ls $(RSP_HANDOFF) | wc -l` files in $(RSP_HANDOFF)"

# The views that this build wrote against the committed checksums, file by file
.PHONY: grade900-respin-handoff-same
grade900-respin-handoff-same: grade900-respin-views
	@cd $(RSP_DIR)/views && sha256sum --check --strict $(CURDIR)/$(RSP_HANDOFF)/SHA256SUMS
	@test `wc -l < $(RSP_HANDOFF)/SHA256SUMS` -eq $(words $(VIEW_FILES)) \
		|| { echo "grade900-respin-handoff-same: SHA256SUMS does not list every view"; exit 1; }
	@echo "grade900-respin-handoff-same: the $(words $(VIEW_FILES)) views equal the committed hand-off"

# The committed views as the chip takes them: the netlist, SPEF and SDC files against their checksums, each SDC
# timed at its corner, and the timing check's probe on them
RSP_HANDOFF_CHECK := build/handoff/aec_900_respin
RSP_HANDOFF_TIMED := aec.v $(VIEW_SDC_FILES) $(foreach corner,$(VIEW_CORNERS),aec_$(corner).spef)
.PHONY: grade900-respin-handoff-check
grade900-respin-handoff-check:
	@rm -rf $(RSP_HANDOFF_CHECK) && mkdir -p $(RSP_HANDOFF_CHECK)/logs
	@for file in $(RSP_HANDOFF_TIMED); do xz -dc $(RSP_HANDOFF)/$$file.xz > $(RSP_HANDOFF_CHECK)/$$file || exit 1; done
	@for file in $(RSP_HANDOFF_TIMED); do grep " $$file$$" $(RSP_HANDOFF)/SHA256SUMS \
		|| { echo "grade900-respin-handoff-check: $$file is not in SHA256SUMS"; exit 1; }; \
	done > $(RSP_HANDOFF_CHECK)/SHA256SUMS
	@cd $(RSP_HANDOFF_CHECK) && sha256sum --check --strict --quiet SHA256SUMS
	@echo "grade900-respin-handoff-check: $(words $(RSP_HANDOFF_TIMED)) files match SHA256SUMS"
	+$(MAKE) --no-print-directory check-view-timing VIEW_TIMING_DIR=$(RSP_HANDOFF_CHECK) \
		VIEW_TIMING_LOGS=$(RSP_HANDOFF_CHECK)/logs
	+$(MAKE) --no-print-directory check-view-timing-probe VIEW_TIMING_DIR=$(RSP_HANDOFF_CHECK) \
		VIEW_TIMING_LOGS=$(RSP_HANDOFF_CHECK)/logs

ci:: grade900-respin-handoff-check

# The comparison and the power breakdown must fail on bad input. Synthetic tables: 20 port ends that agree pass;
# one end 1 ps off, an end missing from the flow's table and an unread line fail. A power table whose kinds do not
# add up to the run's figure, and one with a cut line, fail.
PROBE_RESPIN := build/probe/respin
.PHONY: respin-scripts-probe
respin-scripts-probe: scripts/port_hold_compare.py scripts/power_breakdown.py
	@rm -rf $(PROBE_RESPIN) && mkdir -p $(PROBE_RESPIN)/run/power
	@python3 -c 'import sys; d = sys.argv[1]; \
	  s = open(d + "/sta.tsv", "w"); f = open(d + "/flow.tsv", "w"); \
	  s.write("reference\tclk\tr/CLK\t0.2\n"); \
	  [(s.write(f"slack\tmin\thold\t0\t{0.003 + i / 1e4:.6f}\tu{i}/D\tp[{i}]\n"), \
	    f.write(f"u{i}/D\tp[{i}]\t{3 + i / 10:.4f}\n")) for i in range(25)]' $(PROBE_RESPIN)
	@python3 scripts/port_hold_compare.py --signoff $(PROBE_RESPIN)/sta.tsv --flow $(PROBE_RESPIN)/flow.tsv \
		> $(PROBE_RESPIN)/same.log || { cat $(PROBE_RESPIN)/same.log; echo "$@: equal tables failed"; exit 1; }
	@sed 's/^u3\/D\tp\[3\]\t3.3000/u3\/D\tp[3]\t4.3000/' $(PROBE_RESPIN)/flow.tsv > $(PROBE_RESPIN)/off.tsv
	@! python3 scripts/port_hold_compare.py --signoff $(PROBE_RESPIN)/sta.tsv --flow $(PROBE_RESPIN)/off.tsv \
		> $(PROBE_RESPIN)/off.log || { echo "$@: an end 1 ps off passed"; exit 1; }
	@grep -q "u3/D .*+1.00  over" $(PROBE_RESPIN)/off.log
	@grep -v "^u5/D" $(PROBE_RESPIN)/flow.tsv > $(PROBE_RESPIN)/missing.tsv
	@! python3 scripts/port_hold_compare.py --signoff $(PROBE_RESPIN)/sta.tsv --flow $(PROBE_RESPIN)/missing.tsv \
		> $(PROBE_RESPIN)/missing.log || { echo "$@: a missing end passed"; exit 1; }
	@grep -q "FAIL u5/D (from p\[5\]) is not in the flow's table" $(PROBE_RESPIN)/missing.log
	@{ cat $(PROBE_RESPIN)/flow.tsv; echo "cut"; } > $(PROBE_RESPIN)/cut.tsv
	@! python3 scripts/port_hold_compare.py --signoff $(PROBE_RESPIN)/sta.tsv --flow $(PROBE_RESPIN)/cut.tsv \
		> $(PROBE_RESPIN)/cut.log 2>&1 || { echo "$@: an unread line passed"; exit 1; }
	@printf '%s\n' "GROUP sequential r" "GROUP clock b" > $(PROBE_RESPIN)/run/power/clocks.log
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(PROBE_RESPIN)/run/power/instances.tsv
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' r SDFHx1_ASAP7_75t_L 0.001 0.0005 0.0 0.0015 \
		b BUFx4_ASAP7_75t_L 0.002 0.001 0.0 0.003 hold1 BUFx2_ASAP7_75t_L 0.0001 0.0 0.0 0.0001 \
		>> $(PROBE_RESPIN)/run/power/instances.tsv
	@echo '{"figures": {"power_mw": 14.6, "macro_power_mw": 10.0, "leakage_power_mw": 0.0}}' \
		> $(PROBE_RESPIN)/run/report.json
	@python3 scripts/power_breakdown.py --run p=$(PROBE_RESPIN)/run > $(PROBE_RESPIN)/power.log \
		|| { cat $(PROBE_RESPIN)/power.log; echo "$@: a table that adds up failed"; exit 1; }
	@sed -i 's/"power_mw": 14.6/"power_mw": 15.6/' $(PROBE_RESPIN)/run/report.json
	@! python3 scripts/power_breakdown.py --run p=$(PROBE_RESPIN)/run > $(PROBE_RESPIN)/sum.log 2>&1 \
		|| { echo "$@: kinds that do not add up passed"; exit 1; }
	@grep -q "FAIL .*the kinds add up to 4.600 mW, the run reports 5.600 mW" $(PROBE_RESPIN)/sum.log
	@sed -i 's/"power_mw": 15.6/"power_mw": 14.6/' $(PROBE_RESPIN)/run/report.json
	@echo "cut" >> $(PROBE_RESPIN)/run/power/instances.tsv
	@! python3 scripts/power_breakdown.py --run p=$(PROBE_RESPIN)/run > $(PROBE_RESPIN)/cut_power.log 2>&1 \
		|| { echo "$@: a cut line passed"; exit 1; }
	@echo "$@: equal port tables pass, an end 1 ps off, a missing end and an unread line fail; a power table" \
		"that adds up passes, one that does not and one with a cut line fail"

ci:: respin-scripts-probe

endif

# Trials in scratch builds under build/respin_trial: KIND=stock (the grade's clock tree stage and routed ECO) or
# KIND=respin (the respin's), at placement seed SEED, on TRIAL_THREADS threads (8, as the release; the first trials
# took 4), taken to
# STAGE (route by default; final adds the routed balance and the routed ECO), in build/respin_trial/KIND[TAG]_sSEED.
# A stock trial takes the grade's settings alone (RESPIN_STOCK in the environment stops flow/grade900_respin.tcl
# after them). Each trial's own settings file sets the seed and the thread count and joins every
# stage's input stamp. The clock report times the routed and the final DEF at SS on the flow's own extraction.
KIND ?= respin
SEED ?= 2
TRIAL_THREADS ?= 8
STAGE ?= route
TAG ?=
RSP_TRIAL_DIR = build/respin_trial/$(KIND)$(TAG)_s$(SEED)
RSP_TRIAL_VARS = $(if $(filter respin,$(KIND)),$(RSP_STAGE_VARS))
.PHONY: grade900-respin-trial
grade900-respin-trial: $(RSP_SRC)/.stamp
	@case "$(KIND)" in stock|respin) ;; *) echo "grade900-respin-trial: KIND is stock or respin"; exit 1;; esac
	@mkdir -p $(RSP_TRIAL_DIR)
	@printf '%s\n' "# Trial at placement seed $(SEED) (grade900_respin/respin.mk)" "set place_seed $(SEED)" \
		"set thread_count $(TRIAL_THREADS)" > $(RSP_TRIAL_DIR)/trial.tcl.new
	@cmp -s $(RSP_TRIAL_DIR)/trial.tcl.new $(RSP_TRIAL_DIR)/trial.tcl && rm $(RSP_TRIAL_DIR)/trial.tcl.new \
		|| mv $(RSP_TRIAL_DIR)/trial.tcl.new $(RSP_TRIAL_DIR)/trial.tcl
	+$(if $(filter stock,$(KIND)),RESPIN_STOCK=1) TRIAL_SETTINGS=$(RSP_TRIAL_DIR)/trial.tcl $(RSP_MAKE_IN) RSP_TRIAL=1 BUILD=$(RSP_TRIAL_DIR) \
		GRADE_INPUTS="grade900/clocks.mk flow/grade900.tcl $(RSP_SETTINGS) $(RSP_TRIAL_DIR)/trial.tcl" \
		$(RSP_TRIAL_VARS) $(STAGE)
	@for def in route.def final/aec_final.def; do \
		if [ -f $(RSP_TRIAL_DIR)/$$def ]; then name=`basename $$def .def`; \
			DEF=$(RSP_TRIAL_DIR)/$$def CORNER=SS LIMITS="55 500" $(RSP_ENV) openroad -no_init -exit \
				scripts/clock_report.tcl > $(RSP_TRIAL_DIR)/logs/clock_report_$$name.log 2>&1; \
			echo "$$def:"; grep "^clock report" $(RSP_TRIAL_DIR)/logs/clock_report_$$name.log | grep -v " at "; fi; \
	done

# The respin's flow at placement seeds 1, 2 and 3 on the release's thread count, each to its final layout, and the
# clock report of each at SS on the flow's own extraction. Seed 2 is the release's own placement, built again in a
# scratch folder, so its layout must equal the release build's.
.PHONY: grade900-respin-trial-clock
grade900-respin-trial-clock: $(RSP_SRC)/.stamp
	@mkdir -p build/respin_trial; for seed in 1 2 3; do \
		$(MAKE) --no-print-directory grade900-respin-trial KIND=respin SEED=$$seed STAGE=final \
			> build/respin_trial/seed_$$seed.log 2>&1 || { tail -20 build/respin_trial/seed_$$seed.log; exit 1; }; \
		grep "clock report: SS   clk      registers\|FAIL" build/respin_trial/respin_s$$seed/logs/clock_report_aec_final.log \
			| sed "s/^/seed $$seed: /"; \
		grep -q "^clock report: done" build/respin_trial/respin_s$$seed/logs/clock_report_aec_final.log || exit 1; \
	done

endif
