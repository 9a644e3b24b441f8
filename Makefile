# Ulva-FEC build: model, generated sources, bench, flow and sign-off.

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ulva_fec.toml
JOBS ?= 8
# SIGNOFF_FLAGS=--record keeps the whole sign-off of make signoff in
# runs/signoff.csv. The command refuses --release beside --record, since a
# release is judged against the record: make release runs it afterwards.
SIGNOFF_FLAGS ?=

.PHONY: all rom cases model-test lint bench mutants coverage ci-function ci-flow ci own-checks signoff release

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# OWN CHECKS
# Every check runs on the final results of FLOW_VARIANT, even after one fails.
OWN_CHECKS = check-floorplan-final check-vt check-spares check-scan-shift check-reset-x check-reset-x-rtl check-equiv-rtl

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# CONTINUOUS INTEGRATION
# The function checks run beside the flow, which stops at global placement.
# Both run to the end, and the target fails if either failed.
ci-flow: check-floorplan-global early-global

ci: model-test
	$(MAKE) --no-print-directory -j 2 -k ci-function ci-flow

# FULL SIGN-OFF
# The whole flow to GDS and the hand-off views, then the sign-off command and
# the own checks beside revision B1 on the A0 database (its ECO, sign-off and
# base-layer XOR, logged to build/b1-signoff.log), then B1's views. Each runs
# to the end, and the target fails if any failed.
B1_JOBS ?= 6

signoff: final views
	status=0; \
	$(MAKE) --no-print-directory b1-signoff JOBS=$(B1_JOBS) > build/b1-signoff.log 2>&1 & b1=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulva_fec || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$b1 || status=1; \
	tail -n 60 build/b1-signoff.log; \
	$(MAKE) --no-print-directory b1-views || status=1; \
	exit $$status

# RELEASE
# The release bars on both revisions, after make signoff SIGNOFF_FLAGS=--record.
release:
	status=0; \
	signoff run $(B1_SIGNOFF_CONFIG) -D a0=$(FLOW_VARIANT) -j $(B1_JOBS) --release --out build/signoff/release_b1 \
	  > build/release-b1.log 2>&1 & b1=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(JOBS) --release --out build/signoff/release || status=1; \
	wait $$b1 || status=1; \
	tail -n 40 build/release-b1.log; \
	exit $$status
