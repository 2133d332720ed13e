# Checks for the survivors of the mutant draws on the bypass copy (tests/cases/mutants/checks.tsv):
# the counter saturation bench, the mutant proofs and the bench in the four-state simulator

.PHONY: counters-bench bypass-counters-bench mutant-proofs bypass-bench-four-state

COUNTERS = build/counters
COUNTERS_MODELS = tb/kit_cells.v $(wildcard tb/sram/*.v)

# Saturation of the short-line counter: 8 frames of 8200 one-sample lines, about 6.4 million cycles.
# It runs outside sign-off, whose bench runs must stay within 10 s each.
counters-bench: $(COUNTERS)/rtl/counters_tb
	$< | tee $(COUNTERS)/rtl/counters.log | grep -v '^- '
	@tail -n 20 $(COUNTERS)/rtl/counters.log | grep -q '^BENCH PASS'

bypass-counters-bench: $(COUNTERS)/bypass/counters_tb
	$< | tee $(COUNTERS)/bypass/counters.log | grep -v '^- '
	@tail -n 20 $(COUNTERS)/bypass/counters.log | grep -q '^BENCH PASS'

$(COUNTERS)/rtl/counters_tb: tb/counters_tb.sv $(RTL) $(COUNTERS_MODELS)
	mkdir -p $(COUNTERS)
	verilator --binary --timing -Wno-fatal -j 2 --top-module counters_tb -Mdir $(@D) -o counters_tb $^ > $(@D).log 2>&1 || (tail -20 $(@D).log; false)

$(COUNTERS)/bypass/counters_tb: tb/counters_tb.sv $(BYPASS_SRC)/patched $(COUNTERS_MODELS)
	mkdir -p $(COUNTERS)
	verilator --binary --timing -Wno-fatal -j 2 --top-module counters_tb -Mdir $(@D) -o counters_tb tb/counters_tb.sv $(BYPASS_RTL) $(COUNTERS_MODELS) > $(@D).log 2>&1 || (tail -20 $(@D).log; false)

# Every proof of checks.tsv must pass on its patch
mutant-proofs: $(BYPASS_SRC)/patched
	@status=0; \
	while IFS='	' read -r patch kind check; do \
	    [ "$$kind" = proof ] || continue; \
	    scripts/prove_mutant.sh tests/cases/mutants/$$patch $$check || status=1; \
	done < tests/cases/mutants/checks.tsv; \
	exit $$status

# The bypass copy's runs with configuration cases in the four-state simulator, which shows an
# offset index past the table as unknown
bypass-bench-four-state: $(BYPASS_SRC)/patched
	DESIGN=eco/bypass/design.json EXTRA=signoff/remosaic_bypass.toml BENCH_DIR=$(BYPASS)/bench scripts/run_bench.sh sim config
