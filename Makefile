# Nanton-ATU block build

SIGNOFF_CORES ?= 8
# Extra flags of the whole sign-off run, such as --record after a change that moves its figures
SIGNOFF_FLAGS ?=
CONFIG := signoff/atu.toml
CONFIG_REVB := signoff/atu_revb.toml

.PHONY: all check ci-function bench early model power-sources signoff clean

all: place

# Function checks on the RTL and the bench
check:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/check

bench: check

# Function checks for continuous integration
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# Shootdown protocol models, outside CI
model:
	$(MAKE) -C model

-include flow/flow.mk
-include flow/back.mk
-include flow/eco.mk
-include flow/revb.mk
-include flow/views.mk
-include scripts/checks.mk

# Constraints and taps on the placed database
early: build/flow/atu_place.odb
	signoff run $(CONFIG) --early build/flow/atu_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# Bump feed points from the power grid
build/flow/atu_power.toml: build/flow/pdn.odb scripts/power_sources.tcl
	ATU_DB=build/flow/pdn.odb ATU_POWER_TOML=$@ openroad -no_splash -no_init -exit scripts/power_sources.tcl

power-sources: build/flow/atu_power.toml
	cp build/flow/atu_power.toml signoff/atu_power.toml

# Whole sign-off of both revisions, then the own checks
# Revision B's sign-off runs even when the base's fails, and the own checks run even when sign-off fails. make fails if any does.
signoff: final build/flow/atu_power.toml revb
	$(MAKE) views VIEWS_REVISION=revb
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); status=$$?; \
	signoff run $(CONFIG_REVB) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks clock-report clock-report-bad clock-report-revb floorplan-check-final floorplan-check-final-bad \
		views-accept views-accept-bad revb-count revb-count-bad floorplan-check-revb || status=1; \
	$(MAKE) views-accept VIEWS_REVISION=revb || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
