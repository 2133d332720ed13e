# Hand-off views of a final layout

VIEW_LAYOUT ?= $(FLOW)
VIEW_STAGE ?= 14_final
VIEW_GDS ?= $(VIEW_LAYOUT)/remosaic.gds
VIEW_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS ?= build/views

# The ECO'd block, extracted with the kit update's rules
VIEW_ECO_LAYOUT ?= build/eco
VIEW_ECO_STAGE ?= kit_eco
VIEW_ECO_GDS ?= $(VIEW_ECO_LAYOUT)/remosaic.gds
VIEW_ECO_RULES ?= build/kit_update/rcx_patterns_update.rules
VIEWS_ECO ?= build/views_eco
VIEWS_TEST ?= build/views_test

VIEW_DB = $(VIEW_LAYOUT)/$(VIEW_STAGE).odb
VIEW_DEF = $(VIEW_LAYOUT)/$(VIEW_STAGE).def
VIEW_NETLIST = $(VIEW_LAYOUT)/$(VIEW_STAGE).v
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),remosaic_$(mode)_$(corner).lib))
VIEW_FILES = remosaic.gds remosaic.lef $(VIEW_LIBS) remosaic.v remosaic.spef \
	$(foreach corner,$(VIEW_CORNERS),remosaic_$(corner).spef) remosaic_func.sdc remosaic_shift.sdc remosaic_pins.csv \
	remosaic_clock.csv
CHECK_VIEWS = openroad -exit -no_init -no_splash scripts/check_views.tcl

.PHONY: views views-eco views-selftest

views: $(VIEWS)/MANIFEST

views-eco:
	$(MAKE) views VIEW_LAYOUT=$(VIEW_ECO_LAYOUT) VIEW_STAGE=$(VIEW_ECO_STAGE) VIEW_GDS=$(VIEW_ECO_GDS) \
		VIEW_RULES=$(VIEW_ECO_RULES) VIEWS=$(VIEWS_ECO)

# The layout's files are keyed by content and never made from here, so a view build cannot
# start the flow in the layout's folder.
VIEW_PRESENT = for file in $(VIEW_DB) $(VIEW_DEF) $(VIEW_NETLIST) $(VIEW_GDS) $(VIEW_RULES); do \
	test -s $$file || { echo "views: no $$file; build that layout first"; exit 1; }; done
$(VIEWS)/layout.key: FORCE
	@$(VIEW_PRESENT)
	@$(KEY) $@ $(VIEW_DB) $(VIEW_RULES) scripts/views_layout.tcl
$(VIEWS)/copies.key: FORCE
	@$(VIEW_PRESENT)
	@$(KEY) $@ $(VIEW_GDS) $(VIEW_NETLIST) constraints/func.sdc constraints/shift.sdc

# Parasitics, abstract and pin order in one session
$(VIEWS)/remosaic.spef $(VIEWS)/remosaic.lef $(VIEWS)/remosaic_pins.csv &: $(VIEWS)/layout.key
	mkdir -p $(VIEWS)/logs
	VIEW_DB=$(VIEW_DB) VIEW_RULES=$(VIEW_RULES) VIEWS=$(VIEWS) $(LAYOUT_VIEWS) scripts/views_layout.tcl \
		> $(VIEWS)/logs/layout.log 2>&1 || (tail -20 $(VIEWS)/logs/layout.log; false)
	@tail -1 $(VIEWS)/logs/layout.log

$(VIEWS)/remosaic_%.spef: $(VIEWS)/remosaic.spef
	ln -sf remosaic.spef $@

# Timing models, one session for each mode and corner
$(VIEWS)/remosaic_%.lib: $(VIEWS)/remosaic.spef scripts/views_model.tcl
	VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEWS)/remosaic.spef VIEW_MODE=$(word 1,$(subst _, ,$*)) \
		VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEWS=$(VIEWS) $(LAYOUT_VIEWS) scripts/views_model.tcl \
		> $(VIEWS)/logs/model_$*.log 2>&1 || (tail -20 $(VIEWS)/logs/model_$*.log; false)

$(VIEWS)/remosaic_clock.csv: $(addprefix $(VIEWS)/,$(VIEW_LIBS))
	{ echo "mode,corner,clock,earliest_ps,latest_ps,mean_rising_ps"; \
	  for library in $(basename $(VIEW_LIBS)); do cat $(VIEWS)/work/clock_$${library#remosaic_}.csv; done; } > $@

$(VIEWS)/remosaic.gds $(VIEWS)/remosaic.v $(VIEWS)/remosaic_func.sdc $(VIEWS)/remosaic_shift.sdc &: $(VIEWS)/copies.key
	cp $(VIEW_GDS) $(VIEWS)/remosaic.gds
	cp $(VIEW_NETLIST) $(VIEWS)/remosaic.v
	cp constraints/func.sdc $(VIEWS)/remosaic_func.sdc
	cp constraints/shift.sdc $(VIEWS)/remosaic_shift.sdc

# Read-back of every view against the layout's DEF
$(VIEWS)/check.rpt: $(addprefix $(VIEWS)/,$(VIEW_FILES)) scripts/check_views.tcl
	CHECK_VIEWS=$(VIEWS) CHECK_DEF=$(VIEW_DEF) CHECK_REPORT=$@ $(CHECK_VIEWS) > $(VIEWS)/logs/check.log 2>&1 \
		|| (grep -E "^(MISS|FAIL|Error)" $(VIEWS)/logs/check.log | head -20; false)
	@tail -1 $@

$(VIEWS)/MANIFEST: $(VIEWS)/check.rpt
	{ echo "Views of $(VIEW_DB), parasitics from $(VIEW_RULES)"; \
	  echo "$$(tail -1 $<) ($$(grep -c '^PASS .*:' $<) checks, check.rpt)"; \
	  printf '%-24s %12s  %s\n' file bytes sha256; \
	  for file in $(VIEW_FILES); do \
	    printf '%-24s %12d  %s\n' $$file $$(stat -L -c %s $(VIEWS)/$$file) $$(sha256sum < $(VIEWS)/$$file | cut -c1-16); \
	  done; } > $@.part && mv $@.part $@
	@cat $@

# The read-back must fail on damaged copies of the views
views-selftest: $(VIEWS)/MANIFEST scripts/check_views.sh
	scripts/check_views.sh $(VIEWS) $(VIEW_DEF) $(VIEWS_TEST)
