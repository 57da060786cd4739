# Hilltop-AEC build
# Stages rebuild when the content of their inputs changes: each stage has a stamp of its inputs' hashes
# (build/aec/STAGE.sha), rewritten only when a hash differs, and the stage's products depend on that stamp.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth3 floorplan global-place place flow-ci eqcheck early check-floorplan check-macros \
	check-withdrawn picture ci FORCE

BUILD := build/aec
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
NUM_ENGINES ?= 4
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

all: place

# Input stamps
SETUP := flow/setup.tcl flow/settings.tcl
LAYOUT_COMMON := $(SETUP) flow/read_views.tcl constraints/func.sdc
INPUTS_synth := $(RTL) design.json tools/synth.tcl $(SETUP) constraints/func.sdc
INPUTS_synth3 := $(INPUTS_synth)
INPUTS_floorplan := $(BUILD)/synth.sha $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
INPUTS_global_place := $(BUILD)/floorplan.sha $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl
INPUTS_detail_place := $(BUILD)/global_place.sha $(LAYOUT_COMMON) flow/detail_place.tcl

$(BUILD)/floorplan.sha: $(BUILD)/synth.sha
$(BUILD)/global_place.sha: $(BUILD)/floorplan.sha
$(BUILD)/detail_place.sha: $(BUILD)/global_place.sha

$(BUILD)/%.sha: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@new=$@.$$$$; sha256sum $(sort $(INPUTS_$*)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# Stage rules: synthesis, layout and equivalence
include tools/flow.mk

synth: $(BUILD)/synth/aec_synth.v
synth3: $(BUILD)/synth3/aec_synth.v
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/detail_place.odb

# Project checks
check-macros: $(BUILD)/synth/aec_synth.v
	python3 scripts/check_macros.py $(BUILD)/synth/aec_synth.v \
		$(wildcard $(BUILD)/detail_place.v $(BUILD)/final/aec_final.v $(BUILD)/final/aec_final.gds)

check-withdrawn:
	@mkdir -p $(BUILD)/probe
	@printf 'module withdrawn_probe (input clk);\n  fakeregfile_128x64 u_bank (.rclk(clk));\nendmodule\n' \
		> $(BUILD)/probe/withdrawn.v
	@if python3 scripts/check_macros.py $(BUILD)/probe/withdrawn.v; then \
		echo "check-withdrawn: the macro check passed a netlist that names fakeregfile_128x64"; exit 1; fi
	@$(MAKE) --no-print-directory link-withdrawn

check-floorplan: $(BUILD)/floorplan.def $(BUILD)/detail_place.def
	DEF=$(BUILD)/floorplan.def openroad -no_init -exit scripts/check_outline.tcl > $(LOGS)/check_outline.log 2>&1 \
		|| { grep "check outline" $(LOGS)/check_outline.log; exit 1; }
	grep "check outline" $(LOGS)/check_outline.log
	DEF=$(BUILD)/detail_place.def openroad -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| { grep "check floorplan" $(LOGS)/check_floorplan.log; exit 1; }
	grep "check floorplan" $(LOGS)/check_floorplan.log

early: $(BUILD)/detail_place.def
	signoff run signoff/aec.toml --early $(BUILD)/detail_place.def --out $(BUILD)/early

picture: doc/layout.png

# OpenROAD draws no standard cells at 1,000 pixels across the die, so the picture is drawn at 3,000 and shrunk.
doc/layout.png: $(BUILD)/detail_place.def flow/picture.tcl scripts/shrink_png.py
	DEF=$(BUILD)/detail_place.def IMAGE=$(BUILD)/layout_large.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/layout_large.png $@ 3

# Continuous integration: the flow through global placement with its checks, equivalence, the early sign-off
# run and the floorplan check on the placed design. Other makefiles add their own prerequisites to ci.
ci:: flow-ci eqcheck early check-floorplan check-macros check-withdrawn

-include tb/bench.mk
-include tools/sim.mk
