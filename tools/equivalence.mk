# Equivalence of the synthesized and the last layout netlist with the RTL

EQCHECK = tools/eqcheck.sh
EQCHECK_PAIR = tools/eqcheck_pair.sh
EQCHECK_PAIR_SELFTEST = tools/eqcheck_pair_selftest.sh
EQ_NETLIST = laypnr -exit -no_splash -threads 1 tools/eqcheck_netlist.tcl
EQ_DIR ?= build/eqcheck
EQ_THREADS ?= 4
export EQ_THREADS
EQ_STAGES = 14_final 13_eco 12_route 11_groute 10_cts_repair 9_cts 8_place 7_repair 6_stitch 5_global 4_scan 3_pdn 2_floorplan
LAST_DB ?= $(firstword $(wildcard $(foreach stage,$(EQ_STAGES),$(FLOW)/$(stage).odb)))

.PHONY: equivalence eqcheck-synth eqcheck-layout equivalence-selftest

equivalence: eqcheck-layout

eqcheck-synth: $(SYNTH)/remosaic.v
	$(EQCHECK) $(SYNTH)/remosaic.v $(EQ_DIR)/synth $(SYNTH) $(CANDIDATES) $(RTL)

# The synthesized netlist goes first, so the two runs never share the threads
eqcheck-layout: $(SYNTH)/remosaic.v $(LAST_DB) | eqcheck-synth
	@test -n "$(LAST_DB)" || { echo "no layout database in $(FLOW)"; false; }
	mkdir -p $(EQ_DIR)/layout
	EQ_DB=$(LAST_DB) EQ_NETLIST=$(EQ_DIR)/layout/netlist.v $(EQ_NETLIST) > $(EQ_DIR)/layout/netlist.log 2>&1 || (tail -20 $(EQ_DIR)/layout/netlist.log; false)
	$(EQCHECK) $(EQ_DIR)/layout/netlist.v $(EQ_DIR)/layout $(SYNTH) $(CANDIDATES) $(RTL)

# Damaged copies of the last layout netlist, each of which must fail
equivalence-selftest: $(SYNTH)/remosaic.v $(LAST_DB)
	mkdir -p $(EQ_DIR)/selftest
	EQ_DB=$(LAST_DB) EQ_NETLIST=$(EQ_DIR)/selftest/netlist.v $(EQ_NETLIST) > $(EQ_DIR)/selftest/netlist.log 2>&1 || (tail -20 $(EQ_DIR)/selftest/netlist.log; false)
	tools/eqcheck_selftest.sh $(EQ_DIR)/selftest/netlist.v $(EQ_DIR)/selftest $(SYNTH) $(CANDIDATES) $(RTL)
