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
FLOW_COMMON = flow/setup.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc

.PHONY: synth units floorplan place ir check-floorplan FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH)/remosaic.v
units: $(SYNTH)/units.rpt
floorplan: $(FLOW)/2_floorplan.odb
place: $(FLOW)/8_place.odb $(FLOW)/reports/ir.log
ir: $(FLOW)/reports/ir.log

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

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW)/8_place.odb
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

FORCE:
