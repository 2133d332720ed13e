# Remosaic engine build

include tools/tools.mk

RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.v))
CANDIDATES ?= 8
SYNTH ?= build/synth
FLOW ?= build/flow
export NETLIST = $(SYNTH)/remosaic.v
export FLOW_OUT = $(FLOW)

KEY = flow/key.sh
FLOW_COMMON = flow/setup.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc $(LAYOUT_OPTIONS)

.PHONY: synth units floorplan place ir check-floorplan cts clock-report route eco final gds layout-picture layout-figures route-overflow kit-trial check-connections scan-shift power-sources macro-models macro-models-selftest signoff FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH)/remosaic.v
units: $(SYNTH)/units.rpt
floorplan: $(FLOW)/2_floorplan.odb
place: $(FLOW)/8_place.odb $(FLOW)/reports/ir.log
ir: $(FLOW)/reports/ir.log
cts: $(FLOW)/10_cts_repair.odb clock-report
clock-report: $(FLOW)/reports/clock_tree_SS.rpt $(FLOW)/reports/clock_tree_FF.rpt
route: $(FLOW)/12_route.odb
eco: $(FLOW)/13_eco.odb
final: $(FLOW)/14_final.odb $(FLOW)/reports/clock_final_SS.rpt $(FLOW)/reports/clock_final_FF.rpt
gds: $(FLOW)/remosaic.gds
layout-picture: doc/layout.png

# Each step has a key of its inputs' content, and reruns only when that key changes,
# so a fresh checkout with new file dates rebuilds nothing that is up to date.

# Synthesis
$(SYNTH)/remosaic.key: FORCE
	@$(KEY) $@ $(RTL) tools/synth.tcl constraints/func.sdc constraints/flow.sdc CANDIDATES=$(CANDIDATES)
$(SYNTH)/remosaic.v: $(SYNTH)/remosaic.key
	mkdir -p $(SYNTH)
	$(SYNTHESIS) $(SYNTH) $(CANDIDATES) constraints/flow.sdc $(RTL) > $(SYNTH)/synth.log 2>&1 || (tail -20 $(SYNTH)/synth.log; false)

$(SYNTH)/units.rpt: $(SYNTH)/remosaic.v flow/unit_cells.tcl
	$(LAYOUT) flow/unit_cells.tcl > $(SYNTH)/units.log 2>&1 || (tail -20 $(SYNTH)/units.log; false)

# Layout, one database and DEF a stage
$(FLOW)/2_floorplan.key: $(SYNTH)/remosaic.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/floorplan.tcl flow/taps.tcl
$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.key $(SYNTH)/remosaic.v
	$(LAYOUT) flow/floorplan.tcl > $(FLOW)/floorplan.log 2>&1 || (tail -20 $(FLOW)/floorplan.log; false)

$(FLOW)/3_pdn.key: $(FLOW)/2_floorplan.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/pdn.tcl
$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.key $(FLOW)/2_floorplan.odb
	$(LAYOUT) flow/pdn.tcl > $(FLOW)/pdn.log 2>&1 || (tail -20 $(FLOW)/pdn.log; false)

$(FLOW)/4_scan.key: $(FLOW)/3_pdn.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/scan_swap.tcl
$(FLOW)/4_scan.odb: $(FLOW)/4_scan.key $(FLOW)/3_pdn.odb
	$(LAYOUT) flow/scan_swap.tcl > $(FLOW)/scan_swap.log 2>&1 || (tail -20 $(FLOW)/scan_swap.log; false)

$(FLOW)/5_global.key: $(FLOW)/4_scan.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/place.tcl
$(FLOW)/5_global.odb: $(FLOW)/5_global.key $(FLOW)/4_scan.odb
	$(LAYOUT) flow/place.tcl > $(FLOW)/place.log 2>&1 || (tail -20 $(FLOW)/place.log; false)

$(FLOW)/6_stitch.key: $(FLOW)/5_global.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/scan_stitch.tcl
$(FLOW)/6_stitch.odb: $(FLOW)/6_stitch.key $(FLOW)/5_global.odb
	$(LAYOUT) flow/scan_stitch.tcl > $(FLOW)/scan_stitch.log 2>&1 || (tail -20 $(FLOW)/scan_stitch.log; false)

$(FLOW)/7_repair.key: $(FLOW)/6_stitch.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/repair.tcl
$(FLOW)/7_repair.odb: $(FLOW)/7_repair.key $(FLOW)/6_stitch.odb
	$(LAYOUT) flow/repair.tcl > $(FLOW)/repair.log 2>&1 || (tail -20 $(FLOW)/repair.log; false)

$(FLOW)/8_place.key: $(FLOW)/7_repair.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/detail.tcl
$(FLOW)/8_place.odb: $(FLOW)/8_place.key $(FLOW)/7_repair.odb
	$(LAYOUT) flow/detail.tcl > $(FLOW)/detail.log 2>&1 || (tail -20 $(FLOW)/detail.log; false)

# Early static drop at placement
$(FLOW)/ir.key: $(FLOW)/8_place.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/ir.tcl
$(FLOW)/reports/ir.log: $(FLOW)/ir.key $(FLOW)/8_place.odb
	$(LAYOUT) flow/ir.tcl > $@ 2>&1 || (tail -20 $@; false)
	@grep -E "^(Net|Total power|Percentage drop)" $@

# Clock tree and the repair behind it
$(FLOW)/9_cts.key: $(FLOW)/8_place.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/cts.tcl
$(FLOW)/9_cts.odb: $(FLOW)/9_cts.key $(FLOW)/8_place.odb
	$(LAYOUT) flow/cts.tcl > $(FLOW)/cts.log 2>&1 || (tail -20 $(FLOW)/cts.log; false)

$(FLOW)/10_cts_repair.key: $(FLOW)/9_cts.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/cts_repair.tcl
$(FLOW)/10_cts_repair.odb: $(FLOW)/10_cts_repair.key $(FLOW)/9_cts.odb
	$(LAYOUT) flow/cts_repair.tcl > $(FLOW)/cts_repair.log 2>&1 || (tail -20 $(FLOW)/cts_repair.log; false)

# Insertion delay and skew at every flop and macro clock pin, before routing on estimated
# wires and on the final layout's parasitics from sign-off's extractor; each run fails above
# the limits
CLOCK_REPORT = openroad -exit -no_splash scripts/clock_tree_report.tcl
$(FLOW)/reports/clock_tree_%.rpt: $(FLOW)/10_cts_repair.odb scripts/clock_tree_report.tcl
	CLOCK_DEF=$(FLOW)/10_cts_repair.def CLOCK_CORNER=$* CLOCK_REPORT=$@ $(CLOCK_REPORT) > $(FLOW)/clock_tree_$*.log 2>&1 || (tail -20 $(FLOW)/clock_tree_$*.log; false)
	@tail -1 $@
$(FLOW)/reports/clock_final_%.rpt: $(FLOW)/14_final.odb $(FLOW)/14_final_rcx.spef scripts/clock_tree_report.tcl
	CLOCK_DEF=$(FLOW)/14_final.def CLOCK_SPEF=$(FLOW)/14_final_rcx.spef CLOCK_CORNER=$* CLOCK_REPORT=$@ $(CLOCK_REPORT) > $(FLOW)/clock_final_$*.log 2>&1 || (tail -20 $(FLOW)/clock_final_$*.log; false)
	@tail -1 $@

# Routing, the ECO on the routed design, and the final layout
$(FLOW)/11_groute.key: $(FLOW)/10_cts_repair.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/groute.tcl
$(FLOW)/11_groute.odb: $(FLOW)/11_groute.key $(FLOW)/10_cts_repair.odb
	$(LAYOUT) flow/groute.tcl > $(FLOW)/groute.log 2>&1 || (tail -20 $(FLOW)/groute.log; false)

$(FLOW)/12_route.key: $(FLOW)/11_groute.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/route.tcl
$(FLOW)/12_route.odb: $(FLOW)/12_route.key $(FLOW)/11_groute.odb
	$(LAYOUT) flow/route.tcl > $(FLOW)/route.log 2>&1 || (tail -20 $(FLOW)/route.log; false)

$(FLOW)/13_eco.key: $(FLOW)/12_route.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/eco.tcl
$(FLOW)/13_eco.odb: $(FLOW)/13_eco.key $(FLOW)/12_route.odb
	$(LAYOUT) flow/eco.tcl > $(FLOW)/eco.log 2>&1 || (tail -20 $(FLOW)/eco.log; false)

$(FLOW)/14_final.key: $(FLOW)/13_eco.key FORCE
	@$(KEY) $@ $< $(FLOW_COMMON) flow/final.tcl
$(FLOW)/14_final.odb: $(FLOW)/14_final.key $(FLOW)/13_eco.odb
	$(LAYOUT) flow/final.tcl > $(FLOW)/final.log 2>&1 || (tail -20 $(FLOW)/final.log; false)

# Parasitics of the final layout from its DEF, in the open extractor that sign-off runs, for the
# clock report and the views. The flow's own 14_final.spef still serves its slack reports.
SPEF_EXTRACTOR = openroad -exit -no_splash -no_init -threads 2
FINAL_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(FLOW)/14_final_rcx.key: $(FLOW)/14_final.key FORCE
	@$(KEY) $@ $< $(FINAL_RULES) scripts/extract_spef.tcl
$(FLOW)/14_final_rcx.spef: $(FLOW)/14_final_rcx.key $(FLOW)/14_final.odb
	SPEF_DEF=$(FLOW)/14_final.def SPEF_RULES=$(FINAL_RULES) SPEF_OUT=$@ $(SPEF_EXTRACTOR) scripts/extract_spef.tcl \
		> $(FLOW)/rcx.log 2>&1 || (tail -20 $(FLOW)/rcx.log; false)

# GDS of the final layout with the kit's cell layouts merged in
$(FLOW)/remosaic.gds: $(FLOW)/14_final.odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(FLOW)/14_final.def -rd out=$@ -r flow/merge_gds.py > $(FLOW)/gds.log 2>&1 || (tail -20 $(FLOW)/gds.log; false)

# Picture of the final layout for the README
doc/layout.png: $(FLOW)/14_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW)/14_final.def openroad -exit -no_splash scripts/layout_picture.tcl > $(FLOW)/picture.log 2>&1 || (tail -20 $(FLOW)/picture.log; false)

# Final layout's figures: outline, utilization, SLVT share and the kit update's counts
layout-figures: $(FLOW)/14_final.odb scripts/layout_figures.tcl
	FIGURES_DEF=$(FLOW)/14_final.def FIGURES_REPORT=$(FLOW)/reports/layout_figures.rpt openroad -exit -no_splash scripts/layout_figures.tcl > $(FLOW)/layout_figures.log 2>&1 || (tail -20 $(FLOW)/layout_figures.log; false)
	@tail -3 $(FLOW)/reports/layout_figures.rpt

# Global-route overflow of the saved routes at the cut and at the real track capacity, and the
# congestion map of the route record
OVERFLOW = build/overflow
route-overflow: $(FLOW)/11_groute.odb scripts/route_overflow.tcl scripts/congestion_map.py
	mkdir -p $(OVERFLOW)
	OVERFLOW_DB=$(FLOW)/11_groute.odb OVERFLOW_OUT=$(OVERFLOW) $(LAYOUT_SIDE) scripts/route_overflow.tcl > $(OVERFLOW)/route_overflow.log 2>&1 || (tail -20 $(OVERFLOW)/route_overflow.log; false)
	python3 scripts/congestion_map.py $(OVERFLOW)/congestion_grid.txt runs/route_congestion_map.png
	@tail -3 $(OVERFLOW)/route_overflow.rpt

# Trial of the kit update on the final layout: frozen and updated wire models, cell bans
KIT_TRIAL = build/kit_trial
kit-trial: $(FLOW)/14_final.odb flow/kit_trial.tcl scripts/clock_tree_report.tcl
	mkdir -p $(KIT_TRIAL)
	KIT_TRIAL_DB=$(FLOW)/14_final.odb KIT_WIRE_MODEL=frozen $(LAYOUT_SIDE) flow/kit_trial.tcl > $(KIT_TRIAL)/frozen.log 2>&1 || (tail -20 $(KIT_TRIAL)/frozen.log; false)
	KIT_TRIAL_DB=$(FLOW)/14_final.odb $(LAYOUT_SIDE) flow/kit_trial.tcl > $(KIT_TRIAL)/update.log 2>&1 || (tail -20 $(KIT_TRIAL)/update.log; false)
	CLOCK_DEF=$(FLOW)/14_final.def CLOCK_SPEF=$(KIT_TRIAL)/update.spef CLOCK_CORNER=SS CLOCK_REPORT=$(KIT_TRIAL)/clock_update_SS.rpt $(CLOCK_REPORT) > $(KIT_TRIAL)/clock_update_SS.log 2>&1 || (tail -20 $(KIT_TRIAL)/clock_update_SS.log; false)

# Final layout's connections: no signal net without wire, no supply pin off its net
check-connections: $(FLOW)/14_final.odb scripts/check_connections.tcl
	CONNECTIONS_DEF=$(FLOW)/14_final.def openroad -exit -no_splash scripts/check_connections.tcl > $(FLOW)/connections.log 2>&1 || (tail -20 $(FLOW)/connections.log; false)
	@tail -3 $(FLOW)/connections.log

# Flush of every scan chain of the final netlist at scan_clk
scan-shift: $(FLOW)/14_final.odb
	scripts/scan_shift $(FLOW)/14_final.v $(FLOW)/reports/scan_chains.txt

# Feed points of the sign-off drop run, from the final layout's M9 straps
power-sources: $(FLOW)/14_final.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(FLOW)/14_final.def signoff/power_sources.toml

# Sign-off models of the SRAM macros: the kit's views without their placeholder power, so that
# each macro counts with the specification's power alone (macro_mw); written from the installed
# kit on every call, since that takes well under a second
MACRO_MODELS = build/macro_models
MACRO_NAMES = fakeram7_256x256 fakeram_256x128
macro-models: $(foreach name,$(MACRO_NAMES),$(MACRO_MODELS)/$(name).lib)
$(MACRO_MODELS)/%.lib: scripts/macro_models.py FORCE
	mkdir -p $(MACRO_MODELS)
	python3 scripts/macro_models.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# The model writer must refuse a view that is cut short and one that has no power to remove
macro-models-selftest: macro-models
	mkdir -p $(MACRO_MODELS)/test
	head -c 9000 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib > $(MACRO_MODELS)/test/cut.lib
	! python3 scripts/macro_models.py $(MACRO_MODELS)/test/cut.lib $(MACRO_MODELS)/test/out.lib
	! python3 scripts/macro_models.py $(MACRO_MODELS)/fakeram_256x128.lib $(MACRO_MODELS)/test/out.lib
	@echo "macro models: both damaged inputs refused"

# Whole sign-off: the layout from the committed sources, the project's own checks and every
# check of the sign-off command
signoff:
	scripts/full_signoff.sh $(SIGNOFF_ARGS)

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW)/8_place.odb
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Equivalence of the synthesized and the last layout netlist with the RTL
include tools/equivalence.mk

# Hand-off views of the final layout
include flow/views.mk

# Late kit update and its ECO on the frozen layout
include flow/kit_update.mk

# Bypass mode of release 1.1, a functional ECO on the ECO'd layout
include flow/bypass.mk

# Clock gates of the released and the bypass RTL, checked in every run of their design descriptions
.PHONY: gating-check gating-check-bypass mutant-check mutant-check-selftest
gating-check:
	BENCH_DIR=build/gating/rtl scripts/gating_check.sh design.json
gating-check-bypass: $(BYPASS_SRC)/patched
	BENCH_DIR=build/gating/bypass scripts/gating_check.sh eco/bypass/design.json

# Each mutant of tests/cases/mutants against the check that its table names, on copies of the bypass sources
mutant-check: $(BYPASS_SRC)/patched
	scripts/mutant_check.sh --table tests/cases/mutants/checks.tsv

# The mutant check must refuse a patch that does not apply, a mutant that its check lets pass, an
# unknown check and a run that cannot start
mutant-check-selftest: $(BYPASS_SRC)/patched
	! scripts/mutant_check.sh tests/cases/mutant_check/stale.patch gating "+test=config"
	! scripts/mutant_check.sh tests/cases/mutant_check/harmless.patch gating "+test=config"
	! scripts/mutant_check.sh tests/cases/mutants/seed2_mutant18.patch nothing "+test=config"
	! scripts/mutant_check.sh tests/cases/mutants/seed2_mutant6.patch gating "+test=no_such_case"
	@echo "mutant check: the four bad inputs were refused"

FORCE:

# Survivors of the mutant draws
include scripts/survivors.mk
