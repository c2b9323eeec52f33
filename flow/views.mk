# Nanton-ATU hand-off views

# Revision
# The base revision comes from the flow's final database. Revision B comes from its ECO database and SDCs, with
# make views VIEWS_REVISION=revb.
VIEWS_REVISION ?= base
ifeq ($(VIEWS_REVISION),base)
VIEWS_STEM = atu
VIEWS_RESULTS = $(FLOW_BUILD)
VIEWS_SDC_SOURCES = $(FLOW_SDC)
else
VIEWS_STEM = atu_$(VIEWS_REVISION)
VIEWS_RESULTS = $(FLOW_BUILD)/$(VIEWS_REVISION)
VIEWS_SDC_SOURCES = $(FLOW_SDC) constraints/$(VIEWS_STEM)_func.sdc constraints/$(VIEWS_STEM)_shift.sdc
endif
VIEWS_DB = $(VIEWS_RESULTS)/$(VIEWS_STEM)_final.odb
VIEWS_GDS = $(VIEWS_RESULTS)/$(VIEWS_STEM)_final.gds
VIEWS_FUNC_SDC = constraints/$(VIEWS_STEM)_func.sdc

VIEWS = $(FLOW_BUILD)/views/$(VIEWS_REVISION)
VIEWS_COMMITTED = views/$(VIEWS_REVISION)
VIEWS_CORNERS = SS TT FF
VIEWS_LIBERTY = $(VIEWS_CORNERS:%=$(VIEWS)/atu_%.lib)
VIEWS_SPEF = $(VIEWS_CORNERS:%=$(VIEWS)/atu_%.spef)
VIEWS_SDC = $(addprefix $(VIEWS)/,$(notdir $(VIEWS_SDC_SOURCES)))
VIEWS_FILES = $(VIEWS)/atu.gds $(VIEWS)/atu.lef $(VIEWS)/atu.v $(VIEWS)/atu_pg.v $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_ENV = $(FLOW_ENV) VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS)

.PHONY: views views-copy views-accept views-accept-bad
.PRECIOUS: $(FLOW_BUILD)/views_$(VIEWS_REVISION)_%.hash

# Every view must be there and hold something
views: $(VIEWS_FILES)
	@for file in $^; do test -s $$file || { echo "flow: $$file is missing or empty"; exit 1; }; done
	@echo "flow: $(words $^) views of the $(VIEWS_REVISION) revision in $(VIEWS)"

# Sign-off holds the committed views to the built ones, so it needs them built
signoff: views

# Layout
$(VIEWS)/atu.gds: $(VIEWS_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# Abstract and netlists
$(FLOW_BUILD)/views_$(VIEWS_REVISION).hash: $(VIEWS_DB) flow/views.tcl FORCE
	$(call flow_hash,revision $(VIEWS_REVISION))

$(VIEWS)/atu.lef: $(FLOW_BUILD)/views_$(VIEWS_REVISION).hash
	@echo "flow: running views for the $(VIEWS_REVISION) revision"
	@mkdir -p $(dir $@)
	ulimit -v $(FLOW_MEMORY_KB); $(VIEWS_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/views_$(VIEWS_REVISION).log -exit flow/views.tcl

$(VIEWS)/atu.v $(VIEWS)/atu_pg.v: $(VIEWS)/atu.lef

# Timing model and parasitics, one session a corner
$(FLOW_BUILD)/views_$(VIEWS_REVISION)_%.hash: $(VIEWS_DB) flow/views_timing.tcl $(VIEWS_SDC_SOURCES) FORCE
	$(call flow_hash,revision $(VIEWS_REVISION) corner $*)

$(VIEWS)/atu_%.lib: $(FLOW_BUILD)/views_$(VIEWS_REVISION)_%.hash
	@echo "flow: running views_timing for the $(VIEWS_REVISION) revision at the $* corner"
	@mkdir -p $(dir $@)
	ulimit -v $(FLOW_MEMORY_KB); $(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_FUNC_SDC) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) \
		-log $(FLOW_BUILD)/views_$(VIEWS_REVISION)_$*.log -exit flow/views_timing.tcl

$(VIEWS_SPEF): $(VIEWS)/atu_%.spef: $(VIEWS)/atu_%.lib

# Constraints as sign-off reads them
# The mode files source atu.sdc, and revision B's the base mode files, from their own folder, so all go together.
$(VIEWS_SDC): $(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# Copy the abstract and the timing models for committing
# signoff holds these copies to the built views under [[rebuilt]].
views-copy: $(VIEWS)/atu.lef $(VIEWS_LIBERTY)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/
	@echo "flow: copied $(words $^) views to $(VIEWS_COMMITTED)"

# Acceptance of the committed views at a small top
ACCEPT_BUILD = $(FLOW_BUILD)/accept/$(VIEWS_REVISION)
ACCEPT_ENV = FLOW_HOME=$(FLOW_HOME) ACCEPT_REVISION=$(VIEWS_REVISION) ACCEPT_BUILD=$(ACCEPT_BUILD) \
	ACCEPT_NETLIST=$(VIEWS)/atu.v ACCEPT_SPEF_DIR=$(VIEWS) ACCEPT_CORNERS="$(VIEWS_CORNERS)"

views-accept: views
	@echo "flow: accepting the views in $(VIEWS_COMMITTED)"
	ulimit -v $(FLOW_MEMORY_KB); $(ACCEPT_ENV) ACCEPT_LEF=$(VIEWS_COMMITTED)/atu.lef ACCEPT_LIBERTY_DIR=$(VIEWS_COMMITTED) \
		openroad -no_init -no_splash -exit scripts/accept_views.tcl

# The acceptance must reject a Liberty copy with one arc changed and a LEF copy with one pin moved
ACCEPT_BAD = $(FLOW_BUILD)/accept/$(VIEWS_REVISION)_bad
views-accept-bad: views
	@echo "flow: accepting copies of the views with one setup arc changed and one pin moved"
	@mkdir -p $(ACCEPT_BAD)/liberty
	VIEWS_COMMITTED=$(VIEWS_COMMITTED) ACCEPT_BAD=$(ACCEPT_BAD) tclsh tests/cases/views_bad/break.tcl
	@ulimit -v $(FLOW_MEMORY_KB); $(ACCEPT_ENV) ACCEPT_BUILD=$(ACCEPT_BAD) ACCEPT_CORNERS=SS \
		ACCEPT_LEF=$(ACCEPT_BAD)/atu.lef ACCEPT_LIBERTY_DIR=$(ACCEPT_BAD)/liberty \
		openroad -no_init -no_splash -exit scripts/accept_views.tcl > $(ACCEPT_BAD).log 2>&1; status=$$?; \
	grep "^FAIL" $(ACCEPT_BAD).log; \
	if [ $$status -eq 0 ]; then echo "flow: the acceptance passed the bad views"; exit 1; fi; \
	grep -q "^FAIL pin_sides: .*$$(cat $(ACCEPT_BAD)/moved_pin) on east" $(ACCEPT_BAD).log \
		&& grep -q "^FAIL boundary SS: 1 figures .*$$(cat $(ACCEPT_BAD)/changed_pin) setup" $(ACCEPT_BAD).log \
		&& [ $$(grep -c "^FAIL" $(ACCEPT_BAD).log) -eq 2 ] \
		|| { echo "flow: the acceptance failed for another reason"; exit 1; }; \
	echo "flow: the acceptance rejected the moved pin and the changed arc"
