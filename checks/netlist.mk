# NETLIST SIMULATIONS
NETLIST ?= $(FINAL_RESULTS)/6_final.v
SCAN_SUMMARY ?= $(REPORTS)/scan_chains.txt
SCAN_ORDER ?= $(REPORTS)/scan_chain_order.txt
NETSIM_DIR ?= $(BUILD_DIR)/netsim
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_CELLS = $(NETSIM_DIR)/cells.v
SRAM_MODELS = tb/macros/fakeram_256x128.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv
NETLIST_FILES = $(NETLIST_CELLS) $(SRAM_MODELS) $(NETLIST)

.PHONY: scan-sim xreset-sim netlist-sims

netlist-sims: scan-sim xreset-sim

# The kit models its cells at RVT only, and the netlist mixes LVT and SLVT. Every
# model is copied under each Vt suffix, and the state tables, which each model
# file repeats, are kept once. dff.v is left out, since it defines the DFFHQN
# cells a second time.
$(NETLIST_CELLS): $(wildcard $(CELL_MODELS)/*.v)
	mkdir -p $(@D)
	{ awk '/^primitive/ {p = 1; keep = !($$2 in seen); seen[$$2] = 1} p && keep {print} /^endprimitive/ {p = 0}' \
	    $(CELL_MODELS)/asap7sc7p5t_*.v; \
	  for vt in R L SL; do \
	    awk '/^primitive/ {p = 1} !p {print} /^endprimitive/ {p = 0}' $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g"; \
	  done; } > $@

# SCAN SHIFT
scan-sim: $(NETLIST_FILES) tb/tsr_scan_tb.sv tb/tsr_netlist_dut.svh
	mkdir -p $(NETSIM_DIR)
	$(call netlist-sim,tsr_scan_tb,$(NETLIST_FILES) tb/tsr_scan_tb.sv,$(BENCH_DEFINES)) \
	  +chain_summary=$(SCAN_SUMMARY) +chain_order=$(SCAN_ORDER) > $(NETSIM_DIR)/scan.log 2>&1; \
	  status=$$?; \
	  sed -n '/^chain \(clock\|[0-9]\)/p; /^ *[0-9]* *p\?clk /p; /^fault/p; /^SCAN/p' $(NETSIM_DIR)/scan.log; \
	  test $$status -eq 0 && tail -n 1 $(NETSIM_DIR)/scan.log | grep -q '^SCAN PASS' \
	  || { echo "scan-sim failed, see $(NETSIM_DIR)/scan.log"; exit 1; }

# FOUR-STATE RESET
xreset-sim: $(NETLIST_FILES) tb/tsr_xreset_tb.sv tb/tsr_netlist_dut.svh
	mkdir -p $(NETSIM_DIR)
	$(call netlist-sim,tsr_xreset_tb,$(NETLIST_FILES) tb/tsr_xreset_tb.sv,$(BENCH_DEFINES)) $(BENCH_PERIOD) > $(NETSIM_DIR)/xreset.log 2>&1; \
	  status=$$?; \
	  sed -n '/^STATUS/p; /^output/,/^XRESET/p' $(NETSIM_DIR)/xreset.log; \
	  test $$status -eq 0 && tail -n 1 $(NETSIM_DIR)/xreset.log | grep -q '^XRESET PASS' \
	  || { echo "xreset-sim failed, see $(NETSIM_DIR)/xreset.log"; exit 1; }
