SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dnr.toml

include flow/flow.mk

.PHONY: test model-test cases cases-check views-check eco-cells-test function early floorplan-check bumps bumps-check \
	signoff check-layout check-gaps check-sensor-ir check-sensor-timing check-scan-shift check-xstate check-views check-spares handoff views-repeat views-compare

# CI SUITE
# The flow goes through global placement here. The full placement with
# repair is `make place`.
test: model-test cases-check views-check eco-cells-test function early floorplan-check bumps-check views-repeat

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

views-check:
	$(PYTHON) signoff/checks/sensor_views.py

# The ECO's procedures for path nets, slew drivers and delay cells, on a
# small design with every case that they must read or list as left.
eco-cells-test:
	@mkdir -p $(DNR_BUILD)/logs
	openroad -no_init -no_splash -threads 1 -exit -log $(DNR_BUILD)/logs/eco_cells_test.log tests/eco/eco_cells.tcl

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
# Builds the design to GDS and the hand-off views, runs the whole sign-off
# and then the project's own checks of the targets that sign-off does not
# measure. The view repeat runs first, since a fault of sign-off reads its
# views. A failing check does not stop the others, and the target fails at
# the end if any did. The running time is written to
# build/dnr/logs/signoff.seconds.
SIGNOFF_OUT := build/signoff/dnr
SIGNOFF_ARGS ?= -j 10 --record
OWN_CHECKS := check-layout check-gaps check-sensor-ir check-sensor-timing check-scan-shift check-xstate bumps-check check-views check-spares

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) $(DNR_BUILD)/final.gds views || exit 1; \
	$(MAKE) handoff HANDOFF_DIR=$(DNR_BUILD)/handoff || exit 1; \
	$(MAKE) views-repeat || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	echo $$(( $$(date +%s) - start )) > $(DNR_BUILD)/logs/signoff.seconds; \
	echo "make signoff: $$(cat $(DNR_BUILD)/logs/signoff.seconds) s, own checks and sign-off status $$status"; \
	exit $$status

check-layout:
	$(PYTHON) signoff/checks/layout.py $(DNR_BUILD)/final.odb $(DNR_BUILD)/synth.v

# Room for the ECO's buffers between the decap cells, counted on any
# placed database (DNR_GAPS_DB).
DNR_GAPS_DB ?= $(DNR_BUILD)/final.odb

check-gaps:
	$(PYTHON) signoff/checks/gaps.py $(DNR_GAPS_DB)

check-sensor-ir:
	$(PYTHON) signoff/checks/sensor_ir.py $(SIGNOFF_OUT)

check-sensor-timing:
	$(PYTHON) signoff/checks/sensor_timing.py --odb $(DNR_BUILD)/final.odb --signoff $(SIGNOFF_OUT)

# The simulations work outside the sign-off folder, which each run empties.
check-scan-shift:
	$(PYTHON) signoff/checks/scan_shift.py $(DNR_BUILD)/final.v $(DNR_BUILD)/reports/scan_chains.tsv build/checks/scan_shift

check-xstate:
	$(PYTHON) signoff/checks/xstate.py $(DNR_BUILD)/final.v build/checks/xstate

# The spare groups of the final database, and their cells against the placed
# database, where they were fixed.
check-spares:
	$(PYTHON) signoff/checks/spares.py $(DNR_BUILD)/final.odb --reference $(DNR_BUILD)/place.odb

# The hand-off views against flat timing of the final database on the
# parasitics extracted with them.
check-views:
	$(PYTHON) signoff/checks/views.py --odb $(DNR_BUILD)/final.odb --views $(DNR_VIEWS_DIR) \
		--spef $(DNR_VIEWS_DIR)/dnr.spef --work build/checks/views

# HAND-OFF
# VIEW REPEAT
# Every view writer runs twice on the placed database, each copy in
# processes of its own with its own stamps. Sign-off compares committed views
# with views written by another run, so each must come out byte for byte the
# same. The placed database has no wires, so no parasitics are read.
# The second copy runs with a longer environment, which moves the heap: a
# writer that orders by address, as write_sdc does for derates, then differs.
VIEWS_REPEAT_DIR := build/checks/views_repeat

views-repeat: $(DNR_BUILD)/global_place.odb
	rm -rf $(VIEWS_REPEAT_DIR)
	for copy in first second; do \
		pad=""; if [ $$copy = second ]; then pad=$$(printf '%04000d' 0); fi; \
		mkdir -p $(VIEWS_REPEAT_DIR)/$$copy/logs $(VIEWS_REPEAT_DIR)/$$copy/views; \
		DNR_VIEWS_PAD=$$pad $(MAKE) -j 8 views DNR_BUILD=$(VIEWS_REPEAT_DIR)/$$copy \
			DNR_VIEWS_DIR=$(VIEWS_REPEAT_DIR)/$$copy/views DNR_VIEWS_DB=$(DNR_BUILD)/global_place.odb \
			DNR_VIEWS_WIRES=0 DNR_THREADS=1 > $(VIEWS_REPEAT_DIR)/$$copy/make.log 2>&1 || \
			{ tail -20 $(VIEWS_REPEAT_DIR)/$$copy/make.log; exit 1; }; \
	done
	$(MAKE) views-compare

views-compare:
	$(PYTHON) signoff/checks/views_repeat.py $(VIEWS_REPEAT_DIR)/first/views $(VIEWS_REPEAT_DIR)/second/views

# The text views that chip integration reads, each under a line that names
# its generator. make handoff fills the committed folder from the views that
# make views wrote. Sign-off compares that folder with a second copy, which
# make handoff HANDOFF_DIR=$(DNR_BUILD)/handoff writes from the views just
# built.
HANDOFF_DIR ?= handoff
HANDOFF_MODELS := $(foreach corner,slow typical fast,$(foreach timing,early late,dnr_$(corner)_$(timing).lib))
HANDOFF_VIEWS := dnr.lef $(HANDOFF_MODELS) dnr_func.sdc dnr_shift.sdc

handoff:
	@for view in $(HANDOFF_VIEWS); do \
		test -s $(DNR_VIEWS_DIR)/$$view || { echo "$(DNR_VIEWS_DIR)/$$view is missing; make views writes it"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR)
	{ echo "# Generated by flow/views_abstract.tcl (make views) from the final database. Do not edit."; \
		cat $(DNR_VIEWS_DIR)/dnr.lef; } > $(HANDOFF_DIR)/dnr.lef
	for model in $(HANDOFF_MODELS); do \
		{ echo "/* Generated by flow/views_liberty.tcl (make views) from the final database. Do not edit. */"; \
			cat $(DNR_VIEWS_DIR)/$$model; } > $(HANDOFF_DIR)/$$model; \
	done
	for mode in func shift; do \
		{ echo "# Generated by flow/views_sdc.tcl (make views) from the final database. Do not edit."; \
			cat $(DNR_VIEWS_DIR)/dnr_$$mode.sdc; } > $(HANDOFF_DIR)/dnr_$$mode.sdc; \
	done
