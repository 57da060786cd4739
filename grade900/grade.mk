# The 900 MHz grade of release 1.2's function, a full implementation in the 800 MHz outline, with spare cells since
# release 1.4

GRADE_DIR := build/aec_900
GRADE_SRC := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_SRC)/design.json
GRADE_CONFIG := signoff/aec_900.toml
GRADE_THREADS ?= 4

# The grade's copy is release 1.2's (rtl/ and tb/ with eco/'s patches in their order), then the grade's own patches
# in this order. A patch here that has no place in the order stops the build.
GRADE_PATCH_ORDER := rtl design tb
GRADE_PATCHES := $(wildcard $(foreach name,$(GRADE_PATCH_ORDER),grade900/$(name).patch))
GRADE_UNLISTED := $(filter-out $(GRADE_PATCHES),$(wildcard grade900/*.patch))
GRADE_INPUTS_SRC := $(sort $(ECO_INPUTS) $(wildcard grade900/*.patch) grade900/grade.mk)

# The rules below run in the top make only. The second make that builds the grade has its own build folder and
# must not take them, or a rule here for one of its files would call it again.
ifneq ($(BUILD),$(GRADE_DIR))

# The stages of release 1.1 run again on the copy, with the grade's periods and settings. Both files join every
# stage's input stamp, and the spare stage joins that of global placement. The spare flops stay off the chains,
# so the scan shift test leaves them out of its count.
include grade900/clocks.mk
GRADE_MAKE = $(GRADE_ENV) $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN=$(GRADE_DESIGN) \
	GRADE_INPUTS="grade900/clocks.mk flow/grade900.tcl" \
	SPARE_INPUTS=flow/spares.tcl SCAN_SKIP_PREFIX=spare_ SIGNOFF_CONFIG=$(GRADE_CONFIG) CLOCK_LIMITS="55 500"

.PHONY: grade900-src grade900-model-test grade900-front grade900-synth grade900-place grade900-cts grade900-route \
	grade900 grade900-ci grade900-checks grade900-views grade900-signoff grade900-equivalence grade900-xcheck \
	grade900-hold-report grade900-macro-paths grade900-integration-figures grade900-picture grade900-macros \
	grade900-spares grade900-spares-ci

grade900-src: $(GRADE_SRC)/.stamp

$(GRADE_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(GRADE_INPUTS_SRC) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(GRADE_SRC)/.stamp: $(GRADE_DIR)/src.sha
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "grade900-src: not in release 1.2's patch order: $(ECO_UNLISTED)"; exit 1; fi
	@if [ -n "$(GRADE_UNLISTED)" ]; then echo "grade900-src: not in the grade's patch order: $(GRADE_UNLISTED)"; exit 1; fi
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tb/unit $(GRADE_SRC)/model $(GRADE_SRC)/tests
	cp -r rtl $(GRADE_SRC)/
	cp tb/*.sv tb/*.svh $(GRADE_SRC)/tb/
	cp tb/unit/csr_tb.sv $(GRADE_SRC)/tb/unit/
	cp model/*.py $(GRADE_SRC)/model/
	cp tests/*.py $(GRADE_SRC)/tests/
	cp -r tests/cases $(GRADE_SRC)/tests/
	cp design.json $(GRADE_SRC)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	cp $< $@

# Front checks: the model's tests on the copy, and the sign-off's lock, design and bench groups
grade900-model-test: $(GRADE_SRC)/.stamp
	cd $(GRADE_SRC) && /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/test_model.py

grade900-front: $(GRADE_SRC)/.stamp
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/grade900_front

# Layout: synthesis to GDS with release 1.1's stages
grade900-synth grade900-place grade900-cts grade900-route: grade900-%: $(GRADE_SRC)/.stamp
	+$(GRADE_MAKE) $*

grade900: $(GRADE_SRC)/.stamp
	+$(GRADE_MAKE) gds

# Continuous integration: the flow through global placement with its checks, the equivalence proof of that
# netlist, the early sign-off run and the spare check on the placed design
grade900-ci: $(GRADE_SRC)/.stamp
	+$(GRADE_MAKE) flow-ci equivalence early check-floorplan
	+$(MAKE) --no-print-directory grade900-spares-ci

ci:: grade900-front grade900-ci

# The project's own checks on the grade's layout: outline, SLVT share, withdrawn macros, scan shift through all
# sixteen chains, clock skew (a twentieth of the 1,111 ps period) and insertion delay, the floorplan and scan
# targets, the four-state check of the grade's RTL, hold buffers by class
grade900-checks: grade900
	+$(GRADE_MAKE) checks check-floorplan hold-report
	+$(GRADE_MAKE) sim-xcheck SIM_DESIGN=$(GRADE_DESIGN) XCHECK_TB=$(GRADE_SRC)/tb SIM_DIR=$(GRADE_DIR)/sim

# Equivalence with release 1.2's patched RTL: the grade's synthesis against the RTL, then its placed and its final
# netlist against that synthesis, register by register. The grade has no RTL patch, so its copy's RTL must be
# release 1.2's byte for byte.
grade900-equivalence: grade900 $(ECO_SRC)/.stamp
	diff -r $(ECO_SRC)/rtl $(GRADE_SRC)/rtl
	+$(GRADE_MAKE) equivalence
	+$(GRADE_MAKE) equivalence EQ_NETLIST=$(GRADE_DIR)/final/aec_final.v EQ_JOB=final EQ_NAME=equivalence_final

# Hand-off views, the LEF's pins and outline against release 1.1's and the Liberty port arcs against release 1.2's
grade900-views: grade900 $(VIEW_DIR)/aec.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/aec_$(corner).lib)
	+$(GRADE_MAKE) views
	+$(GRADE_MAKE) check-lef-pins LEF_REFERENCE=$(VIEW_DIR)/aec.lef
	+$(GRADE_MAKE) compare-liberty LIB_REFERENCE_DIR=$(ECO_VIEWS)

grade900-hold-report grade900-macro-paths grade900-integration-figures: grade900-%: grade900
	+$(GRADE_MAKE) $*

# The README's picture, drawn as release 1.2's is (eco/eco.mk)
grade900-picture: grade900 flow/picture.tcl scripts/shrink_png.py
	@mkdir -p $(GRADE_DIR)/logs
	DEF=$(GRADE_DIR)/final/aec_final.def IMAGE=$(GRADE_DIR)/layout_large.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(GRADE_DIR)/logs/picture.log 2>&1
	python3 scripts/shrink_png.py $(GRADE_DIR)/layout_large.png doc/layout_900.png 3

# The grade must take release 1.2's place on the chip: the same outline, macro places and pins
grade900-macros: grade900 $(ECO_DIR)/final/aec_final.def scripts/compare_macros.py
	@mkdir -p $(GRADE_DIR)/reports
	@python3 scripts/compare_macros.py $(GRADE_DIR)/final/aec_final.def $(ECO_DIR)/final/aec_final.def \
		> $(GRADE_DIR)/reports/compare_macros.txt; status=$$?; cat $(GRADE_DIR)/reports/compare_macros.txt; \
		exit $$status

# The comparison must pass a DEF against its copy and fail a copy with one macro moved by one site (54 units), a
# copy with one pin shape changed and a copy cut off inside its components.
PROBE_MACROS := build/probe/macros
.PHONY: compare-macros-probe
compare-macros-probe:
	@rm -rf $(PROBE_MACROS) && mkdir -p $(PROBE_MACROS)
	@printf '%s\n' 'VERSION 5.8 ;' 'DIVIDERCHAR "/" ;' 'BUSBITCHARS "[]" ;' 'DESIGN aec ;' \
		'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( 318276 79380 ) ;' \
		'ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 837 BY 1 STEP 54 0 ;' 'COMPONENTS 3 ;' \
		'    - engine\[0\].core.u_ctx_store.g_bank\[0\].u_ctx_ram.u_ram fakeregfile_64x64 + FIXED ( 49410 2160 ) FN ;' \
		'    - DECAP_10000 DECAPx10_ASAP7_75t_L + PLACED ( 101250 12690 ) FS ;' \
		'    - engine\[0\].core.u_front.u_neighbor.u_line_ram.u_ram fakeram7_256x32 + FIXED ( 18144 35184 ) FN ;' \
		'END COMPONENTS' 'PINS 2 ;' '    - axi_araddr[0] + NET axi_araddr[0] + DIRECTION INPUT + USE SIGNAL' \
		'      + PORT' '        + LAYER M4 ( -42 -12 ) ( 42 12 )' '        + FIXED ( 42 78540 ) N ;' \
		'    - bs_valid + NET bs_valid + DIRECTION OUTPUT + USE SIGNAL' '      + PORT' \
		'        + LAYER M5 ( -12 -42 ) ( 12 42 )' '        + FIXED ( 192876 42 ) N ;' 'END PINS' \
		'NETS 1 ;' '    - bs_valid ( PIN bs_valid ) + USE SIGNAL ;' 'END NETS' 'END DESIGN' \
		> $(PROBE_MACROS)/reference.def
	@cp $(PROBE_MACROS)/reference.def $(PROBE_MACROS)/same.def
	@python3 scripts/compare_macros.py $(PROBE_MACROS)/same.def $(PROBE_MACROS)/reference.def \
		> $(PROBE_MACROS)/same.log \
		|| { cat $(PROBE_MACROS)/same.log; echo "compare-macros-probe: the comparison failed an identical copy"; exit 1; }
	@sed 's/FIXED ( 18144 35184 )/FIXED ( 18198 35184 )/' $(PROBE_MACROS)/reference.def > $(PROBE_MACROS)/moved.def
	@if python3 scripts/compare_macros.py $(PROBE_MACROS)/moved.def $(PROBE_MACROS)/reference.def \
		> $(PROBE_MACROS)/moved.log; then \
		echo "compare-macros-probe: the comparison passed a macro moved by one site"; exit 1; fi
	@grep -F 'differs macro engine\[0\].core.u_front.u_neighbor.u_line_ram.u_ram location' $(PROBE_MACROS)/moved.log \
		&& grep "FAIL" $(PROBE_MACROS)/moved.log
	@sed 's/LAYER M5 ( -12 -42 ) ( 12 42 )/LAYER M5 ( -12 -42 ) ( 12 84 )/' $(PROBE_MACROS)/reference.def \
		> $(PROBE_MACROS)/shape.def
	@if python3 scripts/compare_macros.py $(PROBE_MACROS)/shape.def $(PROBE_MACROS)/reference.def \
		> $(PROBE_MACROS)/shape.log; then \
		echo "compare-macros-probe: the comparison passed a changed pin shape"; exit 1; fi
	@grep "differs pin bs_valid shape" $(PROBE_MACROS)/shape.log && grep "FAIL" $(PROBE_MACROS)/shape.log
	@head -n 10 $(PROBE_MACROS)/reference.def > $(PROBE_MACROS)/truncated.def
	@if python3 scripts/compare_macros.py $(PROBE_MACROS)/truncated.def $(PROBE_MACROS)/reference.def \
		> $(PROBE_MACROS)/truncated.log; then \
		echo "compare-macros-probe: the comparison passed a truncated DEF"; exit 1; fi
	@grep "FAIL .*truncated.def" $(PROBE_MACROS)/truncated.log
	@echo "compare-macros-probe: an identical copy passes, a moved macro, a changed pin shape and a truncated DEF fail"

ci:: compare-macros-probe

# Spare cells against the plan in the grade's settings, on the final layout and on the placed design of CI. The
# report holds the table, what was checked and the verdict.
SPARE_CHECK = $(GRADE_ENV) openroad -no_init -threads $(GRADE_THREADS) -exit scripts/check_spares.tcl

grade900-spares: grade900
	@mkdir -p $(GRADE_DIR)/logs $(GRADE_DIR)/reports
	@rm -f $(GRADE_DIR)/reports/spares.txt
	@DEF=$(GRADE_DIR)/final/aec_final.def REPORT=$(GRADE_DIR)/reports/spares.txt $(SPARE_CHECK) \
		> $(GRADE_DIR)/logs/check_spares.log 2>&1; status=$$?; \
		if [ -s $(GRADE_DIR)/reports/spares.txt ]; then cat $(GRADE_DIR)/reports/spares.txt; \
		else tail -20 $(GRADE_DIR)/logs/check_spares.log; status=1; fi; exit $$status

grade900-spares-ci: grade900-place
	@mkdir -p $(GRADE_DIR)/logs $(GRADE_DIR)/reports
	@rm -f $(GRADE_DIR)/reports/spares_ci.txt
	@DEF=$(GRADE_DIR)/detail_place.def REPORT=$(GRADE_DIR)/reports/spares_ci.txt $(SPARE_CHECK) \
		> $(GRADE_DIR)/logs/check_spares_ci.log 2>&1; status=$$?; \
		if [ -s $(GRADE_DIR)/reports/spares_ci.txt ]; then cat $(GRADE_DIR)/reports/spares_ci.txt; \
		else tail -20 $(GRADE_DIR)/logs/check_spares_ci.log; status=1; fi; exit $$status

# The spare check must pass the placed design and fail a copy of it for each edit below: a spare gate's output on
# a new net, a spare 40 um beyond its unit's region, a spare flop stitched into a scan chain ahead of a csr flop, a
# spare deleted, and a spare turned by 90 degrees, whose pins the router cannot reach.
PROBE_SPARES := build/probe/spares
SPARE_EDITS := output:spare_csr_0_INVx1_0 region:spare_csr_0_NAND2x1_3 scan:spare_csr_0_flop_0 \
	missing:spare_engine2_binarizer_1_XOR2x2_15 access:spare_csr_1_NAND2x1_4
.PHONY: spare-check-probe
spare-check-probe: grade900-place scripts/probe_spares.tcl scripts/check_spares.tcl
	@rm -rf $(PROBE_SPARES) && mkdir -p $(PROBE_SPARES)
	@DEF=$(GRADE_DIR)/detail_place.def $(SPARE_CHECK) > $(PROBE_SPARES)/unedited.log 2>&1 \
		|| { grep "^FAIL" $(PROBE_SPARES)/unedited.log; echo "spare-check-probe: the placed design failed"; exit 1; }
	@for edit in $(SPARE_EDITS); do \
		name=$${edit%%:*}; \
		EDIT=$$name SPARE=$${edit#*:} DEF=$(GRADE_DIR)/detail_place.def OUT=$(PROBE_SPARES)/$$name.def $(GRADE_ENV) \
			openroad -no_init -exit scripts/probe_spares.tcl > $(PROBE_SPARES)/$${name}_edit.log 2>&1 \
			|| { tail -5 $(PROBE_SPARES)/$${name}_edit.log; exit 1; }; \
		if DEF=$(PROBE_SPARES)/$$name.def $(SPARE_CHECK) > $(PROBE_SPARES)/$$name.log 2>&1; then \
			echo "spare-check-probe: the check passed the $$name edit"; exit 1; fi; \
	done
	@grep "^FAIL spare spare_csr_0_INVx1_0 output Y is on net probe_spare_output" $(PROBE_SPARES)/output.log
	@grep "^FAIL spare spare_csr_0_NAND2x1_3 is 40.00 um outside the region of unit csr" $(PROBE_SPARES)/region.log
	@grep "^FAIL spare flop spare_csr_0_flop_0 is on a scan chain: its SI is on net" $(PROBE_SPARES)/scan.log
	@grep "^FAIL missing spare spare_engine2_binarizer_1_XOR2x2_15 " $(PROBE_SPARES)/missing.log
	@grep "^FAIL spare spare_csr_1_NAND2x1_4 pin [A-Z] has no access point" $(PROBE_SPARES)/access.log
	@echo "spare-check-probe: the placed design passes; an output on a net, a spare out of its region, a flop on a" \
		"scan chain, a missing spare and a spare without pin access fail"

# Sign-off of the grade: its own configuration in both modes at every corner, then the project's own checks, the
# spare check and the reach of the spares on the sign-off's parasitics, and the probes of the spare checks
grade900-signoff: grade900
	@mkdir -p $(GRADE_DIR)/logs
	signoff run $(GRADE_CONFIG) --out build/signoff/grade900 > $(GRADE_DIR)/logs/signoff.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(GRADE_DIR)/logs/signoff.log; \
		$(MAKE) --no-print-directory grade900-checks grade900-equivalence grade900-views grade900-macros \
			grade900-spares grade900-spare-reach spare-check-probe scan-skip-probe spare-reach-probe || status=1; \
		exit $$status

# Where the period goes by path class at SS: release 1.2's final layout at its own periods and at the grade's, and
# the grade's final layout, each on the SPEF of its hand-off views
PATH_CLASS_DIR := build/path_classes
GRADE_PERIODS = $(filter CORE_PERIOD_PS=% CONFIG_PERIOD_PS=%,$(GRADE_ENV))
PATH_CLASS_RUN = openroad -no_init -threads 4 -exit scripts/path_classes.tcl
.PHONY: path-classes path-classes-probe

path-classes: $(PATH_CLASS_DIR)/eco1_1250.txt $(PATH_CLASS_DIR)/eco1_1111.txt $(PATH_CLASS_DIR)/grade900_1111.txt
	@grep -H -E "^(path class|macro lead)" $^

$(PATH_CLASS_DIR)/eco1_%.txt: $(ECO_DIR)/final/aec_final.def $(ECO_VIEWS)/aec_SS.spef scripts/path_classes.tcl \
		constraints/func.sdc grade900/clocks.mk
	@mkdir -p $(@D)
	DEF=$< SPEF=$(ECO_VIEWS)/aec_SS.spef CORNER=SS $(if $(filter 1111,$*),$(GRADE_PERIODS)) $(PATH_CLASS_RUN) \
		> $@.part 2>&1 || { grep FAIL $@.part; exit 1; }
	mv $@.part $@

$(PATH_CLASS_DIR)/grade900_1111.txt: $(GRADE_DIR)/views/aec_SS.spef scripts/path_classes.tcl constraints/func.sdc \
		grade900/clocks.mk
	@mkdir -p $(@D)
	DEF=$(GRADE_DIR)/final/aec_final.def SPEF=$< CORNER=SS $(GRADE_PERIODS) $(PATH_CLASS_RUN) \
		> $@.part 2>&1 || { grep FAIL $@.part; exit 1; }
	mv $@.part $@

$(GRADE_DIR)/views/aec_SS.spef: grade900
	+$(GRADE_MAKE) $@

# The script must fail when a class finds no path: engine 2's range registers renamed in copies of the layout
path-classes-probe: $(ECO_DIR)/final/aec_final.def $(ECO_VIEWS)/aec_SS.spef scripts/path_classes.tcl
	@rm -rf $(PATH_CLASS_DIR)/probe && mkdir -p $(PATH_CLASS_DIR)/probe
	@sed 's/engine\\\[2\\\]\.core\.u_range_coder\.range_q/engine\\[2\\].core.u_range_coder.range_state/g' \
		$(ECO_DIR)/final/aec_final.def > $(PATH_CLASS_DIR)/probe/renamed.def
	@sed 's/engine\\\[2\\\]\\\.core\\\.u_range_coder\\\.range_q/engine\\[2\\]\\.core\\.u_range_coder\\.range_state/g' \
		$(ECO_VIEWS)/aec_SS.spef > $(PATH_CLASS_DIR)/probe/renamed.spef
	@if DEF=$(PATH_CLASS_DIR)/probe/renamed.def SPEF=$(PATH_CLASS_DIR)/probe/renamed.spef CORNER=SS $(PATH_CLASS_RUN) \
		> $(PATH_CLASS_DIR)/probe/run.log 2>&1; then \
		echo "path-classes-probe: the script passed a layout whose engine 2 has no range registers"; exit 1; fi
	@grep "FAIL range: no path in engine 2" $(PATH_CLASS_DIR)/probe/run.log
	@echo "path-classes-probe: a class with no path fails the script"

# With the spare flops skipped by name, the floorplan check and the scan shift test must still fail a functional
# flop taken off its chain, and the floorplan check must fail a spare flop put on one. The copies are edited from
# the grade's placed design (make grade900-place).
PROBE_SCAN_SKIP := build/probe/scan_skip
PROBE_SCAN_SKIP_DEF ?= $(GRADE_DIR)/detail_place.def
PROBE_SPARE_PREFIX := spare_
PROBE_SCAN_SKIP_RUN = $(GRADE_ENV) openroad -no_init -threads 4 -exit


.PHONY: scan-skip-probe
scan-skip-probe: $(PROBE_SCAN_SKIP_DEF) scripts/probe_scan_skip.tcl scripts/check_floorplan.tcl scripts/scan_models.py \
		tb/scan/aec_scan_tb.sv
	@rm -rf $(PROBE_SCAN_SKIP) && mkdir -p $(PROBE_SCAN_SKIP)
	@for case in off_chain spare_on_chain; do \
		DEF=$(PROBE_SCAN_SKIP_DEF) PROBE_CASE=$$case PROBE_DIR=$(PROBE_SCAN_SKIP) $(PROBE_SCAN_SKIP_RUN) \
			scripts/probe_scan_skip.tcl > $(PROBE_SCAN_SKIP)/$$case.edit.log 2>&1 \
			|| { tail -5 $(PROBE_SCAN_SKIP)/$$case.edit.log; exit 1; }; \
		grep "^scan skip probe:" $(PROBE_SCAN_SKIP)/$$case.edit.log; \
		if DEF=$(PROBE_SCAN_SKIP)/$$case.def $(PROBE_SCAN_SKIP_RUN) scripts/check_floorplan.tcl \
			> $(PROBE_SCAN_SKIP)/$$case.check.log 2>&1; then \
			echo "scan-skip-probe: the floorplan check passed case $$case"; exit 1; fi; \
	done
	@flop=`cat $(PROBE_SCAN_SKIP)/off_chain.name`; \
		grep -F "FAIL scan flop $$flop is on no chain" $(PROBE_SCAN_SKIP)/off_chain.check.log \
		&& grep "spare flops off the chains" $(PROBE_SCAN_SKIP)/off_chain.check.log \
		&& grep "check floorplan: 1 failures" $(PROBE_SCAN_SKIP)/off_chain.check.log
	@spare=`cat $(PROBE_SCAN_SKIP)/spare_on_chain.name`; \
		grep -F "FAIL spare flop $$spare is on chain" $(PROBE_SCAN_SKIP)/spare_on_chain.check.log \
		&& grep "check floorplan: 1 failures" $(PROBE_SCAN_SKIP)/spare_on_chain.check.log
	@unedited=`python3 scripts/scan_models.py --netlist $(PROBE_SCAN_SKIP)/unedited.v --models $(SCAN_MODELS) \
		--out $(PROBE_SCAN_SKIP)/unedited_cells.v --skip-prefix $(PROBE_SPARE_PREFIX)` || exit 1; \
		edited=`python3 scripts/scan_models.py --netlist $(PROBE_SCAN_SKIP)/off_chain.v --models $(SCAN_MODELS) \
		--out $(PROBE_SCAN_SKIP)/off_chain_cells.v --skip-prefix $(PROBE_SPARE_PREFIX)` || exit 1; \
		echo "scan-skip-probe: $$unedited scan flops counted before the edit, $$edited after"; \
		if [ "$$unedited" != "$$edited" ]; then echo "scan-skip-probe: the edit changed the count"; exit 1; fi; \
		if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(PROBE_SCAN_SKIP)/off_chain.v \
			SCAN_DIR=$(PROBE_SCAN_SKIP)/scan SCAN_SKIP_PREFIX=$(PROBE_SPARE_PREFIX) > $(PROBE_SCAN_SKIP)/scan.out 2>&1; then \
			echo "scan-skip-probe: the scan shift test passed a flop off its chain"; exit 1; fi; \
		grep "the chains hold $$((edited - 1)) flops, the netlist $$edited" $(PROBE_SCAN_SKIP)/scan/scan.log \
		&& grep "^scan: FAIL, 1 errors" $(PROBE_SCAN_SKIP)/scan/scan.log
	@echo "scan-skip-probe: a functional flop off its chain fails both checks, a spare flop on a chain the floorplan check"

# Reach of the spare cells from each unit of the spare plan, and the setup cost at SS of a fix through the nearest
# spare of each kind, on the final layout and the sign-off's own extraction of it
SPARE_REACH_SPEF := build/signoff/grade900/parasitics/SS.spef
SPARE_REACH_RUN = $(GRADE_ENV) openroad -no_init -threads 4 -exit scripts/spare_reach.tcl
.PHONY: grade900-spare-reach spare-reach-probe

grade900-spare-reach: $(GRADE_DIR)/reports/spare_reach.txt

$(GRADE_DIR)/reports/spare_reach.txt: $(GRADE_DIR)/final/aec_final.def $(SPARE_REACH_SPEF) scripts/spare_reach.tcl \
		flow/grade900.tcl constraints/func.sdc grade900/clocks.mk
	@if [ $< -nt $(SPARE_REACH_SPEF) ]; then \
		echo "grade900-spare-reach: $(SPARE_REACH_SPEF) is older than $<, so the sign-off must run again"; exit 1; fi
	@mkdir -p $(@D) $(GRADE_DIR)/logs
	DEF=$< SPEF=$(SPARE_REACH_SPEF) CORNER=SS $(SPARE_REACH_RUN) > $(GRADE_DIR)/logs/spare_reach.log 2>&1 \
		|| { grep FAIL $(GRADE_DIR)/logs/spare_reach.log || tail -5 $(GRADE_DIR)/logs/spare_reach.log; exit 1; }
	@sed -n '/^spare reach: SS,/,$$p' $(GRADE_DIR)/logs/spare_reach.log > $@.part
	@grep -q "^spare reach: done" $@.part || { echo "grade900-spare-reach: no result in the log"; exit 1; }
	@mv $@.part $@
	@sed -n '/^group/,$$p' $@

# The sign-off run extracts these parasitics, and no rule here makes them.
$(SPARE_REACH_SPEF):
	@echo "grade900-spare-reach: $@ is missing, the grade's sign-off run writes it (make grade900-signoff)"; exit 1

# The script must fail when a kind has no spare: a copy of the grade's placed design with its AO22x1 spares renamed
PROBE_SPARE_REACH := build/probe/spare_reach
spare-reach-probe: $(GRADE_DIR)/detail_place.def scripts/spare_reach.tcl
	@rm -rf $(PROBE_SPARE_REACH) && mkdir -p $(PROBE_SPARE_REACH)
	@sed 's/spare_\([A-Za-z0-9_]*_AO22x1_[0-9]*\)/renamed_\1/g' $< > $(PROBE_SPARE_REACH)/renamed.def
	@grep -q "renamed_[A-Za-z0-9_]*_AO22x1_[0-9]* AO22x1_ASAP7_75t_L" $(PROBE_SPARE_REACH)/renamed.def \
		|| { echo "spare-reach-probe: the copy has no renamed AO22x1 spare"; exit 1; }
	@if DEF=$(PROBE_SPARE_REACH)/renamed.def SPEF= CORNER=SS $(SPARE_REACH_RUN) > $(PROBE_SPARE_REACH)/run.log 2>&1; \
		then echo "spare-reach-probe: the script passed a layout with no AO22x1 spare"; exit 1; fi
	@grep "FAIL no spare AO22x1" $(PROBE_SPARE_REACH)/run.log && grep "^spare reach: FAIL, " $(PROBE_SPARE_REACH)/run.log
	@echo "spare-reach-probe: a kind with no spare fails the script"

endif
