# Nanton-ATU revision B

REVB = $(FLOW_BUILD)/revb
REVB_SDC = constraints/atu_revb_func.sdc constraints/atu_revb_shift.sdc $(FLOW_SDC)

.PHONY: revb revb-count revb-count-bad floorplan-check-revb clock-report-revb

revb: $(REVB)/atu_revb_final.gds

# Pin move, buffers, repair and global route on the base final database
$(REVB)/eco.hash: $(FLOW_BUILD)/atu_final.odb eco/revb.tcl flow/setup.tcl $(REVB_SDC) FORCE
	$(flow_hash)

$(REVB)/atu_revb_global_route.odb: $(REVB)/eco.hash
	@echo "flow: running the revision B ECO"
	ulimit -v $(FLOW_MEMORY_KB); $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -log $(REVB)/eco.log -exit eco/revb.tcl

# Detailed route, fill, database, DEF, netlist and GDS
$(REVB)/route.hash: $(REVB)/atu_revb_global_route.odb eco/revb_route.tcl flow/setup.tcl FORCE
	$(call flow_hash,$(if $(FLOW_ROUTE_END_ITER),route_end_iter $(FLOW_ROUTE_END_ITER)))

$(REVB)/atu_revb_final.gds: $(REVB)/route.hash
	@echo "flow: running the revision B route"
	ulimit -v $(FLOW_ROUTE_MEMORY_KB); $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -log $(REVB)/route.log -exit eco/revb_route.tcl

$(REVB)/atu_revb_final.odb $(REVB)/atu_revb_final.def $(REVB)/atu_revb.v: $(REVB)/atu_revb_final.gds

# Added and moved instances, clock tree, power grid and pins against the base
revb-count: $(FLOW_BUILD)/atu_final.odb $(REVB)/atu_revb_final.odb
	@echo "flow: counting the revision B change"
	REVB_BASE_DB=$(FLOW_BUILD)/atu_final.odb REVB_DB=$(REVB)/atu_revb_final.odb \
		openroad -no_init -no_splash -exit scripts/revb_count.tcl

# The count must reject a copy with one clock buffer moved
revb-count-bad: $(FLOW_BUILD)/atu_final.odb $(REVB)/atu_revb_final.odb
	@echo "flow: counting a revision B layout with one clock buffer moved"
	REVB_DB=$(REVB)/atu_revb_final.odb REVB_BAD_DB=$(REVB)/revb_count_bad.odb \
		openroad -no_init -no_splash -exit tests/cases/revb_count_bad/move_clock_buffer.tcl
	@REVB_BASE_DB=$(FLOW_BUILD)/atu_final.odb REVB_DB=$(REVB)/revb_count_bad.odb openroad -no_init -no_splash -exit scripts/revb_count.tcl \
		> $(REVB)/revb_count_bad.log 2>&1; status=$$?; grep "^FAIL" $(REVB)/revb_count_bad.log; \
	if [ $$status -eq 0 ]; then echo "flow: the count passed a moved clock buffer"; exit 1; fi; \
	grep -q "^FAIL clock_tree: .* moved from" $(REVB)/revb_count_bad.log \
		|| { echo "flow: the count failed for another reason"; exit 1; }; \
	echo "flow: the count rejected the moved clock buffer"

# Floorplan and scan targets of revision B
floorplan-check-revb: $(REVB)/atu_revb_final.odb
	@echo "flow: checking the floorplan of $<"
	$(FLOW_ENV) FLOORPLAN_REVISION=b FLOORPLAN_STAGE=final FLOORPLAN_DB=$< openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/floorplan_check.tcl

# Clock tree report of revision B, and its rejection of a weakened buffer in a copy of revision B
clock-report-revb: $(REVB)/atu_revb_final.odb
	$(MAKE) clock-report clock-report-bad CLOCK_REPORT_SOURCE=$< CLOCK_REPORT_BUILD=$(REVB)
