SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dnr.toml

include flow/flow.mk

.PHONY: test model-test cases cases-check views-check function early floorplan-check

# CI SUITE
# The flow goes through global placement here. The full placement with
# repair is `make place`.
test: model-test cases-check views-check function early floorplan-check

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
