# Scan shift flush of a netlist in the four-state simulator
#   make -f tools/scan_sim.mk scan-sim-run SCAN_NETLIST=... SCAN_LENGTHS=...

SCAN_DIR ?= build/scan_sim
SCAN_THREADS ?= 4
SCAN_NETLIST ?= build/flow/14_final.v
SCAN_LENGTHS ?= $(SCAN_DIR)/chain_lengths.args
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SRAM_MODELS = $(wildcard tb/sram/*.v)

SIMULATOR = poppy sim -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(SCAN_DIR)/sim-cache

.PHONY: scan-sim-run

# The kit's models carry RVT names only. Flop outputs get 20 ps so that a zero-delay clock tree
# of uneven depth can never race a flop's new value into the next flop of its chain.
$(SCAN_DIR)/cell_wrappers.v: scripts/cell_wrappers.py $(KIT_MODELS)
	mkdir -p $(SCAN_DIR)
	python3 scripts/cell_wrappers.py --suffix L --suffix SL --flop-delay-ns 0.02 --out $@ $(KIT_MODELS)

scan-sim-run: $(SCAN_DIR)/cell_wrappers.v
	$(SIMULATOR) --top scan_shift_tb tb/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODELS) \
	    $(SCAN_DIR)/cell_wrappers.v $(KIT_MODELS) -f $(SCAN_LENGTHS)
