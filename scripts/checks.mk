CHECK_RESULTS ?= build/flow/results/asap7/ulva_fec/base
CHECK_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_DB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_WORK ?= build/checks
PYTHON ?= python3
OPENROAD_PYTHON = openroad -python -exit

.PHONY: check-reset-x check-reset-x-rtl check-vt check-spares check-bad-inputs

# OWN SIGN-OFF CHECKS
check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --netlist $(CHECK_NETLIST) --work $(CHECK_WORK)/reset_x

# Icarus does not compile the present RTL, so this fails until it does.
check-reset-x-rtl:
	$(PYTHON) scripts/check_reset_x.py --rtl --work $(CHECK_WORK)/reset_x_rtl

check-vt:
	$(PYTHON) scripts/check_vt.py $(CHECK_NETLIST)
	$(OPENROAD_PYTHON) scripts/check_vt.py $(CHECK_DB)

check-spares:
	$(OPENROAD_PYTHON) scripts/check_spares.py $(CHECK_DB) --config flow/config.mk

# CHECKS ON SPOILED INPUTS
check-bad-inputs:
	scripts/tests/bad_inputs.sh $(CHECK_NETLIST) $(CHECK_DB) $(CHECK_WORK)/bad
