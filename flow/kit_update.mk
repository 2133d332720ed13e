# Late kit update: files made from the installed kit, the ECO on the frozen final layout, and its checks

KIT_UPDATE ?= build/kit_update
FROZEN ?= $(FLOW)
ECO ?= build/eco
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_LIBERTY = $(wildcard $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
    $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*))))
KIT_ECO_ENV = KIT_UPDATE=$(KIT_UPDATE) FROZEN=$(FROZEN) ECO=$(ECO)

# The frozen layout's key where make builds it, else its database
FROZEN_KEY = $(if $(filter $(FLOW),$(FROZEN)),$(FLOW)/14_final.key,$(FROZEN)/14_final.odb)

.PHONY: kit-update kit-eco kit-eco-gds kit-eco-figures kit-eco-clock kit-eco-scan-shift

kit-update: $(KIT_UPDATE)/kit_cells.tcl
kit-eco: $(ECO)/kit_eco.odb $(ECO)/reports/kit_eco_timing.rpt
kit-eco-gds: $(ECO)/remosaic.gds
kit-eco-clock: $(ECO)/reports/clock_eco_SS.rpt $(ECO)/reports/clock_eco_FF.rpt

# Banned cells, their replacements and the updated wire models, from the kit's Liberty and rules
$(KIT_UPDATE)/kit_update.key: FORCE
	@$(KEY) $@ scripts/kit_update.py $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl $(KIT_LIBERTY)
$(KIT_UPDATE)/kit_cells.tcl: $(KIT_UPDATE)/kit_update.key
	python3 scripts/kit_update.py --out $(KIT_UPDATE) > $(KIT_UPDATE)/kit_update.log 2>&1 || (tail -20 $(KIT_UPDATE)/kit_update.log; false)
	@head -6 $(KIT_UPDATE)/kit_update.rpt

# The ECO in three stages: banned cells swapped or remapped and routed, timing repaired, then
# hold in the shift mode and the final layout
$(ECO)/kit_eco_banned.key: $(FROZEN_KEY) $(KIT_UPDATE)/kit_update.key FORCE
	@$(KEY) $@ $(FROZEN_KEY) $(KIT_UPDATE)/kit_update.key $(FLOW_COMMON) flow/kit_eco_setup.tcl flow/kit_eco.tcl
$(ECO)/kit_eco_banned.odb: $(ECO)/kit_eco_banned.key $(FROZEN)/14_final.odb $(KIT_UPDATE)/kit_cells.tcl
	mkdir -p $(ECO)
	$(KIT_ECO_ENV) $(LAYOUT_SIDE) flow/kit_eco.tcl > $(ECO)/kit_eco.log 2>&1 || (tail -20 $(ECO)/kit_eco.log; false)
	@grep '^kit eco:' $(ECO)/kit_eco.log

$(ECO)/kit_eco_repaired.key: $(ECO)/kit_eco_banned.key FORCE
	@$(KEY) $@ $< flow/kit_eco_repair.tcl
$(ECO)/kit_eco_repaired.odb: $(ECO)/kit_eco_repaired.key $(ECO)/kit_eco_banned.odb
	$(KIT_ECO_ENV) $(LAYOUT_SIDE) flow/kit_eco_repair.tcl > $(ECO)/kit_eco_repair.log 2>&1 || (tail -20 $(ECO)/kit_eco_repair.log; false)
	@grep '^kit eco:' $(ECO)/kit_eco_repair.log

$(ECO)/kit_eco.key: $(ECO)/kit_eco_repaired.key FORCE
	@$(KEY) $@ $< flow/kit_eco_final.tcl constraints/shift.sdc
$(ECO)/kit_eco.odb: $(ECO)/kit_eco.key $(ECO)/kit_eco_repaired.odb
	$(KIT_ECO_ENV) $(LAYOUT_SIDE) flow/kit_eco_final.tcl > $(ECO)/kit_eco_final.log 2>&1 || (tail -20 $(ECO)/kit_eco_final.log; false)
	@grep '^kit eco:' $(ECO)/kit_eco_final.log

# Setup at SS and hold at SS and FF in each set of constraints, on the frozen layout and on the
# ECO'd one, both with the updated wires. Only the ECO'd layout must pass; each report must exist.
KIT_TIMING = $(foreach state,before after,$(foreach mode,flow func shift,$(ECO)/reports/kit_eco_timing_$(mode)_$(state).rpt))
$(ECO)/reports/kit_eco_timing.rpt: $(ECO)/kit_eco.odb flow/kit_eco_timing.tcl constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
	rm -f $(KIT_TIMING)
	for mode in flow func shift; do \
	    ECO=$(ECO) KIT_ECO_MODE=$$mode KIT_ECO_STATE=before KIT_ECO_DB=$(FROZEN)/14_final.odb KIT_ECO_SPEF=$(ECO)/kit_eco_before.spef \
	        $(LAYOUT_SIDE) flow/kit_eco_timing.tcl > $(ECO)/timing_$${mode}_before.log 2>&1; \
	    ECO=$(ECO) KIT_ECO_MODE=$$mode KIT_ECO_STATE=after $(LAYOUT_SIDE) flow/kit_eco_timing.tcl > $(ECO)/timing_$${mode}_after.log 2>&1; \
	done; true
	cat $(KIT_TIMING) > $@.part
	@test $$(grep -c '^\(PASS\|FAIL\) ' $@.part) -eq 6 || (echo "kit eco timing: a report is missing, see $(ECO)/timing_*.log"; false)
	@if grep -q '^FAIL .* after$$' $@.part; then grep '^FAIL\|^MISS' $@.part; false; fi
	mv $@.part $@
	@grep -v '^mode' $@

# GDS of the ECO'd layout with the kit's cell layouts merged in
$(ECO)/remosaic.gds: $(ECO)/kit_eco.odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(ECO)/kit_eco.def -rd out=$@ -r flow/merge_gds.py > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; false)

# Banned instances left and instances changed, summed wire capacitance of the frozen layout under
# both rules, and the ECO'd layout's figures (SLVT share, utilization)
kit-eco-figures: $(ECO)/kit_eco.odb scripts/eco_changes.py scripts/kit_update.py scripts/layout_figures.tcl
	python3 scripts/eco_changes.py $(FROZEN)/14_final.def $(ECO)/kit_eco.def --kit $(KIT_UPDATE) --report $(ECO)/reports/eco_changes.rpt > $(ECO)/eco_changes.log 2>&1 || (cat $(ECO)/eco_changes.log; false)
	@tail -2 $(ECO)/reports/eco_changes.rpt
	python3 scripts/kit_update.py wire-cap $(FROZEN)/14_final.spef $(ECO)/kit_eco_before.spef --report $(ECO)/reports/wire_capacitance.rpt
	FIGURES_DEF=$(ECO)/kit_eco.def FIGURES_REPORT=$(ECO)/reports/layout_figures.rpt openroad -exit -no_splash scripts/layout_figures.tcl > $(ECO)/layout_figures.log 2>&1 || (tail -20 $(ECO)/layout_figures.log; false)
	@tail -1 $(ECO)/reports/layout_figures.rpt

# Parasitics of the ECO'd layout with the update's rules, in sign-off's extractor. The ECO's
# key covers the kit update's, and with it the rules.
KIT_RULES = $(KIT_UPDATE)/rcx_patterns_update.rules
$(ECO)/kit_eco_rcx.key: $(ECO)/kit_eco.key FORCE
	@$(KEY) $@ $< scripts/extract_spef.tcl
$(ECO)/kit_eco_rcx.spef: $(ECO)/kit_eco_rcx.key $(ECO)/kit_eco.odb $(KIT_UPDATE)/kit_cells.tcl
	SPEF_DEF=$(ECO)/kit_eco.def SPEF_RULES=$(KIT_RULES) SPEF_OUT=$@ $(SPEF_EXTRACTOR) scripts/extract_spef.tcl \
		> $(ECO)/rcx.log 2>&1 || (tail -20 $(ECO)/rcx.log; false)

# Insertion delay and skew on the ECO'd layout with its updated parasitics; each run fails above the limits
$(ECO)/reports/clock_eco_%.rpt: $(ECO)/kit_eco.odb $(ECO)/kit_eco_rcx.spef scripts/clock_tree_report.tcl
	CLOCK_DEF=$(ECO)/kit_eco.def CLOCK_SPEF=$(ECO)/kit_eco_rcx.spef CLOCK_CORNER=$* CLOCK_REPORT=$@ $(CLOCK_REPORT) > $(ECO)/clock_eco_$*.log 2>&1 || (tail -20 $(ECO)/clock_eco_$*.log; false)
	@tail -1 $@

# Flush of every scan chain of the ECO'd netlist; the ECO keeps the frozen chains
kit-eco-scan-shift: $(ECO)/kit_eco.odb
	scripts/scan_shift $(ECO)/kit_eco.v $(FROZEN)/reports/scan_chains.txt
