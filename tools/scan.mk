# Scan shift test in Poppy: the netlist with the kit's cell models, no timing (NETLIST, SCAN_DIR)

SCAN_NETLIST ?= $(BUILD)/final/aec_final.v
SCAN_DIR ?= $(BUILD)/scan
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: check-scan

check-scan: $(SCAN_NETLIST) tb/scan/aec_scan_tb.sv scripts/scan_models.py
	@mkdir -p $(SCAN_DIR)
	@flops=`python3 scripts/scan_models.py --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) --out $(SCAN_DIR)/cells.v \
			$(if $(SCAN_SKIP_PREFIX),--skip-prefix $(SCAN_SKIP_PREFIX))` \
		&& printf '%s\n' --timescale 1ns/1ps -nospecify $(SCAN_DIR)/cells.v sim/fakeregfile_64x64.sv \
			sim/fakeram7_256x32.sv $(SCAN_NETLIST) tb/scan/aec_scan_tb.sv > $(SCAN_DIR)/scan.f \
		&& poppy sim -f $(SCAN_DIR)/scan.f --top aec_scan_tb --threads 8 +flops=$$flops > $(SCAN_DIR)/scan.log 2>&1; \
		status=$$?; grep -E "^scan:|^ERROR" $(SCAN_DIR)/scan.log | head -40; \
		grep -q "^scan: PASS" $(SCAN_DIR)/scan.log && exit $$status; exit 1
