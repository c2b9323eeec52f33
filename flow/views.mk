# Nanton-ATU hand-off views

VIEWS = $(FLOW_BUILD)/views
VIEWS_CORNERS = SS TT FF
VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/atu_$(corner).lib $(VIEWS)/atu_$(corner).spef)
VIEWS_SDC = $(patsubst constraints/%,$(VIEWS)/%,$(FLOW_SDC))
VIEWS_FILES = $(VIEWS)/atu.lef $(VIEWS)/atu.v $(VIEWS)/atu_pg.v $(VIEWS_TIMING) $(VIEWS_SDC)

.PHONY: views
.PRECIOUS: $(FLOW_BUILD)/views_timing_%.hash

# Every view must be there and hold something
views: $(VIEWS_FILES)
	@for file in $^; do test -s $$file || { echo "flow: $$file is missing or empty"; exit 1; }; done
	@echo "flow: $(words $^) views in $(VIEWS)"

# Abstract and netlists
$(FLOW_BUILD)/views.hash: $(FLOW_BUILD)/atu_final.odb flow/views.tcl FORCE
	$(flow_hash)

$(VIEWS)/atu.lef: $(FLOW_BUILD)/views.hash
	$(call flow_stage,views)

$(VIEWS)/atu.v $(VIEWS)/atu_pg.v: $(VIEWS)/atu.lef

# Timing model and parasitics, one session a corner
$(FLOW_BUILD)/views_timing_%.hash: $(FLOW_BUILD)/atu_final.odb flow/views_timing.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(VIEWS)/atu_%.lib: $(FLOW_BUILD)/views_timing_%.hash
	@echo "flow: running views_timing at the $* corner"
	ulimit -v $(FLOW_MEMORY_KB); $(FLOW_ENV) VIEWS_CORNER=$* openroad -no_init -no_splash -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/views_timing_$*.log -exit flow/views_timing.tcl

$(VIEWS_CORNERS:%=$(VIEWS)/atu_%.spef): $(VIEWS)/atu_%.spef: $(VIEWS)/atu_%.lib

# Constraints as sign-off reads them
# The mode files source atu.sdc from their own folder, so it goes with them.
$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@
