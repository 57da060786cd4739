# Testbench runs in Verilator

BENCH_DIR ?= build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/bench
BENCH_TIMEOUT ?= 60
BENCH_THREADS ?= 4
PERIOD_NS ?= 1.25

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := $(wildcard sim/*.sv)
TB_TOP ?= tb/aec_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MODELS) $(TB_TOP)
BENCH_INCLUDES := tb/aec_tb_tasks.svh tb/aec_tb_runs.svh

BENCH_TESTS := workload latency random boundary words errors single stalls reset_core reset_cfg csr uneven

TEST ?= workload
SEED ?=
# Extra plusargs for every run, such as +verilator+rand+reset+1 for an all-ones start
BENCH_PLUSARGS ?=
BENCH_ARGS = +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(PERIOD_NS) $(BENCH_PLUSARGS)

.PHONY: bench-build bench-run bench-all

bench-build: $(BENCH_BIN)

# Same options as the sign-off build, so that both see the same design
$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  -O1 -j $(BENCH_THREADS) -I. --top-module aec_tb --Mdir $(BENCH_OBJ) -o bench \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# The timeout is a second watchdog behind the bench's own cycle limit
bench-run: $(BENCH_BIN)
	@timeout $(BENCH_TIMEOUT) $(BENCH_BIN) +verilator+seed+1 $(BENCH_ARGS) > $(BENCH_DIR)/run.$(TEST).log 2>&1; \
	  echo "exit $$?" >> $(BENCH_DIR)/run.$(TEST).log; \
	  grep -E "^(ERROR|NOTE|FIGURE|BENCH)|bins per cycle|latency:" $(BENCH_DIR)/run.$(TEST).log | head -40; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/run.$(TEST).log

bench-all: $(BENCH_BIN)
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) +verilator+seed+1 +test=$$test +period_ns=$(PERIOD_NS) $(BENCH_PLUSARGS) > $(BENCH_DIR)/run.$$test.log 2>&1; \
	  verdict=`grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/run.$$test.log | tail -1`; \
	  seconds=`sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/run.$$test.log`; \
	  printf "%-12s %-40s %s s\n" $$test "$${verdict:-no verdict}" "$$seconds"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Value dump of the workload run, the activity behind the load rates of the register groups. The locked
# testbench runs inside a wrapper that only adds the dump, so the run is the one that the sign-off bench sees.
ACTIVITY_DIR := $(BENCH_DIR)/activity
ACTIVITY_BIN := $(ACTIVITY_DIR)/obj/bench
ACTIVITY_TEST ?= workload
ACTIVITY_DUMP := $(ACTIVITY_DIR)/$(ACTIVITY_TEST).vcd

.PHONY: activity

activity: $(ACTIVITY_DUMP)

$(ACTIVITY_BIN): $(BENCH_SOURCES) $(BENCH_INCLUDES) tb/aec_activity_tb.sv
	@mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --trace \
	  -O1 -j $(BENCH_THREADS) -I. --top-module aec_activity_tb --Mdir $(ACTIVITY_DIR)/obj -o bench \
	  $(BENCH_SOURCES) tb/aec_activity_tb.sv > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -30 $(ACTIVITY_DIR)/build.log; exit 1; }

$(ACTIVITY_DUMP): $(ACTIVITY_BIN)
	@timeout $(BENCH_TIMEOUT) $(ACTIVITY_BIN) +verilator+seed+1 +test=$(ACTIVITY_TEST) +period_ns=$(PERIOD_NS) \
	  +dump=$@.part > $(ACTIVITY_DIR)/run.$(ACTIVITY_TEST).log 2>&1; \
	  grep -q "^BENCH PASS" $(ACTIVITY_DIR)/run.$(ACTIVITY_TEST).log || { tail -20 $(ACTIVITY_DIR)/run.$(ACTIVITY_TEST).log; exit 1; }
	mv $@.part $@

# Load rate, size and feedback cost of every load-enabled register group, from the synthesized netlist and the
# dump. The whole run after reset is counted, since the power analysis takes the workload run with no window.
LOAD_NETLIST ?= $(BUILD)/synth/aec_synth.v
LOAD_RATES := $(ACTIVITY_DIR)/load_rates

.PHONY: load-rates

load-rates: $(LOAD_NETLIST) $(ACTIVITY_DUMP) scripts/load_rates.py
	python3 scripts/load_rates.py --netlist $(LOAD_NETLIST) --dump $(ACTIVITY_DUMP) \
	  --log $(ACTIVITY_DIR)/run.$(ACTIVITY_TEST).log --csv $(LOAD_RATES).csv > $(LOAD_RATES).rst
	cat $(LOAD_RATES).rst

# RTL assertions seen to fire on a bad input. Each unit bench also runs without the bad input and must pass.
UNIT_DIR := $(BENCH_DIR)/unit
UNIT_OPTIONS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -O1 -j $(BENCH_THREADS)

.PHONY: check-unpack-assertion check-ctx-store-assertion

$(UNIT_DIR)/unpack/obj/bench: tb/unit/unpack_measure_tb.sv rtl/aec_unpack.sv rtl/aec_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(UNIT_DIR)/unpack
	verilator $(UNIT_OPTIONS) --top-module unpack_measure_tb --Mdir $(@D) -o bench $^ \
	  > $(UNIT_DIR)/unpack/build.log 2>&1 || { tail -20 $(UNIT_DIR)/unpack/build.log; exit 1; }

$(UNIT_DIR)/ctx_store/obj/bench: tb/unit/ctx_store_reset_tb.sv rtl/aec_ctx_store.sv rtl/aec_ctx_ram.sv rtl/aec_clock_gate.sv \
		sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(UNIT_DIR)/ctx_store
	verilator $(UNIT_OPTIONS) --top-module ctx_store_reset_tb --Mdir $(@D) -o bench $^ \
	  > $(UNIT_DIR)/ctx_store/build.log 2>&1 || { tail -20 $(UNIT_DIR)/ctx_store/build.log; exit 1; }

# A measured beat loaded into the second entry of an engine's beat queue
check-unpack-assertion: $(UNIT_DIR)/unpack/obj/bench
	@$< > $(UNIT_DIR)/unpack/good.log 2>&1 && grep -q "^PASS" $(UNIT_DIR)/unpack/good.log || { tail -5 $(UNIT_DIR)/unpack/good.log; exit 1; }
	@if $< +bad > $(UNIT_DIR)/unpack/bad.log 2>&1; then \
		echo "check-unpack-assertion: a measured beat entered the second queue entry unseen"; exit 1; fi
	@grep -m1 "Assertion failed.*measured beat loaded into the second queue entry" $(UNIT_DIR)/unpack/bad.log

# From an all-ones start, bad bins before the first reset pass unchecked and one after it fails
check-ctx-store-assertion: $(UNIT_DIR)/ctx_store/obj/bench
	@$< +verilator+rand+reset+1 > $(UNIT_DIR)/ctx_store/good.log 2>&1 && grep -q "^PASS" $(UNIT_DIR)/ctx_store/good.log || { tail -5 $(UNIT_DIR)/ctx_store/good.log; exit 1; }
	@if $< +verilator+rand+reset+1 +bad > $(UNIT_DIR)/ctx_store/bad.log 2>&1; then \
		echo "check-ctx-store-assertion: a bin broke the patch end rule after reset unseen"; exit 1; fi
	@grep -m1 "Assertion failed.*patch end flag does not match" $(UNIT_DIR)/ctx_store/bad.log

ci:: check-unpack-assertion check-ctx-store-assertion

# Port runs beyond the top-level testbench, each passing on the RTL
PORT_TESTS := outside queued_measure tag_reuse context_reuse
PORT_BIN := $(UNIT_DIR)/ports/obj/bench

.PHONY: check-ports

$(PORT_BIN): tb/unit/aec_ports_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	@mkdir -p $(UNIT_DIR)/ports
	verilator $(UNIT_OPTIONS) --timescale 1ns/1ps -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module aec_ports_tb \
	  --Mdir $(@D) -o bench $(BENCH_RTL) $(BENCH_MODELS) tb/unit/aec_ports_tb.sv \
	  > $(UNIT_DIR)/ports/build.log 2>&1 || { tail -20 $(UNIT_DIR)/ports/build.log; exit 1; }

# Every run starts from all ones and judges only what follows the first reset
check-ports: $(PORT_BIN)
	@status=0; \
	for test in $(PORT_TESTS); do \
	  timeout 120 $(PORT_BIN) +verilator+seed+1 +verilator+rand+reset+1 +test=$$test > $(UNIT_DIR)/ports/$$test.log 2>&1; \
	  grep -q "^PASS $$test" $(UNIT_DIR)/ports/$$test.log || { grep -m5 "^FAIL\|Error" $(UNIT_DIR)/ports/$$test.log; status=1; }; \
	  grep -m1 "^PASS" $(UNIT_DIR)/ports/$$test.log; \
	done; \
	exit $$status

ci:: check-ports

# Merge and CSR unit benches. Each ends on a PASS or FAIL line with its error count and exits non-zero on a
# failure or at its cycle limit. The probes build each bench against a copy of its unit with one bit inverted.
UNIT_BUILD := build/unit
MERGE_SOURCES := rtl/aec_merge.sv rtl/aec_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv
CSR_SOURCES := rtl/aec_csr.sv rtl/aec_monitor.sv rtl/aec_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv

# $(call unit_bench,TOP,FOLDER,SOURCES)
unit_bench = mkdir -p $2 && verilator $(UNIT_OPTIONS) --top-module $1 --Mdir $2/obj -o bench $3 \
	> $2/build.log 2>&1 || { tail -20 $2/build.log; exit 1; }

.PHONY: check-merge-unit check-merge-unit-probe check-csr-unit check-csr-unit-probe

$(UNIT_BUILD)/merge/obj/bench: tb/unit/merge_tb.sv $(MERGE_SOURCES)
	@$(call unit_bench,merge_tb,$(UNIT_BUILD)/merge,$^)

$(UNIT_BUILD)/csr/obj/bench: tb/unit/csr_tb.sv $(CSR_SOURCES)
	@$(call unit_bench,csr_tb,$(UNIT_BUILD)/csr,$^)

check-merge-unit: $(UNIT_BUILD)/merge/obj/bench
	@timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/merge/run.log 2>&1; status=$$?; \
	  grep -m5 "^ERROR" $(UNIT_BUILD)/merge/run.log; \
	  grep -m1 "PASS merge\|FAIL merge" $(UNIT_BUILD)/merge/run.log || tail -5 $(UNIT_BUILD)/merge/run.log; \
	  test $$status -eq 0 && grep -q "^PASS merge: 0 errors" $(UNIT_BUILD)/merge/run.log

check-csr-unit: $(UNIT_BUILD)/csr/obj/bench
	@timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/csr/run.log 2>&1; status=$$?; \
	  grep -m5 "^ERROR" $(UNIT_BUILD)/csr/run.log; \
	  grep -m1 "PASS csr\|FAIL csr" $(UNIT_BUILD)/csr/run.log || tail -5 $(UNIT_BUILD)/csr/run.log; \
	  test $$status -eq 0 && grep -q "^PASS csr: 0 errors" $(UNIT_BUILD)/csr/run.log

# Planted faults: bs_last leaves the merge inverted, and the CSR stores the inverse of a written CTU bit
$(UNIT_BUILD)/merge_probe/aec_merge.sv: rtl/aec_merge.sv
	@mkdir -p $(@D)
	sed 's/^  assign bs_last = output_last;/  assign bs_last = ~output_last;/' $< > $@
	@! cmp -s $< $@ || { echo "$@: the line to invert was not found"; rm $@; exit 1; }

$(UNIT_BUILD)/csr_probe/aec_csr.sv: rtl/aec_csr.sv
	@mkdir -p $(@D)
	sed 's/^  assign ctu_merged = write_strobe_q\[0\] ? write_data_q\[0\] : ctu_q;/  assign ctu_merged = write_strobe_q[0] ? ~write_data_q[0] : ctu_q;/' $< > $@
	@! cmp -s $< $@ || { echo "$@: the line to invert was not found"; rm $@; exit 1; }

$(UNIT_BUILD)/merge_probe/obj/bench: tb/unit/merge_tb.sv $(UNIT_BUILD)/merge_probe/aec_merge.sv $(filter-out rtl/aec_merge.sv,$(MERGE_SOURCES))
	@$(call unit_bench,merge_tb,$(UNIT_BUILD)/merge_probe,$^)

$(UNIT_BUILD)/csr_probe/obj/bench: tb/unit/csr_tb.sv $(UNIT_BUILD)/csr_probe/aec_csr.sv $(filter-out rtl/aec_csr.sv,$(CSR_SOURCES))
	@$(call unit_bench,csr_tb,$(UNIT_BUILD)/csr_probe,$^)

check-merge-unit-probe: $(UNIT_BUILD)/merge_probe/obj/bench
	@if timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/merge_probe/run.log 2>&1; then \
		echo "check-merge-unit-probe: the bench passed a merge with bs_last inverted"; exit 1; fi
	@grep -m1 "FAIL merge: [1-9][0-9]* errors" $(UNIT_BUILD)/merge_probe/run.log \
		|| { tail -5 $(UNIT_BUILD)/merge_probe/run.log; echo "check-merge-unit-probe: no FAIL line with an error count"; exit 1; }

check-csr-unit-probe: $(UNIT_BUILD)/csr_probe/obj/bench
	@if timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/csr_probe/run.log 2>&1; then \
		echo "check-csr-unit-probe: the bench passed a CSR that inverts a written CTU bit"; exit 1; fi
	@grep -m1 "FAIL csr: [1-9][0-9]* errors" $(UNIT_BUILD)/csr_probe/run.log \
		|| { tail -5 $(UNIT_BUILD)/csr_probe/run.log; echo "check-csr-unit-probe: no FAIL line with an error count"; exit 1; }

ci:: check-merge-unit check-merge-unit-probe check-csr-unit check-csr-unit-probe

# Intake and top-level reset unit benches, in the same form: a PASS or FAIL line with the error count, a non-zero
# exit on a failure or at the cycle limit, and a probe that requires the failure on a copy with one bit changed.
INTAKE_SOURCES := rtl/aec_intake.sv rtl/aec_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv
RESET_OPTIONS := --timescale 1ns/1ps -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT

.PHONY: check-intake-unit check-intake-unit-probe check-reset-unit check-reset-unit-probe

$(UNIT_BUILD)/intake/obj/bench: tb/unit/intake_tb.sv $(INTAKE_SOURCES)
	@$(call unit_bench,intake_tb,$(UNIT_BUILD)/intake,$^)

$(UNIT_BUILD)/reset/obj/bench: tb/unit/reset_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	@$(call unit_bench,reset_tb $(RESET_OPTIONS),$(UNIT_BUILD)/reset,$(BENCH_RTL) $(BENCH_MODELS) tb/unit/reset_tb.sv)

check-intake-unit: $(UNIT_BUILD)/intake/obj/bench
	@timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/intake/run.log 2>&1; status=$$?; \
	  grep -m5 "^ERROR" $(UNIT_BUILD)/intake/run.log; \
	  grep -m1 "PASS intake\|FAIL intake" $(UNIT_BUILD)/intake/run.log || tail -5 $(UNIT_BUILD)/intake/run.log; \
	  test $$status -eq 0 && grep -q "^PASS intake: 0 errors" $(UNIT_BUILD)/intake/run.log

check-reset-unit: $(UNIT_BUILD)/reset/obj/bench
	@timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/reset/run.log 2>&1; status=$$?; \
	  grep -m5 "^ERROR" $(UNIT_BUILD)/reset/run.log; \
	  grep -m1 "PASS reset\|FAIL reset" $(UNIT_BUILD)/reset/run.log || tail -5 $(UNIT_BUILD)/reset/run.log; \
	  test $$status -eq 0 && grep -q "^PASS reset: 0 errors" $(UNIT_BUILD)/reset/run.log

# Planted faults: the intake offers syn_next inverted, and the reset synchronizer gives the handshake warning one
# stage late
$(UNIT_BUILD)/intake_probe/aec_intake.sv: rtl/aec_intake.sv
	@mkdir -p $(@D)
	sed 's/^  assign syn_next = next_q;/  assign syn_next = ~next_q;/' $< > $@
	@! cmp -s $< $@ || { echo "$@: the line to change was not found"; rm $@; exit 1; }

$(UNIT_BUILD)/reset_probe/aec_reset_sync.sv: rtl/aec_reset_sync.sv
	@mkdir -p $(@D)
	sed 's/^  assign warning_n = test_mode ? port_reset_n : stage\[1\];/  assign warning_n = test_mode ? port_reset_n : stage[2];/' $< > $@
	@! cmp -s $< $@ || { echo "$@: the line to change was not found"; rm $@; exit 1; }

$(UNIT_BUILD)/intake_probe/obj/bench: tb/unit/intake_tb.sv $(UNIT_BUILD)/intake_probe/aec_intake.sv \
		$(filter-out rtl/aec_intake.sv,$(INTAKE_SOURCES))
	@$(call unit_bench,intake_tb,$(UNIT_BUILD)/intake_probe,$^)

$(UNIT_BUILD)/reset_probe/obj/bench: tb/unit/reset_tb.sv $(UNIT_BUILD)/reset_probe/aec_reset_sync.sv \
		$(filter-out rtl/aec_reset_sync.sv,$(BENCH_RTL)) $(BENCH_MODELS)
	@$(call unit_bench,reset_tb $(RESET_OPTIONS),$(UNIT_BUILD)/reset_probe,$(UNIT_BUILD)/reset_probe/aec_reset_sync.sv \
		$(filter-out rtl/aec_reset_sync.sv,$(BENCH_RTL)) $(BENCH_MODELS) tb/unit/reset_tb.sv)

check-intake-unit-probe: $(UNIT_BUILD)/intake_probe/obj/bench
	@if timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/intake_probe/run.log 2>&1; then \
		echo "check-intake-unit-probe: the bench passed an intake with syn_next inverted"; exit 1; fi
	@grep -m1 "FAIL intake: [1-9][0-9]* errors" $(UNIT_BUILD)/intake_probe/run.log \
		|| { tail -5 $(UNIT_BUILD)/intake_probe/run.log; echo "check-intake-unit-probe: no FAIL line with an error count"; exit 1; }

check-reset-unit-probe: $(UNIT_BUILD)/reset_probe/obj/bench
	@if timeout 60 $< +verilator+seed+1 > $(UNIT_BUILD)/reset_probe/run.log 2>&1; then \
		echo "check-reset-unit-probe: the bench passed a reset warning one stage late"; exit 1; fi
	@grep -m1 "FAIL reset: [1-9][0-9]* errors" $(UNIT_BUILD)/reset_probe/run.log \
		|| { tail -5 $(UNIT_BUILD)/reset_probe/run.log; echo "check-reset-unit-probe: no FAIL line with an error count"; exit 1; }

ci:: check-intake-unit check-intake-unit-probe check-reset-unit check-reset-unit-probe
