# Own checks of the layout and the RTL

CHECKS_BUILD ?= build/checks
CHECKS_DB ?= $(firstword $(wildcard build/flow/atu_final.odb) build/flow/detail_place.odb)
CHECKS_CHAINS ?= build/flow/scan_chains.txt
CHECKS_RTL ?= rtl
CHECKS_DB_REVB ?= build/flow/revb/atu_revb_final.odb
HOLD_TARGET ?= 1500
CHECKS_LAYOUT = scan-shift scan-shift-bad vt-share vt-share-bad hold-cells hold-cells-bad

.PHONY: own-checks own-checks-revb scan-shift scan-shift-bad xcheck xcheck-bad vt-share vt-share-bad hold-cells hold-cells-bad

own-checks: xcheck xcheck-bad $(CHECKS_LAYOUT) own-checks-revb

# The layout checks again on revision B, each with its bad copy made from revision B
# Revision B keeps the base's scan chains, so the chain list is the base's.
own-checks-revb:
	$(MAKE) -k $(CHECKS_LAYOUT) CHECKS_DB=$(CHECKS_DB_REVB) CHECKS_BUILD=$(CHECKS_BUILD)/revb

# Scan shift through every chain
scan-shift:
	scripts/scan_shift.sh $(CHECKS_DB) $(CHECKS_CHAINS) $(CHECKS_BUILD)/scan_shift

# The scan shift must reject a copy with one flop of chain 7 bypassed
scan-shift-bad:
	@echo "checks: scan shift on a copy of $(CHECKS_DB) with one flop of chain 7 bypassed"
	@mkdir -p $(CHECKS_BUILD)/scan_shift_bad
	SCAN_DB=$(CHECKS_DB) SCAN_CHAINS=$(CHECKS_CHAINS) SCAN_BAD_DB=$(CHECKS_BUILD)/scan_shift_bad/bypass.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_shift_bad/bypass.tcl
	@{ scripts/scan_shift.sh $(CHECKS_BUILD)/scan_shift_bad/bypass.odb $(CHECKS_CHAINS) $(CHECKS_BUILD)/scan_shift_bad; \
		echo $$? > $(CHECKS_BUILD)/scan_shift_bad/status; } 2>&1 | tee $(CHECKS_BUILD)/scan_shift_bad/run.log
	@if [ "$$(cat $(CHECKS_BUILD)/scan_shift_bad/status)" = 0 ]; then \
		echo "checks: FAIL, the scan shift passed a bypassed flop"; exit 1; fi
	@grep -q "^scan_shift: chain  7 FAIL, measured" $(CHECKS_BUILD)/scan_shift_bad/run.log \
		&& [ $$(grep -c "^scan_shift: chain .* ok," $(CHECKS_BUILD)/scan_shift_bad/run.log) -eq 15 ] \
		|| { echo "checks: FAIL, the scan shift failed the bypassed copy for another reason"; exit 1; }
	@echo "checks: PASS, the scan shift rejected the bypassed flop on chain 7"

# Control outputs known after reset, in four states
xcheck:
	scripts/xcheck.sh $(CHECKS_RTL) $(CHECKS_BUILD)/xcheck

# The four-state run must reject a walker clock gate whose enable lacks the reset
xcheck-bad:
	@echo "checks: four-state run on a copy of $(CHECKS_RTL) whose walker clock gate ignores the reset"
	@rm -rf $(CHECKS_BUILD)/xcheck_bad
	@mkdir -p $(CHECKS_BUILD)/xcheck_bad
	cp -r $(CHECKS_RTL) $(CHECKS_BUILD)/xcheck_bad/rtl
	patch -p1 -d $(CHECKS_BUILD)/xcheck_bad < tests/cases/xcheck_bad/walker_gate.patch
	@{ scripts/xcheck.sh $(CHECKS_BUILD)/xcheck_bad/rtl $(CHECKS_BUILD)/xcheck_bad; \
		echo $$? > $(CHECKS_BUILD)/xcheck_bad/status; } 2>&1 | tee $(CHECKS_BUILD)/xcheck_bad/run.log
	@if [ "$$(cat $(CHECKS_BUILD)/xcheck_bad/status)" = 0 ]; then \
		echo "checks: FAIL, the four-state run passed a clock gate that ignores the reset"; exit 1; fi
	@grep -q "^xcheck: host_rd_valid FAIL" $(CHECKS_BUILD)/xcheck_bad/run.log \
		|| { echo "checks: FAIL, the four-state run failed the patched RTL for another reason"; exit 1; }
	@echo "checks: PASS, the four-state run rejected the walker clock gate"

# SLVT share of the standard cells
vt-share:
	VT_DB=$(CHECKS_DB) openroad -no_init -no_splash -exit scripts/vt_share.tcl

# The share check must reject a copy with half of its LVT cells in SLVT
vt-share-bad:
	@echo "checks: SLVT share of a copy of $(CHECKS_DB) with half of its LVT cells in SLVT"
	@mkdir -p $(CHECKS_BUILD)/vt_share_bad
	VT_DB=$(CHECKS_DB) VT_BAD_DB=$(CHECKS_BUILD)/vt_share_bad/swapped.odb \
		openroad -no_init -no_splash -exit tests/cases/vt_share_bad/swap.tcl
	@{ VT_DB=$(CHECKS_BUILD)/vt_share_bad/swapped.odb openroad -no_init -no_splash -exit scripts/vt_share.tcl; \
		echo $$? > $(CHECKS_BUILD)/vt_share_bad/status; } 2>&1 | tee $(CHECKS_BUILD)/vt_share_bad/run.log
	@if [ "$$(cat $(CHECKS_BUILD)/vt_share_bad/status)" = 0 ]; then \
		echo "checks: FAIL, the share check passed a copy over the limit"; exit 1; fi
	@grep -q "^vt_share: FAIL, SLVT is" $(CHECKS_BUILD)/vt_share_bad/run.log \
		|| { echo "checks: FAIL, the share check failed the swapped copy for another reason"; exit 1; }
	@echo "checks: PASS, the share check rejected the swapped copy"

# Hold cells in the layout against HOLD_TARGET
hold-cells:
	@mkdir -p $(CHECKS_BUILD)/hold_cells
	@{ HOLD_DB=$(CHECKS_DB) HOLD_TARGET=$(HOLD_TARGET) openroad -no_init -no_splash -exit scripts/hold_classes.tcl; \
		echo $$? > $(CHECKS_BUILD)/hold_cells/status; } 2>&1 | tee $(CHECKS_BUILD)/hold_cells/run.log
	@grep -Eq "^hold_classes: PASS, [0-9]+ hold cells" $(CHECKS_BUILD)/hold_cells/run.log \
		&& [ "$$(cat $(CHECKS_BUILD)/hold_cells/status)" = 0 ] \
		|| { echo "checks: FAIL, the hold cell count of $(CHECKS_DB) is over $(HOLD_TARGET) or was not made"; exit 1; }

# The count must reject a copy with hold buffers added past the target
hold-cells-bad:
	@echo "checks: hold cell count of a copy of $(CHECKS_DB) with hold buffers added past $(HOLD_TARGET)"
	@mkdir -p $(CHECKS_BUILD)/hold_cells_bad
	@{ HOLD_DB=$(CHECKS_DB) HOLD_TARGET=$(HOLD_TARGET) HOLD_BAD_DB=$(CHECKS_BUILD)/hold_cells_bad/added.odb \
		openroad -no_init -no_splash -exit tests/cases/hold_cells_bad/add.tcl; \
		echo $$? > $(CHECKS_BUILD)/hold_cells_bad/add_status; } 2>&1 | grep -v "^\[WARNING STA-1" | tee $(CHECKS_BUILD)/hold_cells_bad/add.log
	@if [ "$$(cat $(CHECKS_BUILD)/hold_cells_bad/add_status)" != 0 ]; then \
		echo "checks: FAIL, the bad copy could not be made"; exit 1; fi
	@total=$$(sed -n 's/^add: [0-9]* hold buffers added on scan hops, \([0-9]*\) hold cells in all$$/\1/p' $(CHECKS_BUILD)/hold_cells_bad/add.log); \
		[ -n "$$total" ] || { echo "checks: FAIL, the bad copy reported no hold cell count"; exit 1; }; \
		echo $$total > $(CHECKS_BUILD)/hold_cells_bad/expected
	@{ HOLD_DB=$(CHECKS_BUILD)/hold_cells_bad/added.odb HOLD_TARGET=$(HOLD_TARGET) openroad -no_init -no_splash -exit scripts/hold_classes.tcl; \
		echo $$? > $(CHECKS_BUILD)/hold_cells_bad/status; } 2>&1 | tee $(CHECKS_BUILD)/hold_cells_bad/run.log
	@if [ "$$(cat $(CHECKS_BUILD)/hold_cells_bad/status)" = 0 ]; then \
		echo "checks: FAIL, the hold cell count passed a copy over the target"; exit 1; fi
	@grep -q "^hold_classes: FAIL, $$(cat $(CHECKS_BUILD)/hold_cells_bad/expected) hold cells, over the target of $(HOLD_TARGET)" \
		$(CHECKS_BUILD)/hold_cells_bad/run.log \
		|| { echo "checks: FAIL, the hold cell count failed the added copy for another reason"; exit 1; }
	@echo "checks: PASS, the hold cell count rejected the copy with $$(cat $(CHECKS_BUILD)/hold_cells_bad/expected) hold cells"
