SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dnr.toml

include flow/flow.mk

.PHONY: test model-test cases cases-check views-check function early floorplan-check bumps bumps-check \
	signoff check-layout check-sensor-ir check-sensor-timing check-scan-shift check-xstate

# CI SUITE
# The flow goes through global placement here. The full placement with
# repair is `make place`.
test: model-test cases-check views-check function early floorplan-check bumps-check

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

views-check:
	$(PYTHON) signoff/checks/sensor_views.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

early: $(DNR_BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(DNR_BUILD)/global_place.odb -j 4 --out build/signoff/early

floorplan-check: $(DNR_BUILD)/global_place.odb
	$(PYTHON) signoff/checks/floorplan.py $(DNR_BUILD)/global_place.odb

# BUMP SOURCES
# The drop analysis takes the SoC's bumps as points on the M9 straps, which
# signoff/bumps.tcl derives from the power grid. The committed file must
# match the grid that the flow builds.
BUMPS_RUN = openroad -no_init -no_splash -exit signoff/bumps.tcl

bumps: $(DNR_BUILD)/pdn.odb
	DNR_BUMPS_DB=$< DNR_BUMPS_TOML=signoff/dnr.bumps.toml $(BUMPS_RUN)

bumps-check: $(DNR_BUILD)/pdn.odb
	DNR_BUMPS_DB=$< DNR_BUMPS_TOML=$(DNR_BUILD)/dnr.bumps.toml $(BUMPS_RUN)
	diff -q signoff/dnr.bumps.toml $(DNR_BUILD)/dnr.bumps.toml

# SIGN-OFF
# Builds the design to GDS, runs the whole sign-off and then the project's
# own checks of the targets that sign-off does not measure. A failing check
# does not stop the others, and the target fails at the end if any did. The
# running time is written to build/dnr/logs/signoff.seconds.
SIGNOFF_OUT := build/signoff/dnr
OWN_CHECKS := check-layout check-sensor-ir check-sensor-timing check-scan-shift check-xstate bumps-check

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) $(DNR_BUILD)/final.gds || exit 1; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	echo $$(( $$(date +%s) - start )) > $(DNR_BUILD)/logs/signoff.seconds; \
	echo "make signoff: $$(cat $(DNR_BUILD)/logs/signoff.seconds) s, own checks and sign-off status $$status"; \
	exit $$status

check-layout:
	$(PYTHON) signoff/checks/layout.py $(DNR_BUILD)/final.odb $(DNR_BUILD)/synth.v

check-sensor-ir:
	$(PYTHON) signoff/checks/sensor_ir.py $(SIGNOFF_OUT)

check-sensor-timing:
	$(PYTHON) signoff/checks/sensor_timing.py --odb $(DNR_BUILD)/final.odb --signoff $(SIGNOFF_OUT)

# The simulations work outside the sign-off folder, which each run empties.
check-scan-shift:
	$(PYTHON) signoff/checks/scan_shift.py $(DNR_BUILD)/final.v $(DNR_BUILD)/reports/scan_chains.tsv build/checks/scan_shift

check-xstate:
	$(PYTHON) signoff/checks/xstate.py $(DNR_BUILD)/final.v build/checks/xstate
