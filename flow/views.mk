# Hand-off views of a final layout

VIEW_LAYOUT ?= $(FLOW)
VIEW_STAGE ?= 14_final
VIEW_GDS ?= $(VIEW_LAYOUT)/remosaic.gds
VIEWS ?= build/views

# The ECO'd block, whose layout folder extracts it with the kit update's rules
VIEW_ECO_LAYOUT ?= build/eco
VIEW_ECO_STAGE ?= kit_eco
VIEW_ECO_GDS ?= $(VIEW_ECO_LAYOUT)/remosaic.gds
VIEWS_ECO ?= build/views_eco
VIEWS_TEST ?= build/views_test

# The kit's sequential views with the clock gates' test-mode condition dropped (scripts/icg_models.py),
# written from the installed kit into build/ for every view session and read-back
ICG_DIR = build/icg_models
ICG_LIBS = $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(ICG_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(ICG_DIR)/%.lib: scripts/icg_models.py
	mkdir -p $(ICG_DIR)
	python3 scripts/icg_models.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

.PHONY: icg-models icg-models-selftest
icg-models: $(ICG_LIBS)
# The copier must refuse a view without clock gates and one whose condition is already gone
icg-models-selftest: icg-models
	mkdir -p $(ICG_DIR)/test
	! python3 scripts/icg_models.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(ICG_DIR)/test/out.lib
	! python3 scripts/icg_models.py $(ICG_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ICG_DIR)/test/out.lib
	@echo "icg models: both damaged inputs refused"

VIEW_DB = $(VIEW_LAYOUT)/$(VIEW_STAGE).odb
VIEW_DEF = $(VIEW_LAYOUT)/$(VIEW_STAGE).def
VIEW_NETLIST = $(VIEW_LAYOUT)/$(VIEW_STAGE).v
VIEW_PARASITICS = $(VIEW_LAYOUT)/$(VIEW_STAGE)_rcx.spef
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),remosaic_$(mode)_$(corner).lib))
VIEW_SDCS = $(VIEW_LIBS:.lib=.sdc)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),remosaic_$(corner).spef)
VIEW_FILES = remosaic.gds remosaic.lef $(VIEW_LIBS) remosaic.v remosaic.spef $(VIEW_SPEFS) $(VIEW_SDCS) \
	remosaic_pins.csv remosaic_clock.csv
CHECK_VIEWS = openroad -exit -no_init -no_splash scripts/check_views.tcl
# A plain static timer, with none of the sign-off command's scripts
PLAIN_TIMER = sta -no_init -no_splash -exit
# The reference and the block's own slack are taken in the timer that sign-off uses
SDC_TIMER = openroad -exit -no_splash -threads 2

.PHONY: views views-eco views-selftest views-eco-selftest

views: $(VIEWS)/MANIFEST

VIEW_ECO_VARIABLES = VIEW_LAYOUT=$(VIEW_ECO_LAYOUT) VIEW_STAGE=$(VIEW_ECO_STAGE) VIEW_GDS=$(VIEW_ECO_GDS) \
	VIEWS=$(VIEWS_ECO) VIEWS_TEST=$(VIEWS_ECO)_test
views-eco:
	$(MAKE) views $(VIEW_ECO_VARIABLES)
views-eco-selftest:
	$(MAKE) views-selftest $(VIEW_ECO_VARIABLES)

# The layout's files are keyed by content and never made from here, so a view build cannot
# start the flow in the layout's folder. The parasitics come from the extraction that the
# layout's clock report reads (make final, kit-eco-clock or bypass-clock).
VIEW_PRESENT = for file in $(VIEW_DB) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_GDS) $(VIEW_PARASITICS); do \
	test -s $$file || { echo "views: no $$file; build that layout first"; exit 1; }; done
$(VIEWS)/layout.key: FORCE
	@$(VIEW_PRESENT)
	@$(KEY) $@ $(VIEW_DB) scripts/views_layout.tcl
$(VIEWS)/parasitics.key: FORCE
	@$(VIEW_PRESENT)
	@$(KEY) $@ $(VIEW_PARASITICS)
$(VIEWS)/copies.key: FORCE
	@$(VIEW_PRESENT)
	@$(KEY) $@ $(VIEW_GDS) $(VIEW_NETLIST)

# Abstract and pin order in one session
$(VIEWS)/remosaic.lef $(VIEWS)/remosaic_pins.csv &: $(VIEWS)/layout.key
	mkdir -p $(VIEWS)/logs
	VIEW_DB=$(VIEW_DB) VIEWS=$(VIEWS) $(LAYOUT_VIEWS) scripts/views_layout.tcl \
		> $(VIEWS)/logs/layout.log 2>&1 || (tail -20 $(VIEWS)/logs/layout.log; false)
	@tail -1 $(VIEWS)/logs/layout.log

# Parasitics, copied from the extraction in sign-off's extractor that the layout's clock report reads
$(VIEWS)/remosaic.spef: $(VIEWS)/parasitics.key
	mkdir -p $(VIEWS)/logs
	cp $(VIEW_PARASITICS) $@

$(VIEWS)/remosaic_%.spef: $(VIEWS)/remosaic.spef
	ln -sf remosaic.spef $@

# Timing models, one session for each mode and corner
$(VIEWS)/remosaic_%.lib: $(VIEWS)/remosaic.spef scripts/views_model.tcl $(ICG_LIBS)
	VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEWS)/remosaic.spef VIEW_MODE=$(word 1,$(subst _, ,$*)) \
		VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEWS=$(VIEWS) $(LAYOUT_VIEWS) scripts/views_model.tcl \
		> $(VIEWS)/logs/model_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/model_$*.log; false)

$(VIEWS)/remosaic_clock.csv: $(addprefix $(VIEWS)/,$(VIEW_LIBS))
	{ echo "mode,corner,clock,earliest_ps,latest_ps,mean_rising_ps"; \
	  for library in $(basename $(VIEW_LIBS)); do cat $(VIEWS)/work/clock_$${library#remosaic_}.csv; done; } > $@

$(VIEWS)/remosaic.gds $(VIEWS)/remosaic.v &: $(VIEWS)/copies.key
	cp $(VIEW_GDS) $(VIEWS)/remosaic.gds
	cp $(VIEW_NETLIST) $(VIEWS)/remosaic.v

# Hand-off constraints, one session for each mode and corner as sign-off times them: the port
# budgets' reference resolved for this layout, so that the parent's tools need no script of ours,
# and the worst port slacks of the block's own constraints beside them
$(VIEWS)/remosaic_%.sdc $(VIEWS)/work/slack_own_%.txt: $(VIEWS)/remosaic.spef scripts/views_sdc.tcl scripts/port_slack.tcl \
		constraints/func.sdc constraints/shift.sdc $(ICG_LIBS)
	mkdir -p $(VIEWS)/work
	VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEWS)/remosaic.spef VIEW_MODE=$(word 1,$(subst _, ,$*)) \
		VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEWS=$(VIEWS) $(SDC_TIMER) scripts/views_sdc.tcl \
		> $(VIEWS)/logs/sdc_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/sdc_$*.log; false)
	@grep "^views: remosaic_" $(VIEWS)/logs/sdc_$*.log

# Worst port slacks from each hand-off SDC in a plain timer on the views alone
VIEW_SLACKS = $(foreach kind,own handoff,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),work/slack_$(kind)_$(mode)_$(corner).txt)))
$(VIEWS)/work/slack_handoff_%.txt: $(VIEWS)/remosaic_%.sdc $(VIEWS)/remosaic.v $(addprefix $(VIEWS)/,$(VIEW_SPEFS)) \
		scripts/views_sdc_slack.tcl scripts/port_slack.tcl $(ICG_LIBS)
	SLACK_VIEWS=$(VIEWS) SLACK_MODE=$(word 1,$(subst _, ,$*)) SLACK_CORNER=$(word 2,$(subst _, ,$*)) \
		SLACK_OUT=$@ $(PLAIN_TIMER) scripts/views_sdc_slack.tcl \
		> $(VIEWS)/logs/slack_handoff_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/slack_handoff_$*.log; false)

# Read-back of every view against the layout's DEF
$(VIEWS)/check.rpt: $(addprefix $(VIEWS)/,$(VIEW_FILES) $(VIEW_SLACKS)) scripts/check_views.tcl
	CHECK_VIEWS=$(VIEWS) CHECK_DEF=$(VIEW_DEF) CHECK_REPORT=$@ $(CHECK_VIEWS) > $(VIEWS)/logs/check.log 2>&1 \
		|| (grep -E "^(MISS|FAIL|Error)" $(VIEWS)/logs/check.log | head -20; false)
	@tail -1 $@

$(VIEWS)/MANIFEST: $(VIEWS)/check.rpt
	{ echo "Views of $(VIEW_DB), parasitics from $(VIEW_PARASITICS)"; \
	  echo "$$(tail -1 $<) ($$(grep -c '^PASS .*:' $<) checks, check.rpt)"; \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  for file in $(VIEW_FILES); do \
	    printf '%-24s %12d  %s\n' $$file $$(stat -L -c %s $(VIEWS)/$$file) $$(sha256sum < $(VIEWS)/$$file | cut -c1-16); \
	  done; } > $@.part && mv $@.part $@
	@cat $@

# The read-back must fail on damaged copies of the views
views-selftest: $(VIEWS)/MANIFEST scripts/check_views.sh
	scripts/check_views.sh $(VIEWS) $(VIEW_DEF) $(VIEWS_TEST)
