# Release 1.2: the patched copy of the sources and its front-end checks

ECO_DIR := build/eco1
ECO_SRC := build/eco1/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_THREADS ?= 4
ECO_TIMEOUT ?= 60

# Patches apply in this order. The testbench patch may be missing, but a patch that has no place in the order stops
# the build rather than being skipped.
ECO_PATCH_ORDER := rtl tb unit xcheck design
ECO_PATCHES := $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))
ECO_UNLISTED := $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))

ECO_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py tests/*.py eco/*.patch) \
	$(shell find tests/cases -type f) tb/unit/csr_tb.sv design.json eco/eco.mk)

.PHONY: eco1-src eco1-bench eco1-model-test eco1-front

eco1-src: $(ECO_SRC)/.stamp

# Input stamp
$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO_INPUTS) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Fresh copy, then the patches
$(ECO_SRC)/.stamp: $(ECO_DIR)/src.sha
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "eco1-src: not in the patch order: $(ECO_UNLISTED)"; exit 1; fi
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tb/unit $(ECO_SRC)/model $(ECO_SRC)/tests
	cp -r rtl $(ECO_SRC)/
	cp tb/*.sv tb/*.svh $(ECO_SRC)/tb/
	cp tb/unit/csr_tb.sv $(ECO_SRC)/tb/unit/
	cp model/*.py $(ECO_SRC)/model/
	cp tests/*.py $(ECO_SRC)/tests/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $< $@

# Testbench runs in Verilator
ECO_BENCH := $(ECO_DIR)/bench
ECO_BENCH_BIN := $(ECO_BENCH)/obj/bench
ECO_MODELS := $(wildcard sim/*.sv)

# Same options as the root's bench and the sign-off build
$(ECO_BENCH_BIN): $(ECO_SRC)/.stamp $(ECO_MODELS)
	@mkdir -p $(ECO_BENCH)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print(d["bench"]["top"], " ".join(d["files"]), " ".join(d["bench"]["files"]), sep="\n")' \
	  $(ECO_DESIGN) > $(ECO_BENCH)/sources
	@{ read -r top; read -r rtl; read -r bench; } < $(ECO_BENCH)/sources; \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -O1 -j $(ECO_THREADS) -I. --top-module $$top --Mdir $(@D) -o bench \
	  $$rtl $(ECO_MODELS) $$bench > $(ECO_BENCH)/build.log 2>&1 || { tail -30 $(ECO_BENCH)/build.log; exit 1; }

# One line a run, named as the sign-off names it, with the period of the first clock added last
eco1-bench: $(ECO_BENCH_BIN)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); period = d["clocks"][0]["period_ns"]; \
	  print("\n".join(f"{args} +period_ns={period}" for args in d["bench"]["plusargs"]))' $(ECO_DESIGN) > $(ECO_BENCH)/runs
	@status=0; \
	while read -r args; do \
	  name=`echo "$$args" | sed -e 's/ +period_ns=.*//' -e 's/^+test=//' -e 's/[ +=]\+/_/g'`; \
	  log=$(ECO_BENCH)/run.$$name.log; \
	  timeout $(ECO_TIMEOUT) $(ECO_BENCH_BIN) +verilator+seed+1 $$args < /dev/null > $$log 2>&1; \
	  echo "exit $$?" >> $$log; \
	  verdict=`grep -E "^BENCH (PASS|FAIL)" $$log | tail -1`; \
	  seconds=`sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log`; \
	  printf "%-12s %-40s %s s\n" $$name "$${verdict:-no verdict}" "$$seconds"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done < $(ECO_BENCH)/runs; \
	exit $$status

# The patched model's tests, from the copy's root so that the copy's model is the one imported
eco1-model-test: $(ECO_SRC)/.stamp
	cd $(ECO_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/test_model.py

eco1-front: $(ECO_SRC)/.stamp
	signoff run signoff/aec_eco1.toml --only lock,design,bench --out build/signoff/eco1_front

ci:: eco1-model-test eco1-front

# CSR and monitor unit bench of release 1.2, built from the copy with the options of tb/bench.mk's unit benches
ECO_UNIT := $(ECO_DIR)/unit
ECO_CSR_SOURCES := $(addprefix $(ECO_SRC)/,tb/unit/csr_tb.sv rtl/aec_csr.sv rtl/aec_monitor.sv rtl/aec_clock_gate.sv) \
	sim/ICGx1_ASAP7_75t_L.sv

.PHONY: eco1-check-csr-unit eco1-check-csr-unit-probe

$(ECO_UNIT)/csr/obj/bench: $(ECO_SRC)/.stamp sim/ICGx1_ASAP7_75t_L.sv
	@$(call unit_bench,csr_tb,$(ECO_UNIT)/csr,$(ECO_CSR_SOURCES))

eco1-check-csr-unit: $(ECO_UNIT)/csr/obj/bench
	@timeout 60 $< +verilator+seed+1 > $(ECO_UNIT)/csr/run.log 2>&1; status=$$?; \
	  grep -m5 "^ERROR" $(ECO_UNIT)/csr/run.log; \
	  grep -m1 "PASS csr\|FAIL csr" $(ECO_UNIT)/csr/run.log || tail -5 $(ECO_UNIT)/csr/run.log; \
	  test $$status -eq 0 && grep -q "^PASS csr: 0 errors" $(ECO_UNIT)/csr/run.log

# Planted fault: the CSR drops bit 5 from the W1C clear, so NO_ENGINE can never be cleared
$(ECO_UNIT)/csr_probe/aec_csr.sv: $(ECO_SRC)/.stamp
	@mkdir -p $(@D)
	sed "s/^\(  *\)error_clear_cfg_q <= write_data_q\[5:0\];/\1error_clear_cfg_q <= {1'b0, write_data_q[4:0]};/" \
	  $(ECO_SRC)/rtl/aec_csr.sv > $@
	@! cmp -s $(ECO_SRC)/rtl/aec_csr.sv $@ || { echo "$@: the line to change was not found"; rm $@; exit 1; }

$(ECO_UNIT)/csr_probe/obj/bench: $(ECO_UNIT)/csr_probe/aec_csr.sv sim/ICGx1_ASAP7_75t_L.sv
	@$(call unit_bench,csr_tb,$(ECO_UNIT)/csr_probe,$(ECO_UNIT)/csr_probe/aec_csr.sv \
	  $(filter-out $(ECO_SRC)/rtl/aec_csr.sv,$(ECO_CSR_SOURCES)))

eco1-check-csr-unit-probe: $(ECO_UNIT)/csr_probe/obj/bench
	@if timeout 60 $< +verilator+seed+1 > $(ECO_UNIT)/csr_probe/run.log 2>&1; then \
		echo "eco1-check-csr-unit-probe: the bench passed a CSR that never clears NO_ENGINE"; exit 1; fi
	@grep -m1 "FAIL csr: [1-9][0-9]* errors" $(ECO_UNIT)/csr_probe/run.log \
		|| { tail -5 $(ECO_UNIT)/csr_probe/run.log; echo "eco1-check-csr-unit-probe: no FAIL line with an error count"; exit 1; }

ci:: eco1-check-csr-unit eco1-check-csr-unit-probe

# GDS of the ECO's final DEF, streamed as release 1.1's is
.PHONY: eco1-gds
eco1-gds: $(ECO_DIR)/final/aec_final.gds
$(ECO_DIR)/final/aec_final.gds: $(ECO_DIR)/final/aec_final.def scripts/merge_gds.py scripts/views.tcl
	python3 scripts/merge_gds.py --def $< --tech $(shell tclsh scripts/views.tcl lyt) \
		$(foreach lef,$(shell tclsh scripts/views.tcl lef),--lef $(lef)) \
		$(foreach gds,$(shell tclsh scripts/views.tcl gds),--gds $(gds)) \
		--allow-empty 'fake.*' --out $@

# The project's own checks on the ECO's final layout: SLVT share, withdrawn macros, scan shift through all
# sixteen chains, clock skew, and the floorplan and scan targets (chains by clock, the cfg_clk flops on their own
# chain). The outline is release 1.1's, which the sign-off's frozen check holds.
.PHONY: eco1-checks eco1-check-vt eco1-check-macros eco1-check-clocks eco1-check-floorplan
eco1-checks: eco1-check-vt eco1-check-macros eco1-check-scan eco1-check-clocks eco1-check-floorplan

eco1-check-vt: $(ECO_DIR)/final/aec_final.v
	python3 scripts/check_vt.py $<

eco1-check-macros: $(ECO_DIR)/synth/aec_synth.v $(ECO_DIR)/final/aec_final.v $(ECO_DIR)/final/aec_final.gds
	python3 scripts/check_macros.py $^

eco1-check-clocks: $(ECO_DIR)/final/aec_final.def
	@mkdir -p $(ECO_DIR)/logs
	DEF=$< LIMITS="$(CLOCK_LIMITS)" openroad -no_init -exit scripts/clock_report.tcl > $(ECO_DIR)/logs/clock_report.log 2>&1; \
		status=$$?; grep "^clock report" $(ECO_DIR)/logs/clock_report.log | grep -v " at "; exit $$status

eco1-check-floorplan: $(ECO_DIR)/final/aec_final.def
	@mkdir -p $(ECO_DIR)/logs
	DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl > $(ECO_DIR)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep "check floorplan" $(ECO_DIR)/logs/check_floorplan.log; exit $$status

# Hand-off views of the ECO, and the comparisons that the chip needs against release 1.1's: the LEF's pins and
# outline, and the Liberty port arcs, corner by corner
.PHONY: eco1-views eco1-check-lef-pins eco1-compare-liberty
ECO_VIEW_FILES := $(addprefix $(ECO_DIR)/views/,$(VIEW_FILES))
eco1-views: $(ECO_VIEW_FILES) scripts/check_views.py
	python3 scripts/check_views.py --dir $(ECO_DIR)/views $(VIEW_FILES)
	$(MAKE) --no-print-directory check-view-timing VIEW_TIMING_DIR=$(ECO_DIR)/views VIEW_TIMING_LOGS=$(ECO_DIR)/logs

$(ECO_DIR)/views/aec.gds: $(ECO_DIR)/final/aec_final.gds
	mkdir -p $(@D) && cp $< $@
$(ECO_DIR)/views/aec.v: $(ECO_DIR)/final/aec_final.v
	mkdir -p $(@D) && cp $< $@

eco1-check-lef-pins: $(ECO_DIR)/views/aec.lef $(VIEW_DIR)/aec.lef scripts/compare_lef_pins.py
	python3 scripts/compare_lef_pins.py $(ECO_DIR)/views/aec.lef $(VIEW_DIR)/aec.lef

eco1-compare-liberty: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/aec_$(corner).lib $(VIEW_DIR)/aec_$(corner).lib) \
		scripts/compare_liberty.py
	@mkdir -p $(ECO_DIR)/reports
	@rm -f $(ECO_DIR)/reports/compare_liberty.txt
	@for corner in $(VIEW_CORNERS); do \
		python3 scripts/compare_liberty.py $(ECO_DIR)/views/aec_$$corner.lib $(VIEW_DIR)/aec_$$corner.lib \
			--show bs_valid --show syn_valid >> $(ECO_DIR)/reports/compare_liberty.txt \
			|| { tail -1 $(ECO_DIR)/reports/compare_liberty.txt; exit 1; }; \
		echo >> $(ECO_DIR)/reports/compare_liberty.txt; \
	done
	cat $(ECO_DIR)/reports/compare_liberty.txt

# Sign-off of release 1.2: the ECO's layout under its own configuration, then the project's own checks, the
# equivalence proof, the four-state check, the views and their comparisons with release 1.1's
.PHONY: eco1-signoff
eco1-signoff: $(ECO_DIR)/final/aec_final.gds $(ECO_DIR)/synth/aec_synth.v
	@mkdir -p $(ECO_DIR)/logs
	signoff run signoff/aec_eco1.toml --out build/signoff/eco1 > $(ECO_DIR)/logs/signoff.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(ECO_DIR)/logs/signoff.log; \
		$(MAKE) --no-print-directory eco1-checks eco1-equivalence eco1-xcheck eco1-views eco1-check-lef-pins \
			eco1-compare-liberty || status=1; exit $$status

# Figures for the integration notes of release 1.2, as make integration-figures gives them for release 1.1
.PHONY: eco1-integration-figures
eco1-integration-figures: $(ECO_DIR)/reports/integration_figures.txt
$(ECO_DIR)/logs/integration_%.log: $(ECO_DIR)/final/aec_final.def $(ECO_DIR)/views/aec_%.spef \
		scripts/integration_figures.tcl scripts/clock_report.tcl
	@mkdir -p $(@D)
	DEF=$< SPEF=$(ECO_DIR)/views/aec_$*.spef CORNER=$* $(if $(filter SS,$*),LAYOUT=1) \
		openroad -no_init -threads $(VIEW_THREADS) -exit scripts/integration_figures.tcl > $@.part 2>&1 \
		|| { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(ECO_DIR)/reports/integration_figures.txt: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/logs/integration_$(corner).log) \
		scripts/integration_report.py
	@mkdir -p $(@D)
	python3 scripts/integration_report.py --def $(ECO_DIR)/final/aec_final.def --corners "$(VIEW_CORNERS)" \
		$(filter %.log,$^) > $@.part && mv $@.part $@
	cat $@

# Layout picture of release 1.2 for the README, drawn as release 1.1's was
.PHONY: eco1-picture
eco1-picture: $(ECO_DIR)/final/aec_final.def flow/picture.tcl scripts/shrink_png.py
	@mkdir -p $(ECO_DIR)/logs
	DEF=$< IMAGE=$(ECO_DIR)/layout_large.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1
	python3 scripts/shrink_png.py $(ECO_DIR)/layout_large.png doc/layout.png 3
