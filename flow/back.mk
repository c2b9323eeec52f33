# Nanton-ATU clock tree, routing and final views

# Clock slew limits in ps
# Every pin of a tree stays under 100 ps at every corner, and register and SRAM clock pins under sign-off's 60 ps at the typical corner.
CLOCK_SLEW_LIMIT ?= 100
CLOCK_SINK_SLEW_LIMIT ?= 60

# Detailed routing memory
# The router holds every via of the M1 to M2 rail connection, and a flat run reached 19.4 GB in its first pass.
FLOW_ROUTE_MEMORY_KB ?= 36000000

# Detailed routing passes
# Empty runs the router to its own end. A number stops it after that pass and keeps the violations, for a first look at a layout.
FLOW_ROUTE_END_ITER ?=

.PHONY: cts route final clock-report clock-report-bad

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/detail_route.odb
final: $(FLOW_BUILD)/atu_final.gds

# Clock tree and repair at both corners
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/detail_place.odb flow/cts.tcl flow/scan_reorder.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash
	$(call flow_stage,cts)

# Global route, repair and antennas
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.hash
	$(call flow_stage,global_route)

# Detailed route
$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/global_route.odb flow/detail_route.tcl flow/setup.tcl FORCE
	$(call flow_hash,$(if $(FLOW_ROUTE_END_ITER),route_end_iter $(FLOW_ROUTE_END_ITER)))

$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/detail_route.hash
	$(call flow_stage,detail_route,$(FLOW_ROUTE_MEMORY_KB))

# Fill, final database, DEF and GDS
$(FLOW_BUILD)/finish.hash: $(FLOW_BUILD)/eco.odb flow/finish.tcl flow/setup.tcl FORCE
	$(flow_hash)

$(FLOW_BUILD)/atu_final.gds: $(FLOW_BUILD)/finish.hash
	$(call flow_stage,finish)

$(FLOW_BUILD)/atu_final.odb $(FLOW_BUILD)/atu_final.def: $(FLOW_BUILD)/atu_final.gds

# Clock tree report on the final database
# Revision B's report sets CLOCK_REPORT_SOURCE and CLOCK_REPORT_BUILD to its own database and folder.
CLOCK_REPORT_SOURCE ?= $(FLOW_BUILD)/atu_final.odb
CLOCK_REPORT_BUILD ?= $(FLOW_BUILD)

clock-report: $(CLOCK_REPORT_SOURCE)
	@echo "flow: reporting the clock trees of $<"
	$(FLOW_ENV) CLOCK_REPORT_DB=$< CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SINK_SLEW_LIMIT=$(CLOCK_SINK_SLEW_LIMIT) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl

# The clock report must reject a copy whose tree has a weakened buffer
clock-report-bad: $(CLOCK_REPORT_SOURCE)
	@echo "flow: reporting a clock tree with one buffer weakened"
	$(FLOW_ENV) CLOCK_REPORT_DB=$< CLOCK_REPORT_BAD_DB=$(CLOCK_REPORT_BUILD)/clock_report_bad.odb \
		openroad -no_init -no_splash -exit scripts/clock_report_bad/break.tcl
	@$(FLOW_ENV) CLOCK_REPORT_DB=$(CLOCK_REPORT_BUILD)/clock_report_bad.odb CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SINK_SLEW_LIMIT=$(CLOCK_SINK_SLEW_LIMIT) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl \
		> $(CLOCK_REPORT_BUILD)/clock_report_bad.log 2>&1; status=$$?; cat $(CLOCK_REPORT_BUILD)/clock_report_bad.log; \
	if [ $$status -eq 0 ]; then echo "flow: the clock report passed a weakened tree"; exit 1; fi; \
	grep -q "worst slew .* [1-9][0-9]* over$$" $(CLOCK_REPORT_BUILD)/clock_report_bad.log \
		|| { echo "flow: the clock report failed for another reason"; exit 1; }; \
	echo "flow: the clock report rejected the weakened tree"
