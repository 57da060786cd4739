# Release 1.3: the 900 MHz grade of release 1.2's function, a full implementation in the 800 MHz outline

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
# stage's input stamp.
include grade900/clocks.mk
GRADE_MAKE = $(GRADE_ENV) $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN=$(GRADE_DESIGN) \
	GRADE_INPUTS="grade900/clocks.mk flow/grade900.tcl" SIGNOFF_CONFIG=$(GRADE_CONFIG) CLOCK_LIMITS="55 500"

.PHONY: grade900-src grade900-model-test grade900-front grade900-synth grade900-place grade900-cts grade900-route \
	grade900 grade900-ci grade900-checks grade900-views grade900-signoff grade900-equivalence grade900-xcheck \
	grade900-hold-report grade900-macro-paths grade900-integration-figures grade900-picture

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
# netlist and the early sign-off run on the placed design
grade900-ci: $(GRADE_SRC)/.stamp
	+$(GRADE_MAKE) flow-ci equivalence early check-floorplan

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

grade900-picture: grade900
	+$(GRADE_MAKE) $(GRADE_DIR)/layout_large.png

# Sign-off of the grade: its own configuration in both modes at every corner, then the project's own checks
grade900-signoff: grade900
	@mkdir -p $(GRADE_DIR)/logs
	signoff run $(GRADE_CONFIG) --out build/signoff/grade900 > $(GRADE_DIR)/logs/signoff.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(GRADE_DIR)/logs/signoff.log; \
		$(MAKE) --no-print-directory grade900-checks grade900-equivalence grade900-views || status=1; exit $$status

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

endif
