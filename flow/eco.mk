# Nanton-ATU timing ECO on the routed block

# Sign-off's parasitics of the routed database, before fill
ROUTE_SIGNOFF_OUT ?= build/signoff/route
ROUTE_PARASITICS = $(ROUTE_SIGNOFF_OUT)/parasitics

.PHONY: route-parasitics timing-eco

route-parasitics: $(ROUTE_PARASITICS)/SS.spef
timing-eco: $(FLOW_BUILD)/eco.odb

# Extract the routed database
# Sign-off writes all three corners in one run, and the run empties its folder first.
$(ROUTE_PARASITICS)/SS.spef: $(FLOW_BUILD)/detail_route.odb signoff/atu_route.toml signoff/atu.limits.toml
	@echo "flow: extracting $< with sign-off"
	signoff run signoff/atu_route.toml --only parasitics -j $(SIGNOFF_CORES) -D route_odb=$< --out $(ROUTE_SIGNOFF_OUT)
	test -s $(ROUTE_PARASITICS)/SS.spef && test -s $(ROUTE_PARASITICS)/FF.spef

$(ROUTE_PARASITICS)/FF.spef: $(ROUTE_PARASITICS)/SS.spef

# Repair, legalization and routing of the changes
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/detail_route.odb $(ROUTE_PARASITICS)/SS.spef $(ROUTE_PARASITICS)/FF.spef \
		flow/eco.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(call flow_hash,$(if $(FLOW_ROUTE_END_ITER),route_end_iter $(FLOW_ROUTE_END_ITER)))

$(FLOW_BUILD)/eco.odb: export FLOW_ECO_PARASITICS = $(ROUTE_PARASITICS)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash
	$(call flow_stage,eco,$(FLOW_ROUTE_MEMORY_KB))
