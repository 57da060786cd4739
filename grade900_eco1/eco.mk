# Release 1.5: the metal-only change on release 1.4's base (the 900 MHz grade with spare cells). Its copy of the
# sources is the grade's (release 1.2's copy with grade900/'s patches), then the patches of this folder.

G9E_DIR := build/aec_900_eco1
G9E_SRC := $(G9E_DIR)/src
G9E_DESIGN := $(G9E_SRC)/design.json
G9E_CONFIG := signoff/aec_900_eco1.toml

# Patches apply in this order after the grade's. A patch here that has no place in the order stops the build.
G9E_PATCH_ORDER := rtl design tb unit
G9E_PATCHES := $(wildcard $(foreach name,$(G9E_PATCH_ORDER),grade900_eco1/$(name).patch))
G9E_UNLISTED := $(filter-out $(G9E_PATCHES),$(wildcard grade900_eco1/*.patch))
G9E_INPUTS_SRC := $(sort $(GRADE_INPUTS_SRC) $(wildcard grade900_eco1/*.patch) grade900_eco1/eco.mk)

ifneq ($(BUILD),$(GRADE_DIR))

.PHONY: grade900-eco1-src grade900-eco1-model-test grade900-eco1-front grade900-eco1-check-csr-unit grade900-eco1-check-csr-unit-probe

grade900-eco1-src: $(G9E_SRC)/.stamp

$(G9E_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(G9E_INPUTS_SRC) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(G9E_SRC)/.stamp: $(G9E_DIR)/src.sha
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "grade900-eco1-src: not in release 1.2's patch order: $(ECO_UNLISTED)"; exit 1; fi
	@if [ -n "$(GRADE_UNLISTED)" ]; then echo "grade900-eco1-src: not in the grade's patch order: $(GRADE_UNLISTED)"; exit 1; fi
	@if [ -n "$(G9E_UNLISTED)" ]; then echo "grade900-eco1-src: not in release 1.5's patch order: $(G9E_UNLISTED)"; exit 1; fi
	rm -rf $(G9E_SRC)
	mkdir -p $(G9E_SRC)/tb/unit $(G9E_SRC)/model $(G9E_SRC)/tests
	cp -r rtl $(G9E_SRC)/
	cp tb/*.sv tb/*.svh $(G9E_SRC)/tb/
	cp tb/unit/csr_tb.sv $(G9E_SRC)/tb/unit/
	cp model/*.py $(G9E_SRC)/model/
	cp tests/*.py $(G9E_SRC)/tests/
	cp -r tests/cases $(G9E_SRC)/tests/
	cp design.json $(G9E_SRC)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(G9E_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(G9E_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $< $@

# Front checks: the model's tests on the copy, and the sign-off's lock, design and bench groups
grade900-eco1-model-test: $(G9E_SRC)/.stamp
	cd $(G9E_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/test_model.py

grade900-eco1-front: $(G9E_SRC)/.stamp
	signoff run $(G9E_CONFIG) --only lock,design,bench --out build/signoff/grade900_eco1_front

ci:: grade900-eco1-front

# Testbench runs of release 1.5 in Verilator, built and run as eco1-bench builds and runs release 1.2's, with the
# CPU seconds of all runs added up for the bench's time budget
G9E_BENCH := $(G9E_DIR)/bench
G9E_BENCH_BIN := $(G9E_BENCH)/obj/bench

.PHONY: grade900-eco1-bench

$(G9E_BENCH_BIN): $(G9E_SRC)/.stamp $(ECO_MODELS)
	@mkdir -p $(G9E_BENCH)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print(d["bench"]["top"], " ".join(d["files"]), " ".join(d["bench"]["files"]), sep="\n")' \
	  $(G9E_DESIGN) > $(G9E_BENCH)/sources
	@{ read -r top; read -r rtl; read -r bench; } < $(G9E_BENCH)/sources; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -O1 -j $(ECO_THREADS) -I. --top-module $$top --Mdir $(@D) -o bench \
	  $$rtl $(ECO_MODELS) $$bench > $(G9E_BENCH)/build.log 2>&1 || { tail -30 $(G9E_BENCH)/build.log; exit 1; }

grade900-eco1-bench: $(G9E_BENCH_BIN)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); period = d["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{args} +period_ns={period}" for args in d["bench"]["plusargs"]))' $(G9E_DESIGN) > $(G9E_BENCH)/runs
	@status=0; total=0; \
	while read -r args; do \
	  name=`echo "$$args" | sed -e 's/ +period_ns=.*//' -e 's/^+test=//' -e 's/[ +=]\+/_/g'`; \
	  log=$(G9E_BENCH)/run.$$name.log; \
	  timeout $(ECO_TIMEOUT) $(G9E_BENCH_BIN) +verilator+seed+1 $$args < /dev/null > $$log 2>&1; \
	  echo "exit $$?" >> $$log; \
	  verdict=`grep -E "^BENCH (PASS|FAIL)" $$log | tail -1`; \
	  seconds=`sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log`; \
	  printf "%-12s %-40s %s s\n" $$name "$${verdict:-no verdict}" "$$seconds"; \
	  total=`echo "$$total $${seconds:-0}" | awk '{ print $$1 + $$2 }'`; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done < $(G9E_BENCH)/runs; \
	echo "all runs: $$total s of CPU time"; \
	exit $$status

# CSR and monitor unit bench of release 1.5, built from the copy with the options of tb/bench.mk's unit benches
G9E_UNIT := $(G9E_DIR)/unit
G9E_CSR_SOURCES := $(addprefix $(G9E_SRC)/,tb/unit/csr_tb.sv rtl/aec_csr.sv rtl/aec_monitor.sv rtl/aec_clock_gate.sv) \
	sim/ICGx1_ASAP7_75t_L.sv

$(G9E_UNIT)/csr/obj/bench: $(G9E_SRC)/.stamp sim/ICGx1_ASAP7_75t_L.sv
	@$(call unit_bench,csr_tb,$(G9E_UNIT)/csr,$(G9E_CSR_SOURCES))

grade900-eco1-check-csr-unit: $(G9E_UNIT)/csr/obj/bench
	@timeout 60 $< +verilator+seed+1 > $(G9E_UNIT)/csr/run.log 2>&1; status=$$?; \
	  grep -m5 "^ERROR" $(G9E_UNIT)/csr/run.log; \
	  grep -m1 "PASS csr\|FAIL csr" $(G9E_UNIT)/csr/run.log || tail -5 $(G9E_UNIT)/csr/run.log; \
	  test $$status -eq 0 && grep -q "^PASS csr: 0 errors" $(G9E_UNIT)/csr/run.log

# The probe: release 1.5's bench on release 1.4's CSR (the grade's copy), which answers OKAY to a write to a
# read-only register and reads ID version 2
$(G9E_UNIT)/csr_probe/obj/bench: $(G9E_SRC)/.stamp $(GRADE_SRC)/.stamp sim/ICGx1_ASAP7_75t_L.sv
	@$(call unit_bench,csr_tb,$(G9E_UNIT)/csr_probe,$(G9E_SRC)/tb/unit/csr_tb.sv $(GRADE_SRC)/rtl/aec_csr.sv \
	  $(filter-out $(G9E_SRC)/tb/unit/csr_tb.sv $(G9E_SRC)/rtl/aec_csr.sv,$(G9E_CSR_SOURCES)))

grade900-eco1-check-csr-unit-probe: $(G9E_UNIT)/csr_probe/obj/bench
	@if timeout 60 $< +verilator+seed+1 > $(G9E_UNIT)/csr_probe/run.log 2>&1; then \
		echo "grade900-eco1-check-csr-unit-probe: the bench passed release 1.4's CSR"; exit 1; fi
	@grep -m1 "FAIL csr: [1-9][0-9]* errors" $(G9E_UNIT)/csr_probe/run.log \
		|| { tail -5 $(G9E_UNIT)/csr_probe/run.log; echo "grade900-eco1-check-csr-unit-probe: no FAIL line with an error count"; exit 1; }
	@echo "grade900-eco1-check-csr-unit-probe: release 1.5's CSR bench fails release 1.4's CSR"

ci:: grade900-eco1-check-csr-unit grade900-eco1-check-csr-unit-probe

endif

# The change in gates against the base's netlist: each term net carries its planned address set, and with the
# spares connected bresp_q[1] and the ID read path follow release 1.5's function
G9E_TERMS = python3 scripts/csr_terms.py --netlist $(GRADE_DIR)/final/aec_final.v \
	$(foreach lib,$(filter %asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz %asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	%asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz %asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	%asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz %asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	%asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz %asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz,$(EQ_LIBS)),--lib $(lib))
.PHONY: grade900-eco1-terms grade900-eco1-terms-probe grade900-eco1-spares

grade900-eco1-terms: grade900 scripts/csr_terms.py grade900_eco1/gates.tcl
	@mkdir -p $(G9E_DIR)/reports
	@$(G9E_TERMS) --check grade900_eco1/gates.tcl > $(G9E_DIR)/reports/terms.txt; status=$$?; \
		cat $(G9E_DIR)/reports/terms.txt; exit $$status

# The check must fail a plan whose AO22 takes the decode of 000 to 02c (csr._0119_) in place of 000 to 00c
grade900-eco1-terms-probe: grade900 scripts/csr_terms.py grade900_eco1/gates.tcl
	@mkdir -p build/probe/terms
	@sed 's/A2 csr._0120_/A2 csr._0119_/' grade900_eco1/gates.tcl > build/probe/terms/gates.tcl
	@! cmp -s grade900_eco1/gates.tcl build/probe/terms/gates.tcl || { echo "$@: the line to change was not found"; exit 1; }
	@if $(G9E_TERMS) --check build/probe/terms/gates.tcl > build/probe/terms/run.log; then \
		echo "$@: the check passed a plan with the wrong decode"; exit 1; fi
	@grep "^FAIL bresp_q\[1\] next state differs" build/probe/terms/run.log
	@echo "$@: a plan with the wrong decode fails the check"

# Spare check on release 1.5's final layout: the spares in use connected as the change says, every other spare as
# planned. Dont-touch is not in a DEF, so the final database's own report (make grade900-eco1-dont-touch) adds it.
grade900-eco1-spares: $(G9E_DIR)/final/aec_final.def
	@mkdir -p $(G9E_DIR)/logs $(G9E_DIR)/reports
	@rm -f $(G9E_DIR)/reports/spares.txt
	@DEF=$(G9E_DIR)/final/aec_final.def SPARES_IN_USE=grade900_eco1/gates.tcl REPORT=$(G9E_DIR)/reports/spares.txt \
		$(SPARE_CHECK) > $(G9E_DIR)/logs/check_spares.log 2>&1; status=$$?; \
		if [ -s $(G9E_DIR)/reports/spares.txt ]; then cat $(G9E_DIR)/reports/spares.txt; \
		else tail -20 $(G9E_DIR)/logs/check_spares.log; status=1; fi; exit $$status

# The spare check must fail the final layout against a plan whose AND2 takes another input net
.PHONY: grade900-eco1-spares-probe
grade900-eco1-spares-probe: $(G9E_DIR)/final/aec_final.def
	@mkdir -p build/probe/spares_in_use
	@sed 's/A csr._0299_ B csr._0086_/A csr._0298_ B csr._0086_/' grade900_eco1/gates.tcl > build/probe/spares_in_use/gates.tcl
	@! cmp -s grade900_eco1/gates.tcl build/probe/spares_in_use/gates.tcl || { echo "$@: the line to change was not found"; exit 1; }
	@if DEF=$(G9E_DIR)/final/aec_final.def SPARES_IN_USE=build/probe/spares_in_use/gates.tcl $(SPARE_CHECK) \
		> build/probe/spares_in_use/run.log 2>&1; then echo "$@: the check passed a spare on the wrong net"; exit 1; fi
	@grep "FAIL spare in use spare_csr_0_AND2x2_7 pin A is on csr._0299_, not on csr._0298_" build/probe/spares_in_use/run.log
	@echo "$@: a spare in use on another net than the change names fails the check"

# Comparisons that the chip needs: the LEF's pins and outline against release 1.1's, the Liberty port arcs against
# release 1.4's built in the same run, and the macro places, pins and outline against release 1.2's
.PHONY: grade900-eco1-check-lef-pins grade900-eco1-compare-liberty grade900-eco1-macros
grade900-eco1-check-lef-pins: $(G9E_DIR)/views/aec.lef $(VIEW_DIR)/aec.lef scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(G9E_DIR)/views/aec.lef $(VIEW_DIR)/aec.lef

grade900-eco1-compare-liberty: $(foreach corner,$(VIEW_CORNERS),$(G9E_DIR)/views/aec_$(corner).lib) \
		scripts/compare_liberty.py
	+$(GRADE_MAKE) views
	@mkdir -p $(G9E_DIR)/reports
	@rm -f $(G9E_DIR)/reports/compare_liberty.txt
	@for corner in $(VIEW_CORNERS); do \
		python3 scripts/compare_liberty.py $(G9E_DIR)/views/aec_$$corner.lib $(GRADE_DIR)/views/aec_$$corner.lib \
			--show bs_valid --show syn_valid \
			>> $(G9E_DIR)/reports/compare_liberty.txt || { tail -1 $(G9E_DIR)/reports/compare_liberty.txt; exit 1; }; \
		echo >> $(G9E_DIR)/reports/compare_liberty.txt; \
	done
	cat $(G9E_DIR)/reports/compare_liberty.txt

grade900-eco1-macros: $(G9E_DIR)/final/aec_final.def $(ECO_DIR)/final/aec_final.def scripts/compare_macros.py
	@mkdir -p $(G9E_DIR)/reports
	@python3 scripts/compare_macros.py $(G9E_DIR)/final/aec_final.def $(ECO_DIR)/final/aec_final.def \
		> $(G9E_DIR)/reports/compare_macros.txt; status=$$?; cat $(G9E_DIR)/reports/compare_macros.txt; exit $$status

# Timing of the change's paths, setup at SS and hold at FF: estimated on release 1.4's layout and the grade's
# sign-off parasitics with each new leg as a lumped load, then read on release 1.5's layout with its own sign-off
# parasitics (make grade900-eco1-signoff writes them)
G9E_COST = $(GRADE_ENV) openroad -no_init -threads 4 -exit scripts/eco_cost.tcl
.PHONY: grade900-eco1-cost grade900-eco1-routed-cost
grade900-eco1-cost: grade900 scripts/eco_cost.tcl grade900_eco1/gates.tcl
	@mkdir -p $(G9E_DIR)/reports
	@for corner in SS FF; do \
		if [ ! -s build/signoff/grade900/parasitics/$$corner.spef ]; then \
			echo "$@: build/signoff/grade900/parasitics/$$corner.spef is missing (make grade900-signoff)"; exit 1; fi; \
		DEF=$(GRADE_DIR)/final/aec_final.def SPEF=build/signoff/grade900/parasitics/$$corner.spef CORNER=$$corner \
			MODE=estimate $(G9E_COST) > $(G9E_DIR)/logs/cost_estimate_$$corner.log 2>&1; status=$$?; \
		sed -n '/^eco cost: estimate/,$$p' $(G9E_DIR)/logs/cost_estimate_$$corner.log \
			| tee $(G9E_DIR)/reports/cost_estimate_$$corner.txt; \
		[ $$status -eq 0 ] || exit 1; \
	done

grade900-eco1-routed-cost: $(G9E_DIR)/final/aec_final.def scripts/eco_cost.tcl grade900_eco1/gates.tcl \
		scripts/net_parasitics.py $(G9E_DIR)/views/aec_SS.spef
	@mkdir -p $(G9E_DIR)/reports
	@for corner in SS FF; do \
		if [ ! -s build/signoff/grade900_eco1/parasitics/$$corner.spef ]; then \
			echo "$@: build/signoff/grade900_eco1/parasitics/$$corner.spef is missing (make grade900-eco1-signoff)"; \
			exit 1; fi; \
		DEF=$(G9E_DIR)/final/aec_final.def SPEF=build/signoff/grade900_eco1/parasitics/$$corner.spef CORNER=$$corner \
			MODE=routed $(G9E_COST) > $(G9E_DIR)/logs/cost_routed_$$corner.log 2>&1; status=$$?; \
		sed -n '/^eco cost: routed/,$$p' $(G9E_DIR)/logs/cost_routed_$$corner.log \
			| tee $(G9E_DIR)/reports/cost_routed_$$corner.txt; \
		[ $$status -eq 0 ] || exit 1; \
	done
	python3 scripts/net_parasitics.py $(G9E_DIR)/views/aec_SS.spef --reference $(GRADE_DIR)/views/aec_SS.spef \
		$$(cat $(G9E_DIR)/eco/changed_nets.txt) | tee $(G9E_DIR)/reports/net_parasitics.txt

# Sign-off of release 1.5: its own configuration in both modes at every corner, then the project's own checks on
# the change: terms, equivalence, scan shift, four-state check, views and their comparisons, macros, spares,
# dont-touch, hold buffers, masks, the change's timing against its estimate, and the probes of these checks
.PHONY: grade900-eco1-signoff
grade900-eco1-signoff: grade900-eco1 $(G9E_DIR)/synth/aec_synth.v
	@mkdir -p $(G9E_DIR)/logs
	signoff run $(G9E_CONFIG) --out build/signoff/grade900_eco1 > $(G9E_DIR)/logs/signoff.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(G9E_DIR)/logs/signoff.log; \
		$(MAKE) --no-print-directory grade900-eco1-terms grade900-eco1-terms-probe grade900-eco1-equivalence \
			grade900-eco1-check-scan grade900-eco1-xcheck grade900-eco1-views grade900-eco1-check-lef-pins \
			grade900-eco1-compare-liberty grade900-eco1-macros grade900-eco1-spares grade900-eco1-spares-probe \
			grade900-eco1-dont-touch grade900-eco1-dont-touch-probe grade900-eco1-hold-report grade900-eco1-masks \
			compare-masks-probe grade900-eco1-cost grade900-eco1-routed-cost grade900-eco1-check-csr-unit \
			grade900-eco1-check-csr-unit-probe grade900-eco1-checks grade900-eco1-macro-paths || status=1; \
		exit $$status

# The grade's own checks on release 1.5's final layout: SLVT share, withdrawn macros, clock skew and insertion
# delay (a twentieth of the 1,111 ps period), and the floorplan and scan check
.PHONY: grade900-eco1-checks
grade900-eco1-checks: $(G9E_DIR)/final/aec_final.def $(G9E_DIR)/final/aec_final.gds $(G9E_DIR)/synth/aec_synth.v
	@mkdir -p $(G9E_DIR)/logs
	python3 scripts/check_vt.py $(G9E_DIR)/final/aec_final.v
	python3 scripts/check_macros.py $(G9E_DIR)/synth/aec_synth.v $(G9E_DIR)/final/aec_final.v \
		$(G9E_DIR)/final/aec_final.gds
	@$(GRADE_ENV) DEF=$(G9E_DIR)/final/aec_final.def LIMITS="55 500" openroad -no_init -exit scripts/clock_report.tcl \
		> $(G9E_DIR)/logs/clock_report.log 2>&1; status=$$?; \
		grep "^clock report" $(G9E_DIR)/logs/clock_report.log | grep -v " at "; [ $$status -eq 0 ]
	@$(GRADE_ENV) DEF=$(G9E_DIR)/final/aec_final.def openroad -no_init -exit scripts/check_floorplan.tcl \
		> $(G9E_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
		grep "check floorplan" $(G9E_DIR)/logs/check_floorplan.log; [ $$status -eq 0 ]
