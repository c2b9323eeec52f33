# Nanton-ATU implementation flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_MEMORY_KB ?= 20000000
FLOW_VT ?= LVT SLVT
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ATU_DESIGN_JSON ?= design.json
ATU_VERILOG ?= $(sort $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ATU_DESIGN_JSON))))

FLOW_SDC = constraints/atu.sdc constraints/atu_func.sdc constraints/atu_shift.sdc
FLOW_ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/atu/base

# ORFS runs synthesis only. DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the list goes on the command line.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	NUM_CORES=$(FLOW_THREADS) \
	ATU_VERILOG="$(ATU_VERILOG)" \
	ASAP7_USE_VT="$(FLOW_VT)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_ROUTE_END_ITER=$(FLOW_ROUTE_END_ITER) \
	FLOW_VT="$(FLOW_VT)" FLOW_DONT_USE="$(FLOW_DONT_USE)"

# Stage hash
# A stage is redone only when the content of its inputs changes. The hash file is rewritten only then, so its date alone drives make.
define flow_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(FLOW_THREADS) vt $(FLOW_VT) dont_use $(FLOW_DONT_USE)"; $(if $(1),echo "$(1)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Stage run
# Memory is capped so that a runaway stage stops instead of taking the machine.
define flow_stage
	@echo "flow: running $(1)"
	ulimit -v $(or $(2),$(FLOW_MEMORY_KB)); $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/$(1).log -exit flow/$(1).tcl
endef

.PHONY: synth floorplan pdn place flow-ci timing-place floorplan-check floorplan-check-bad floorplan-check-final floorplan-check-final-bad FORCE
FORCE:

synth: $(FLOW_BUILD)/synth.odb
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/detail_place.odb
timing-place: $(FLOW_BUILD)/timing_place.rpt
flow-ci: floorplan-check floorplan-check-bad

# Synthesis
$(FLOW_BUILD)/synth.hash: flow/config.mk flow/synth.tcl $(FLOW_SDC) $(ATU_VERILOG) FORCE
	$(flow_hash)

$(FLOW_BUILD)/synth.odb: $(FLOW_BUILD)/synth.hash
	$(if $(ATU_VERILOG),,$(error flow: $(ATU_DESIGN_JSON) lists no RTL))
	@echo "flow: running synthesis"
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth
	$(call flow_stage,synth)

# Floorplan, macros, pins and taps
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.odb flow/floorplan.tcl flow/capture.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call flow_stage,floorplan)

# Power grid
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call flow_stage,pdn)

# Scan flop swap
$(FLOW_BUILD)/scan_swap.hash: $(FLOW_BUILD)/pdn.odb flow/scan_swap.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/scan_swap.hash
	$(call flow_stage,scan_swap)

# Global placement
$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/scan_swap.odb flow/global_place.tcl flow/capture.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.hash
	$(call flow_stage,global_place)

# Scan stitching
$(FLOW_BUILD)/scan_stitch.hash: $(FLOW_BUILD)/global_place.odb flow/scan_stitch.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/scan_stitch.hash
	$(call flow_stage,scan_stitch)

# Repair and detailed placement
$(FLOW_BUILD)/detail_place.hash: $(FLOW_BUILD)/scan_stitch.odb flow/detail_place.tcl flow/capture.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/detail_place.hash
	$(call flow_stage,detail_place)

# Timing after placement
$(FLOW_BUILD)/timing_place.hash: $(FLOW_BUILD)/detail_place.odb flow/timing_place.tcl flow/setup.tcl $(FLOW_SDC) FORCE
	$(flow_hash)

$(FLOW_BUILD)/timing_place.rpt: $(FLOW_BUILD)/timing_place.hash
	$(call flow_stage,timing_place)

# Placed database for the early sign-off run
$(FLOW_BUILD)/atu_place.odb: $(FLOW_BUILD)/scan_stitch.odb
	cp $< $@

# Floorplan targets on the stitched placement
floorplan-check: $(FLOW_BUILD)/scan_stitch.odb
	@echo "flow: checking the floorplan of $(FLOW_BUILD)/scan_stitch.odb"
	$(FLOW_ENV) FLOORPLAN_DB=$(FLOW_BUILD)/scan_stitch.odb openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/floorplan_check.tcl

# Floorplan and scan targets on the final layout
floorplan-check-final: $(FLOW_BUILD)/atu_final.odb
	@echo "flow: checking the floorplan of $<"
	$(FLOW_ENV) FLOORPLAN_STAGE=final FLOORPLAN_DB=$< openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/floorplan_check.tcl

# The final check must reject a copy whose chain 7 forks past a bypassed flop
floorplan-check-final-bad: $(FLOW_BUILD)/atu_final.odb
	@echo "flow: checking a final layout with one flop of chain 7 bypassed"
	SCAN_DB=$< SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt SCAN_BAD_DB=$(FLOW_BUILD)/floorplan_final_bad.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_shift_bad/bypass.tcl
	@FLOORPLAN_STAGE=final FLOORPLAN_DB=$(FLOW_BUILD)/floorplan_final_bad.odb openroad -no_init -no_splash -exit scripts/floorplan_check.tcl \
		> $(FLOW_BUILD)/floorplan_final_bad.log 2>&1; status=$$?; grep "^FAIL" $(FLOW_BUILD)/floorplan_final_bad.log; \
	if [ $$status -eq 0 ]; then echo "flow: the final check passed a bypassed flop"; exit 1; fi; \
	grep -q "^FAIL scan_chains: .*chain 7 forks" $(FLOW_BUILD)/floorplan_final_bad.log \
		|| { echo "flow: the final check failed for another reason"; exit 1; }; \
	echo "flow: the final check rejected the bypassed flop"

# The floorplan check must reject a copy with one pin, one way and one capture register out of plan
floorplan-check-bad: $(FLOW_BUILD)/scan_stitch.odb
	@echo "flow: checking a floorplan with one pin, one way and one capture register out of plan"
	FLOORPLAN_DB=$(FLOW_BUILD)/scan_stitch.odb FLOORPLAN_BAD_DB=$(FLOW_BUILD)/floorplan_bad.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_bad/break.tcl
	@FLOORPLAN_DB=$(FLOW_BUILD)/floorplan_bad.odb openroad -no_init -no_splash -exit scripts/floorplan_check.tcl \
		> $(FLOW_BUILD)/floorplan_bad.log 2>&1; status=$$?; grep "^FAIL" $(FLOW_BUILD)/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "flow: the floorplan check passed a bad floorplan"; exit 1; fi; \
	grep -q "^FAIL pin_sides" $(FLOW_BUILD)/floorplan_bad.log && grep -q "^FAIL tc_orientation" $(FLOW_BUILD)/floorplan_bad.log \
		&& grep -q "^FAIL response_capture" $(FLOW_BUILD)/floorplan_bad.log \
		|| { echo "flow: the floorplan check failed for another reason"; exit 1; }; \
	echo "flow: the floorplan check rejected the bad floorplan"
