# Hilltop-AEC build
# Stages rebuild when the content of their inputs changes: each stage has a stamp of its inputs' hashes
# (build/aec/STAGE.sha), rewritten only when a hash differs, and the stage's products depend on that stamp.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth3 floorplan global-place place cts route eco final gds flow-ci checks check-outline \
	check-vt check-clocks check-scan views signoff signoff-se equivalence early check-floorplan check-macros \
	check-withdrawn picture ci hold-report macro-paths gate-hold FORCE

BUILD := build/aec
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
NUM_ENGINES ?= 4
# The 900 MHz grade runs these rules again with its own build folder, design file and settings (grade900/grade.mk).
DESIGN ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

all: place

# Input stamps
SETUP := flow/setup.tcl flow/settings.tcl $(GRADE_INPUTS)
LAYOUT_COMMON := $(SETUP) flow/read_views.tcl constraints/func.sdc
INPUTS_synth := $(RTL) $(DESIGN) tools/synth.tcl $(SETUP) constraints/func.sdc
INPUTS_synth3 := $(INPUTS_synth)
INPUTS_floorplan := $(BUILD)/synth.sha $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
	tools/layout_steps.tcl
INPUTS_global_place := $(BUILD)/floorplan.sha $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl \
	tools/layout_steps.tcl $(SPARE_INPUTS)
INPUTS_detail_place := $(BUILD)/global_place.sha $(LAYOUT_COMMON) flow/detail_place.tcl
ROUTED_COMMON := $(SETUP) flow/read_corners.tcl constraints/func.sdc
# The clock tree stage's script and the routed ECO's may be another build's own (CTS_SCRIPT, ECO_SCRIPT, with the
# files that they read in CTS_EXTRA and ECO_EXTRA); the defaults leave every earlier build's stamps as they were.
CTS_SCRIPT ?= flow/cts.tcl
ECO_SCRIPT ?= flow/eco.tcl
INPUTS_cts := $(BUILD)/detail_place.sha $(ROUTED_COMMON) flow/read_views.tcl $(CTS_SCRIPT) flow/clock_procs.tcl \
	flow/scan_order.tcl flow/port_clocks.tcl flow/gate_leads.tcl tools/layout_steps.tcl $(CTS_EXTRA)
INPUTS_route := $(BUILD)/cts.sha $(ROUTED_COMMON) flow/route.tcl flow/port_hold.tcl flow/decap.tcl \
	tools/layout_steps.tcl
INPUTS_eco := $(BUILD)/route.sha $(ROUTED_COMMON) $(ECO_SCRIPT) $(ECO_EXTRA)
INPUTS_final := $(BUILD)/eco.sha $(SETUP) flow/final.tcl flow/clock_procs.tcl

$(BUILD)/floorplan.sha: $(BUILD)/synth.sha
$(BUILD)/global_place.sha: $(BUILD)/floorplan.sha
$(BUILD)/detail_place.sha: $(BUILD)/global_place.sha
$(BUILD)/cts.sha: $(BUILD)/detail_place.sha
$(BUILD)/route.sha: $(BUILD)/cts.sha
$(BUILD)/eco.sha: $(BUILD)/route.sha
$(BUILD)/final.sha: $(BUILD)/eco.sha

$(BUILD)/%.sha: FORCE
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@new=$@.$$$$; sha256sum $(sort $(INPUTS_$*)) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# Stage rules: synthesis, layout and equivalence
include tools/flow.mk
include tools/scan.mk

synth: $(BUILD)/synth/aec_synth.v
synth3: $(BUILD)/synth3/aec_synth.v
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/detail_place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/aec_final.def

# GDS: the final DEF streamed with the kit's cell layouts. The memory macros have no layout in the kit and stay
# empty cells.
gds: $(BUILD)/final/aec_final.gds
$(BUILD)/final/aec_final.gds: $(BUILD)/final/aec_final.def scripts/merge_gds.py scripts/views.tcl
	python3 scripts/merge_gds.py --def $< --tech $(shell tclsh scripts/views.tcl lyt) \
		$(foreach lef,$(shell tclsh scripts/views.tcl lef),--lef $(lef)) \
		$(foreach gds,$(shell tclsh scripts/views.tcl gds),--gds $(gds)) \
		--allow-empty 'fake.*' --out $@

# Hand-off views: GDS, LEF, netlist, and per corner Liberty, SPEF and an SDC for each mode. Each must stand alone,
# so building them ends with the check that no view names a file outside the views folder.
.PHONY: check-views check-views-probe integration-figures
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),aec_$(mode)_$(corner).sdc))
VIEW_FILES := aec.gds aec.lef aec.v $(VIEW_SDC_FILES) \
	$(foreach corner,$(VIEW_CORNERS),aec_$(corner).lib aec_$(corner).spef)
views: check-views
check-views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) scripts/check_views.py
	python3 scripts/check_views.py --dir $(VIEW_DIR) $(VIEW_FILES)
	$(MAKE) --no-print-directory check-view-timing VIEW_TIMING_DIR=$(VIEW_DIR)

$(VIEW_DIR)/aec.gds: $(BUILD)/final/aec_final.gds
	mkdir -p $(@D) && cp $< $@
$(VIEW_DIR)/aec.v: $(BUILD)/final/aec_final.v
	mkdir -p $(@D) && cp $< $@

# The timing model's constraints are the functional mode's without the port drivers, so that no driver's delay
# enters the model's arcs. They still source the sign-off helper, so they stay out of the views folder.
$(VIEW_MODEL_SDC): constraints/func.sdc
	mkdir -p $(@D) && grep -v "^set_driving_cell" $< > $@

# The check must pass a clean set of views and fail one whose functional SDC sources a file outside the folder,
# as the model's constraints do.
check-views-probe:
	@rm -rf $(BUILD)/probe/views && mkdir -p $(BUILD)/probe/views $(LOGS)
	@for view in $(VIEW_FILES); do echo "view $$view" > $(BUILD)/probe/views/$$view; done
	@python3 scripts/check_views.py --dir $(BUILD)/probe/views $(VIEW_FILES) > $(LOGS)/check_views_probe.log \
		|| { cat $(LOGS)/check_views_probe.log; echo "check-views-probe: the check failed clean views"; exit 1; }
	@grep -v "^set_driving_cell" constraints/func.sdc > $(BUILD)/probe/views/aec_func_SS.sdc
	@if python3 scripts/check_views.py --dir $(BUILD)/probe/views $(VIEW_FILES) > $(LOGS)/check_views_probe.log; then \
		echo "check-views-probe: the check passed an SDC that sources a file outside the folder"; exit 1; fi
	@grep "FAIL" $(LOGS)/check_views_probe.log
	@echo "check-views-probe: the check passes clean views and fails the one that reads a file outside"

ci:: check-views-probe check-unit-cells check-cell-kinds check-output-inverters check-load-rates check-group-table

# Pins and size of the LEF against another release's LEF (LEF_REFERENCE). A release that the chip takes in place
# of another must keep every pin's name, direction, layer and shape, and the outline.
.PHONY: check-lef-pins check-lef-pins-probe
LEF := $(VIEW_DIR)/aec.lef
check-lef-pins: $(LEF) scripts/compare_lef_pins.py
	@if [ -z "$(LEF_REFERENCE)" ]; then echo "check-lef-pins: no reference LEF, give one as LEF_REFERENCE"; exit 1; fi
	python3 scripts/compare_lef_pins.py $(LEF) $(LEF_REFERENCE)

# The comparison must pass a LEF against its copy and fail a copy with one pin moved by one M4 track (48 nm) and
# a copy with a statement it cannot read.
PROBE_LEF := $(BUILD)/probe/lef
check-lef-pins-probe:
	@rm -rf $(PROBE_LEF) && mkdir -p $(PROBE_LEF)
	@printf '%s\n' 'VERSION 5.8 ;' 'MACRO aec' '  CLASS BLOCK ;' '  SIZE 10.8 BY 5.4 ;' \
		'  PIN axi_awaddr[0]' '    DIRECTION INPUT ;' '    USE SIGNAL ;' '    PORT' '      LAYER M4 ;' \
		'        RECT  0 1.008 0.084 1.032 ;' '    END' '  END axi_awaddr[0]' \
		'  PIN bs_valid' '    DIRECTION OUTPUT ;' '    USE SIGNAL ;' '    PORT' '      LAYER M5 ;' \
		'        RECT  5.4 0 5.424 0.084 ;' '    END' '  END bs_valid' \
		'  PIN VDD' '    DIRECTION INOUT ;' '    USE POWER ;' '    PORT' '      LAYER M9 ;' \
		'        RECT  1 0.5 3 4.9 ;' '    END' '  END VDD' \
		'  OBS' '    LAYER M1 ;' '     RECT  0 0 10.8 5.4 ;' '  END' 'END aec' 'END LIBRARY' > $(PROBE_LEF)/reference.lef
	@cp $(PROBE_LEF)/reference.lef $(PROBE_LEF)/same.lef
	@python3 scripts/compare_lef_pins.py $(PROBE_LEF)/same.lef $(PROBE_LEF)/reference.lef \
		|| { echo "check-lef-pins-probe: the comparison failed an identical copy"; exit 1; }
	@sed 's/RECT  0 1.008 0.084 1.032/RECT  0 1.056 0.084 1.08/' $(PROBE_LEF)/reference.lef > $(PROBE_LEF)/moved.lef
	@if python3 scripts/compare_lef_pins.py $(PROBE_LEF)/moved.lef $(PROBE_LEF)/reference.lef \
		> $(PROBE_LEF)/moved.log; then \
		echo "check-lef-pins-probe: the comparison passed a pin moved by one track"; exit 1; fi
	@grep "differs pin axi_awaddr\[0\] shape" $(PROBE_LEF)/moved.log && grep "FAIL" $(PROBE_LEF)/moved.log
	@sed 's/USE POWER ;/USE POWER/' $(PROBE_LEF)/reference.lef > $(PROBE_LEF)/unreadable.lef
	@if python3 scripts/compare_lef_pins.py $(PROBE_LEF)/unreadable.lef $(PROBE_LEF)/reference.lef \
		> $(PROBE_LEF)/unreadable.log; then \
		echo "check-lef-pins-probe: the comparison passed a statement without its semicolon"; exit 1; fi
	@grep "FAIL .*unreadable.lef:23:" $(PROBE_LEF)/unreadable.log
	@echo "check-lef-pins-probe: an identical copy passes, a moved pin and an unreadable line fail"

ci:: check-lef-pins-probe

# Port arcs of the Liberty views against another release's (LIB_REFERENCE_DIR), corner by corner: the first entry
# of each rising table, largest value and largest change per port group.
.PHONY: compare-liberty compare-liberty-probe
compare-liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/aec_$(corner).lib) scripts/compare_liberty.py
	@if [ -z "$(LIB_REFERENCE_DIR)" ]; then echo "compare-liberty: no reference views, give LIB_REFERENCE_DIR"; exit 1; fi
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/compare_liberty.txt
	@for corner in $(VIEW_CORNERS); do \
		python3 scripts/compare_liberty.py $(VIEW_DIR)/aec_$$corner.lib $(LIB_REFERENCE_DIR)/aec_$$corner.lib \
			--show bs_valid --show syn_valid >> $(REPORTS)/compare_liberty.txt \
			|| { tail -1 $(REPORTS)/compare_liberty.txt; exit 1; }; \
		echo >> $(REPORTS)/compare_liberty.txt; \
	done
	cat $(REPORTS)/compare_liberty.txt

# The comparison must pass a Liberty file against its copy and fail a copy cut off inside a group.
PROBE_LIB := $(BUILD)/probe/lib
compare-liberty-probe:
	@rm -rf $(PROBE_LIB) && mkdir -p $(PROBE_LIB)
	@printf '%s\n' 'library (aec_SS) {' '  time_unit : "1ps";' '  cell (aec) {' '    pin(bs_valid) {' \
		'      direction : output;' '      timing() {' '        related_pin : "clk";' \
		'        timing_type : rising_edge;' '        cell_rise(template_1) {' \
		'          values("402.5,414.9", \' '                 "407.9,420.3");' '        }' '      }' '    }' \
		'  }' '}' > $(PROBE_LIB)/reference.lib
	@python3 scripts/compare_liberty.py $(PROBE_LIB)/reference.lib $(PROBE_LIB)/reference.lib > $(PROBE_LIB)/same.log \
		|| { cat $(PROBE_LIB)/same.log; echo "compare-liberty-probe: the comparison failed an identical copy"; exit 1; }
	@head -n 12 $(PROBE_LIB)/reference.lib > $(PROBE_LIB)/truncated.lib
	@if python3 scripts/compare_liberty.py $(PROBE_LIB)/truncated.lib $(PROBE_LIB)/reference.lib \
		> $(PROBE_LIB)/truncated.log; then \
		echo "compare-liberty-probe: the comparison passed a truncated file"; exit 1; fi
	@grep "FAIL .*truncated.lib" $(PROBE_LIB)/truncated.log
	@echo "compare-liberty-probe: an identical copy passes, a truncated file fails"

ci:: compare-liberty-probe

# Figures for the integration notes: clock insertion and skew, hold at the ports, scan chains, die and pins. Each
# corner is timed in a session of its own on its view's parasitics, and the layout figures come with SS.
integration-figures: $(REPORTS)/integration_figures.txt
$(LOGS)/integration_%.log: $(BUILD)/final/aec_final.def $(VIEW_DIR)/aec_%.spef scripts/integration_figures.tcl \
		scripts/clock_report.tcl
	@mkdir -p $(@D)
	DEF=$< SPEF=$(VIEW_DIR)/aec_$*.spef CORNER=$* $(if $(filter SS,$*),LAYOUT=1) \
		openroad -no_init -threads $(VIEW_THREADS) -exit scripts/integration_figures.tcl > $@.part 2>&1 \
		|| { tail -20 $@.part; exit 1; }
	mv $@.part $@
$(REPORTS)/integration_figures.txt: $(foreach corner,$(VIEW_CORNERS),$(LOGS)/integration_$(corner).log) \
		scripts/integration_report.py
	@mkdir -p $(@D)
	python3 scripts/integration_report.py --def $(BUILD)/final/aec_final.def --corners "$(VIEW_CORNERS)" \
		$(filter %.log,$^) > $@.part && mv $@.part $@
	cat $@

# Project checks
check-macros: $(BUILD)/synth/aec_synth.v
	python3 scripts/check_macros.py $(BUILD)/synth/aec_synth.v \
		$(wildcard $(BUILD)/detail_place.v $(BUILD)/final/aec_final.v $(BUILD)/final/aec_final.gds)

# The project's own checks on the final layout
checks: check-outline check-vt check-macros check-scan check-clocks

# Outline and starting utilization of the floorplan
check-outline: $(BUILD)/floorplan.def
	DEF=$< openroad -no_init -exit scripts/check_outline.tcl > $(LOGS)/check_outline.log 2>&1; \
		status=$$?; grep "check outline" $(LOGS)/check_outline.log; exit $$status

# SLVT share of the final netlist
check-vt: $(BUILD)/final/aec_final.v
	python3 scripts/check_vt.py $<

# Skew and insertion delay of each clock on the final layout, at both corners, on extracted wires
# Limits (ps): skew over each clock's registers, a twentieth of the core period and a little over sign-off's
# 30 ps at port registers, and the latest insertion delay
CLOCK_LIMITS := 60 500
check-clocks: $(BUILD)/final/aec_final.def
	DEF=$< LIMITS="$(CLOCK_LIMITS)" openroad -no_init -exit scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1; \
		status=$$?; grep "^clock report" $(LOGS)/clock_report.log | grep -v " at "; exit $$status

check-withdrawn:
	@mkdir -p $(BUILD)/probe
	@printf 'module withdrawn_probe (input clk);\n  fakeregfile_128x64 u_bank (.rclk(clk));\nendmodule\n' \
		> $(BUILD)/probe/withdrawn.v
	@if python3 scripts/check_macros.py $(BUILD)/probe/withdrawn.v; then \
		echo "check-withdrawn: the macro check passed a netlist that names fakeregfile_128x64"; exit 1; fi
	@$(MAKE) --no-print-directory link-withdrawn

# Cells per unit of the synthesized netlist, the table of the specification's section Size
.PHONY: unit-cells check-unit-cells
unit-cells: $(BUILD)/synth/aec_synth.v
	python3 scripts/unit_cells.py $<

# The count must refuse a netlist cut off inside an instance
check-unit-cells:
	@mkdir -p $(BUILD)/probe
	@printf 'module aec (clk);\n  input clk;\n  DFFHQNx1_ASAP7_75t_L \\intake.now_q[0]$$_DFF_P_  (\n    .CLK(clk),\n' \
		> $(BUILD)/probe/truncated.v
	@if python3 scripts/unit_cells.py $(BUILD)/probe/truncated.v; then \
		echo "check-unit-cells: the count passed a truncated netlist"; exit 1; fi
	@echo "check-unit-cells: the truncated netlist is refused"

# Cells by kind of the synthesized netlist, and of the final netlist once it is built
.PHONY: cell-kinds check-cell-kinds
cell-kinds: $(BUILD)/synth/aec_synth.v
	python3 scripts/cell_kinds.py $< $(wildcard $(BUILD)/final/aec_final.v)

# The kind count must refuse a netlist cut off inside an instance
check-cell-kinds:
	@mkdir -p $(BUILD)/probe
	@printf 'module aec (clk);\n  input clk;\n  DFFHQNx1_ASAP7_75t_L \\intake.now_q[0]$$_DFF_P_  (\n    .CLK(clk),\n' \
		> $(BUILD)/probe/truncated_kinds.v
	@if python3 scripts/cell_kinds.py $(BUILD)/probe/truncated_kinds.v; then \
		echo "check-cell-kinds: the kind count passed a truncated netlist"; exit 1; fi
	@echo "check-cell-kinds: the truncated netlist is refused"

# Output inverters of the synthesized netlist by what they drive
.PHONY: output-inverters check-output-inverters
output-inverters: $(BUILD)/synth/aec_synth.v
	python3 scripts/output_inverters.py $<

# The classification must refuse a netlist cut off inside an instance
check-output-inverters:
	@mkdir -p $(BUILD)/probe
	@printf 'module aec (clk);\n  input clk;\n  DFFHQNx1_ASAP7_75t_L \\intake.now_q[0]$$_DFF_P_  (\n    .CLK(clk),\n' \
		> $(BUILD)/probe/truncated_inverters.v
	@if python3 scripts/output_inverters.py $(BUILD)/probe/truncated_inverters.v \
		> $(BUILD)/probe/output_inverters.log 2>&1; then \
		echo "check-output-inverters: the classification passed a truncated netlist"; exit 1; fi
	@grep "^FAIL" $(BUILD)/probe/output_inverters.log
	@echo "check-output-inverters: the truncated netlist is refused"

# The load rates must refuse a netlist cut off inside an instance, a dump cut off inside a line and a dump that
# ends before the run did
.PHONY: check-load-rates check-load-rates-dump
check-load-rates:
	@mkdir -p $(BUILD)/probe
	@printf 'module aec (clk);\n  input clk;\n  DFFHQNx1_ASAP7_75t_L \\intake.now_q[0]$$_DFF_P_  (\n    .CLK(clk),\n' \
		> $(BUILD)/probe/truncated.v
	@printf '$$timescale 1ps $$end\n' > $(BUILD)/probe/empty.vcd
	@if python3 scripts/load_rates.py --netlist $(BUILD)/probe/truncated.v --dump $(BUILD)/probe/empty.vcd \
		> $(BUILD)/probe/load_rates.log 2>&1; then \
		echo "check-load-rates: the load rates passed a truncated netlist"; exit 1; fi
	@grep "^FAIL netlist" $(BUILD)/probe/load_rates.log
	@echo "check-load-rates: the truncated netlist is refused"

check-load-rates-dump: $(LOAD_NETLIST) $(ACTIVITY_DUMP)
	@mkdir -p $(BUILD)/probe
	@head -c $$(( $$(stat -c %s $(ACTIVITY_DUMP)) / 2 )) $(ACTIVITY_DUMP) > $(BUILD)/probe/cut.vcd
	@if python3 scripts/load_rates.py --netlist $(LOAD_NETLIST) --dump $(BUILD)/probe/cut.vcd \
		> $(BUILD)/probe/load_rates.log 2>&1; then \
		echo "check-load-rates-dump: the load rates passed a dump cut inside a line"; exit 1; fi
	@grep "^FAIL dump" $(BUILD)/probe/load_rates.log
	@head -n $$(( $$(wc -l < $(ACTIVITY_DUMP)) / 2 )) $(ACTIVITY_DUMP) > $(BUILD)/probe/cut.vcd
	@if python3 scripts/load_rates.py --netlist $(LOAD_NETLIST) --dump $(BUILD)/probe/cut.vcd \
		--log $(ACTIVITY_DIR)/run.$(ACTIVITY_TEST).log > $(BUILD)/probe/load_rates.log 2>&1; then \
		echo "check-load-rates-dump: the load rates passed a dump that ends before the run"; exit 1; fi
	@grep "^FAIL dump" $(BUILD)/probe/load_rates.log
	@echo "check-load-rates-dump: both cut dumps are refused"

# The specification's table of load-enabled groups, from release 1.0's load rates (make load-rates on the
# netlist of 0ec9287) and hold report (make gate-hold on its routed layout), with the decisions of
# doc/clock_gate_plan.csv
.PHONY: group-table check-group-table
GROUP_RATES ?= $(ACTIVITY_DIR)/load_rates.csv
GROUP_HOLD ?= $(REPORTS)/gate_hold.txt
group-table: $(GROUP_RATES) $(GROUP_HOLD) doc/clock_gate_plan.csv scripts/group_table.py
	python3 scripts/group_table.py --rates $(GROUP_RATES) --hold $(GROUP_HOLD) --plan doc/clock_gate_plan.csv \
		--source "the load rates of release 1.0's netlist and workload run and the hold report of its routed layout (make group-table)" \
		> doc/clock_gate_groups.rst.part && mv doc/clock_gate_groups.rst.part doc/clock_gate_groups.rst

# The table must refuse a group that no decision matches
check-group-table:
	@mkdir -p $(BUILD)/probe
	@printf 'group,with enable,flops,load rate,measured,feedback cells\nintake.probe_q,1,1,0.5,condition,1\n' \
		> $(BUILD)/probe/rates.csv
	@printf 'gate hold: intake.probe_q[]  1  9.0  2.0  0  0  1\n' > $(BUILD)/probe/hold.txt
	@if python3 scripts/group_table.py --rates $(BUILD)/probe/rates.csv --hold $(BUILD)/probe/hold.txt \
		--plan doc/clock_gate_plan.csv --source probe > $(BUILD)/probe/group_table.log 2>&1; then \
		echo "check-group-table: the table passed a group without a decision"; exit 1; fi
	@grep "FAIL" $(BUILD)/probe/group_table.log
	@echo "check-group-table: a group without a decision is refused"

check-floorplan: $(BUILD)/floorplan.def $(BUILD)/detail_place.def
	DEF=$(BUILD)/floorplan.def openroad -no_init -exit scripts/check_outline.tcl > $(LOGS)/check_outline.log 2>&1 \
		|| { grep "check outline" $(LOGS)/check_outline.log; exit 1; }
	grep "check outline" $(LOGS)/check_outline.log
	DEF=$(BUILD)/detail_place.def openroad -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| { grep "check floorplan" $(LOGS)/check_floorplan.log; exit 1; }
	grep "check floorplan" $(LOGS)/check_floorplan.log

# Sign-off from a clean checkout: every stage of release 1.1 to GDS, the sign-off command in both modes at every
# corner, the project's own checks and the hand-off views; then the release 1.2 ECO on that database and its own
# sign-off (eco/eco.mk); then the 900 MHz grade from synthesis to GDS and its sign-off (grade900/grade.mk); then
# release 1.5's metal-only change on the grade's base and its sign-off (grade900_eco1/eco.mk); then release 1.6,
# the grade's respin, from synthesis to GDS, its sign-off and own checks (grade900_respin/respin.mk). Its failures
# are the next work.
signoff: $(BUILD)/final/aec_final.gds
	signoff run signoff/aec.toml --out build/signoff/full > $(LOGS)/signoff.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(LOGS)/signoff.log; \
		$(MAKE) --no-print-directory checks views || status=1; \
		$(MAKE) --no-print-directory eco1-signoff || status=1; \
		$(MAKE) --no-print-directory grade900-signoff || status=1; \
		$(MAKE) --no-print-directory grade900-eco1-signoff || status=1; \
		$(MAKE) --no-print-directory grade900-respin-signoff || status=1; exit $$status

# Slack and electrical rules alone, between layouts
signoff-se: $(BUILD)/final/aec_final.gds
	signoff run signoff/aec.toml --only slack,electrical --out build/signoff/se

SIGNOFF_CONFIG ?= signoff/aec.toml
early: $(BUILD)/detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/detail_place.def --out $(BUILD)/early

picture: doc/layout.png

# OpenROAD draws no standard cells at 1,000 pixels across the die, so the picture is drawn at 3,000 and shrunk.
doc/layout.png: $(BUILD)/final/aec_final.def flow/picture.tcl scripts/shrink_png.py
	DEF=$(BUILD)/final/aec_final.def IMAGE=$(BUILD)/layout_large.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 scripts/shrink_png.py $(BUILD)/layout_large.png $@ 3

# Continuous integration: the flow through global placement with its checks, equivalence, the early sign-off
# run and the floorplan check on the placed design. Other makefiles add their own prerequisites to ci.
ci:: flow-ci equivalence early check-floorplan check-macros check-withdrawn

-include tb/bench.mk
-include tools/sim.mk
-include tests/tests.mk
-include eco/eco.mk
-include tools/eco.mk
-include grade900/grade.mk
-include grade900_eco1/eco.mk
-include grade900_eco1/masks.mk
-include tools/eco900.mk
-include grade900_respin/respin.mk
-include tools/respin.mk
