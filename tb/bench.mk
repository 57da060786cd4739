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
BENCH_ARGS = +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(PERIOD_NS)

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
	  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) +verilator+seed+1 +test=$$test +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/run.$$test.log 2>&1; \
	  verdict=`grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/run.$$test.log | tail -1`; \
	  seconds=`sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/run.$$test.log`; \
	  printf "%-12s %-40s %s s\n" $$test "$${verdict:-no verdict}" "$$seconds"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status
