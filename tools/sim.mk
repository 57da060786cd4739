# Testbench runs in Poppy, four-state

SIM_DIR ?= build/bench/poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900
PERIOD_NS ?= 1.25

SIM_DESIGN ?= design.json
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
XCHECK_TB ?= tb
SIM_MODELS := $(wildcard sim/*.sv)
SIM_TESTS := workload latency random boundary words errors single stalls reset_core reset_cfg csr uneven

TEST ?= workload
SEED ?=

.PHONY: sim-run sim-all sim-xcheck

$(SIM_DIR)/bench.f: design.json
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps +incdir+. $(SIM_RTL) $(SIM_MODELS) tb/aec_tb.sv > $@

$(SIM_DIR)/xcheck.f: $(SIM_DESIGN) tools/sim.mk
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_RTL) $(SIM_MODELS) $(XCHECK_TB)/aec_gate_xcheck.sv $(XCHECK_TB)/aec_xcheck_tb.sv > $@

sim-run: $(SIM_DIR)/bench.f
	@timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_DIR)/bench.f --top aec_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/run.$(TEST).log 2>&1; \
	  echo "exit $$?" >> $(SIM_DIR)/run.$(TEST).log; \
	  grep -E "^(ERROR|NOTE|FIGURE|BENCH)|Error|latency:" $(SIM_DIR)/run.$(TEST).log | head -40; \
	  grep -q "^BENCH PASS" $(SIM_DIR)/run.$(TEST).log

sim-all: $(SIM_DIR)/bench.f
	@status=0; \
	for test in $(SIM_TESTS); do \
	  start=`date +%s`; \
	  timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_DIR)/bench.f --top aec_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    +test=$$test +period_ns=$(PERIOD_NS) > $(SIM_DIR)/run.$$test.log 2>&1; \
	  verdict=`grep -E "^BENCH (PASS|FAIL)" $(SIM_DIR)/run.$$test.log | tail -1`; \
	  printf "%-12s %-40s %s s\n" $$test "$${verdict:-no verdict}" $$((`date +%s` - start)); \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Exits non-zero when a control output is unknown after reset, or a clock gate's enable after reset has ended
sim-xcheck: $(SIM_DIR)/xcheck.f
	@timeout $(SIM_TIMEOUT) poppy sim -f $(SIM_DIR)/xcheck.f --top aec_xcheck_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	  tail -5 $(SIM_DIR)/xcheck.log; \
	  exit $$status

# The four-state check of the control outputs after reset runs in CI
ci:: sim-xcheck
