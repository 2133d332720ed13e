# Bypass mode (release 1.1): the patched RTL and bench, and the functional ECO on the ECO'd layout

BYPASS ?= build/bypass
BYPASS_SRC = $(BYPASS)/src
BYPASS_PATCHES = $(sort $(wildcard eco/bypass/*.patch))
BYPASS_RTL = $(patsubst rtl/%,$(BYPASS_SRC)/rtl/%,$(RTL))

.PHONY: bypass-src

bypass-src: $(BYPASS_SRC)/patched

# Copies of the released RTL and bench with every patch of eco/bypass applied
$(BYPASS)/src.key: FORCE
	@$(KEY) $@ $(RTL) tb/remosaic_tb.sv $(BYPASS_PATCHES)
$(BYPASS_SRC)/patched: $(BYPASS)/src.key
	rm -rf $(BYPASS_SRC)
	mkdir -p $(BYPASS_SRC)/tb
	cp -r rtl $(BYPASS_SRC)/rtl
	cp tb/remosaic_tb.sv $(BYPASS_SRC)/tb/
	for patch in $(BYPASS_PATCHES); do \
	    patch -p1 -s -d $(BYPASS_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The ECO on the ECO'd final layout: the patch's cells placed into free sites beside their
# sources and sinks, the changed nets routed, and the final layout with its netlist and parasitics
BYPASS_ECO = $(BYPASS)/eco
BYPASS_ENV = KIT_UPDATE=$(KIT_UPDATE) ECO=$(BYPASS_ECO) BYPASS_START=$(ECO) BYPASS_CHAINS=$(FLOW)/reports/scan_chains.txt

.PHONY: bypass-eco

bypass-eco: $(BYPASS_ECO)/bypass_eco.odb

$(BYPASS_ECO)/bypass_eco.key: $(ECO)/kit_eco.key FORCE
	@$(KEY) $@ $(ECO)/kit_eco.key $(FLOW)/reports/scan_chains.txt flow/kit_eco_setup.tcl flow/bypass_eco.tcl flow/bypass_logic.tcl
$(BYPASS_ECO)/bypass_eco.odb: $(BYPASS_ECO)/bypass_eco.key $(ECO)/kit_eco.odb
	mkdir -p $(BYPASS_ECO)/reports
	rm -f $(BYPASS_ECO)/reports/kit_eco_routes.rpt
	$(BYPASS_ENV) $(LAYOUT_SIDE) flow/bypass_eco.tcl > $(BYPASS_ECO)/bypass_eco.log 2>&1 || (tail -20 $(BYPASS_ECO)/bypass_eco.log; false)
	@grep '^bypass eco: .*\(added\|placed\|markers\)\|^kit eco: bypass' $(BYPASS_ECO)/bypass_eco.log

.PHONY: bypass-timing bypass-figures bypass-clock bypass-scan-shift bypass-gds bypass-synth

bypass-gds: $(BYPASS_ECO)/remosaic.gds
bypass-clock: $(BYPASS_ECO)/reports/clock_bypass_SS.rpt $(BYPASS_ECO)/reports/clock_bypass_FF.rpt
bypass-synth: $(BYPASS)/synth/remosaic.v

# Setup at SS and hold at SS and FF in each set of constraints on the updated wires; each must pass
BYPASS_TIMING = $(foreach mode,flow func shift,$(BYPASS_ECO)/reports/kit_eco_timing_$(mode)_bypass.rpt)
bypass-timing: $(BYPASS_ECO)/bypass_eco.odb flow/kit_eco_timing.tcl constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
	rm -f $(BYPASS_TIMING)
	for mode in flow func shift; do \
	    ECO=$(BYPASS_ECO) KIT_ECO_MODE=$$mode KIT_ECO_STATE=bypass KIT_ECO_DB=$(BYPASS_ECO)/bypass_eco.odb KIT_ECO_SPEF=$(BYPASS_ECO)/bypass_eco.spef \
	        $(LAYOUT_SIDE) flow/kit_eco_timing.tcl > $(BYPASS_ECO)/timing_$$mode.log 2>&1; \
	done; true
	cat $(BYPASS_TIMING) > $(BYPASS_ECO)/reports/bypass_timing.rpt
	@test $$(grep -c '^\(PASS\|FAIL\) ' $(BYPASS_ECO)/reports/bypass_timing.rpt) -eq 3 || (echo "bypass timing: a report is missing, see $(BYPASS_ECO)/timing_*.log"; false)
	@grep -v '^mode' $(BYPASS_ECO)/reports/bypass_timing.rpt
	@! grep -q '^FAIL' $(BYPASS_ECO)/reports/bypass_timing.rpt

# Instances added, removed, resized and moved against the ECO'd layout, banned instances left,
# and the layout's figures; the two new flops are the only new clock sinks
bypass-figures: $(BYPASS_ECO)/bypass_eco.odb scripts/eco_changes.py scripts/layout_figures.tcl
	python3 scripts/eco_changes.py $(ECO)/kit_eco.def $(BYPASS_ECO)/bypass_eco.def --kit $(KIT_UPDATE) --report $(BYPASS_ECO)/reports/eco_changes.rpt \
	    --new-sink 'u_config.cfg_bypass$$_DFF_P_' --new-sink 'u_axis_out.snap_bypass$$_DFF_P_' > $(BYPASS_ECO)/eco_changes.log 2>&1 || (cat $(BYPASS_ECO)/eco_changes.log; false)
	@tail -1 $(BYPASS_ECO)/reports/eco_changes.rpt
	FIGURES_DEF=$(BYPASS_ECO)/bypass_eco.def FIGURES_REPORT=$(BYPASS_ECO)/reports/layout_figures.rpt openroad -exit -no_splash scripts/layout_figures.tcl > $(BYPASS_ECO)/layout_figures.log 2>&1 || (tail -20 $(BYPASS_ECO)/layout_figures.log; false)
	@tail -1 $(BYPASS_ECO)/reports/layout_figures.rpt

# Parasitics of the bypass layout with the update's rules, in sign-off's extractor
$(BYPASS_ECO)/bypass_eco_rcx.key: $(BYPASS_ECO)/bypass_eco.key FORCE
	@$(KEY) $@ $< scripts/extract_spef.tcl
$(BYPASS_ECO)/bypass_eco_rcx.spef: $(BYPASS_ECO)/bypass_eco_rcx.key $(BYPASS_ECO)/bypass_eco.odb $(KIT_UPDATE)/kit_cells.tcl
	SPEF_DEF=$(BYPASS_ECO)/bypass_eco.def SPEF_RULES=$(KIT_RULES) SPEF_OUT=$@ $(SPEF_EXTRACTOR) scripts/extract_spef.tcl \
		> $(BYPASS_ECO)/rcx.log 2>&1 || (tail -20 $(BYPASS_ECO)/rcx.log; false)

# Insertion delay and skew on the bypass layout's parasitics; each run fails above the limits
$(BYPASS_ECO)/reports/clock_bypass_%.rpt: $(BYPASS_ECO)/bypass_eco.odb $(BYPASS_ECO)/bypass_eco_rcx.spef scripts/clock_tree_report.tcl
	CLOCK_DEF=$(BYPASS_ECO)/bypass_eco.def CLOCK_SPEF=$(BYPASS_ECO)/bypass_eco_rcx.spef CLOCK_CORNER=$* CLOCK_REPORT=$@ $(CLOCK_REPORT) > $(BYPASS_ECO)/clock_bypass_$*.log 2>&1 || (tail -20 $(BYPASS_ECO)/clock_bypass_$*.log; false)
	@tail -1 $@

# Flush of every chain of the bypass netlist, on the chain list that the ECO writes
bypass-scan-shift: $(BYPASS_ECO)/bypass_eco.odb
	scripts/scan_shift $(BYPASS_ECO)/bypass_eco.v $(BYPASS_ECO)/reports/scan_chains.txt

# GDS with the kit's cell layouts merged in
$(BYPASS_ECO)/remosaic.gds: $(BYPASS_ECO)/bypass_eco.odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(BYPASS_ECO)/bypass_eco.def -rd out=$@ -r flow/merge_gds.py > $(BYPASS_ECO)/gds.log 2>&1 || (tail -20 $(BYPASS_ECO)/gds.log; false)

# The released synthesis with the same patch (flow/bypass_synth.tcl), the netlist that
# sign-off's equivalence takes after the functional change. A new synthesis of the patched RTL
# builds the similarity unit's multiply-adds in another form, and against it sign-off's
# equivalence leaves 224 register bits of that unit undecided. The project's proof below links
# this netlist to the patched RTL.
$(BYPASS)/synth/remosaic.key: $(SYNTH)/remosaic.key FORCE
	@$(KEY) $@ $(SYNTH)/remosaic.key flow/setup.tcl flow/bypass_synth.tcl flow/bypass_logic.tcl
$(BYPASS)/synth/remosaic.v: $(BYPASS)/synth/remosaic.key $(SYNTH)/remosaic.v
	mkdir -p $(BYPASS)/synth
	BYPASS_SYNTH=$@.tmp $(LAYOUT_SIDE) flow/bypass_synth.tcl > $(BYPASS)/synth/synth.log 2>&1 || (tail -20 $(BYPASS)/synth/synth.log; false)
	@grep '^bypass synth:' $(BYPASS)/synth/synth.log
	mv $@.tmp $@

# The patched RTL synthesized by the released block's script. It keeps register names and
# polarity, so its registers pair one to one with those of the patched netlists.
BYPASS_RTL_SYNTH = $(BYPASS)/rtl_synth

$(BYPASS_RTL_SYNTH)/remosaic.key: $(BYPASS)/src.key FORCE
	@$(KEY) $@ $(BYPASS)/src.key tools/synth.tcl constraints/flow.sdc CANDIDATES=$(CANDIDATES)
$(BYPASS_RTL_SYNTH)/remosaic.v: $(BYPASS_RTL_SYNTH)/remosaic.key $(BYPASS_SRC)/patched
	mkdir -p $(BYPASS_RTL_SYNTH)
	$(SYNTHESIS) $(BYPASS_RTL_SYNTH) $(CANDIDATES) constraints/flow.sdc $(BYPASS_RTL) > $(BYPASS_RTL_SYNTH)/synth.log 2>&1 || (tail -20 $(BYPASS_RTL_SYNTH)/synth.log; false)

# The bypass netlist against the patched RTL in three complete proofs: that synthesis against
# the RTL, then the layout netlist and sign-off's patched synthesis against that synthesis,
# register by register
.PHONY: bypass-equivalence bypass-equivalence-selftest

bypass-equivalence: $(BYPASS_ECO)/bypass_eco.odb $(BYPASS)/synth/remosaic.v $(BYPASS_RTL_SYNTH)/remosaic.v
	$(EQCHECK) $(BYPASS_RTL_SYNTH)/remosaic.v $(BYPASS)/equivalence/rtl $(BYPASS_RTL_SYNTH) $(CANDIDATES) $(BYPASS_RTL)
	$(EQCHECK_PAIR) $(BYPASS_RTL_SYNTH)/remosaic.v $(BYPASS)/synth/remosaic.v $(BYPASS)/equivalence/synth
	mkdir -p $(BYPASS)/equivalence/layout
	EQ_DB=$(BYPASS_ECO)/bypass_eco.odb EQ_NETLIST=$(BYPASS)/equivalence/layout/netlist.v $(EQ_NETLIST) > $(BYPASS)/equivalence/layout/netlist.log 2>&1 || (tail -20 $(BYPASS)/equivalence/layout/netlist.log; false)
	$(EQCHECK_PAIR) $(BYPASS_RTL_SYNTH)/remosaic.v $(BYPASS)/equivalence/layout/netlist.v $(BYPASS)/equivalence/layout

# The layout netlist with one of the patch's gates swapped, which that proof must fail
bypass-equivalence-selftest: $(BYPASS_ECO)/bypass_eco.odb $(BYPASS_RTL_SYNTH)/remosaic.v
	mkdir -p $(BYPASS)/equivalence/selftest
	EQ_DB=$(BYPASS_ECO)/bypass_eco.odb EQ_NETLIST=$(BYPASS)/equivalence/selftest/netlist.v $(EQ_NETLIST) > $(BYPASS)/equivalence/selftest/netlist.log 2>&1 || (tail -20 $(BYPASS)/equivalence/selftest/netlist.log; false)
	$(EQCHECK_PAIR_SELFTEST) $(BYPASS_RTL_SYNTH)/remosaic.v $(BYPASS)/equivalence/selftest/netlist.v $(BYPASS)/equivalence/selftest

.PHONY: bypass-bench bypass-xcheck

# Every released run and every bypass run on the patched copy, and the four-state reset check
bypass-bench: $(BYPASS_SRC)/patched
	DESIGN=eco/bypass/design.json EXTRA=signoff/remosaic_bypass.toml BENCH_DIR=$(BYPASS)/bench scripts/run_bench.sh verilator
bypass-xcheck: $(BYPASS_SRC)/patched
	BENCH_DIR=$(BYPASS)/bench BENCH_RTL="$(BYPASS_RTL)" scripts/xcheck

# Hand-off views of the bypass block, built and read back like the others
VIEWS_BYPASS ?= build/views_bypass
VIEW_BYPASS_VARIABLES = VIEW_LAYOUT=$(BYPASS_ECO) VIEW_STAGE=bypass_eco VIEW_GDS=$(BYPASS_ECO)/remosaic.gds \
	VIEWS=$(VIEWS_BYPASS) VIEWS_TEST=$(VIEWS_BYPASS)_test

.PHONY: views-bypass views-bypass-selftest

views-bypass:
	$(MAKE) views $(VIEW_BYPASS_VARIABLES)
views-bypass-selftest:
	$(MAKE) views-selftest $(VIEW_BYPASS_VARIABLES)
