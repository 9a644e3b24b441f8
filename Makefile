# Ulva-FEC build: model, generated sources, bench, flow and sign-off.

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ulva_fec.toml
JOBS ?= 8

.PHONY: all rom cases model-test lint bench mutants coverage ci-function ci signoff

all: signoff

# GENERATED SOURCES
rom:
	$(PYTHON) model/gen_bg2_rom.py --out rtl/ulva_bg2_rom.sv

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

include flow/flow.mk
include scripts/checks.mk

# CONTINUOUS INTEGRATION
ci: model-test ci-function place check-floorplan early

# FULL SIGN-OFF
# The whole flow to GDS, the sign-off command and the project's own checks.
signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out build/signoff/ulva_fec
	$(MAKE) check-reset-x check-vt check-spares
