# Testbench builds and runs: Verilator as sign-off builds it, and the four-state simulator
#   make -f tools/bench.mk bench-verilator
#   make -f tools/bench.mk bench-verilator-run PLUSARGS="+test=workload +period_ns=0.714"
#   make -f tools/bench.mk bench-sim-run PLUSARGS="..."
#   make -f tools/bench.mk xcheck-sim-run PLUSARGS="..."
# Another copy of the RTL and bench builds apart with BENCH_DIR, BENCH_RTL and BENCH_TB.

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 2
BENCH_RTL ?= $(wildcard rtl/*.v)
BENCH_TB ?= tb/remosaic_tb.sv
BENCH_MODELS = tb/kit_cells.v $(wildcard tb/sram/*.v)
PLUSARGS ?=

VERILATOR = verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS)
SIMULATOR = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/sim-cache

.PHONY: bench-verilator bench-verilator-run bench-sim-run xcheck-sim-run

bench-verilator: $(BENCH_DIR)/verilator/remosaic_tb

$(BENCH_DIR)/verilator/remosaic_tb: $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS)
	$(VERILATOR) --top-module remosaic_tb -Mdir $(BENCH_DIR)/verilator -o remosaic_tb $^

bench-verilator-run: $(BENCH_DIR)/verilator/remosaic_tb
	$(BENCH_DIR)/verilator/remosaic_tb $(PLUSARGS)

bench-sim-run:
	$(SIMULATOR) --top remosaic_tb $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) $(PLUSARGS)

xcheck-sim-run:
	$(SIMULATOR) --top remosaic_xcheck_tb tb/remosaic_xcheck_tb.sv $(BENCH_RTL) $(BENCH_MODELS) $(PLUSARGS)
