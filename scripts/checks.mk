FLOW_VARIANT ?= base
CHECK_RESULTS ?= build/flow/results/asap7/ulva_fec/$(FLOW_VARIANT)
CHECK_WORK ?= build/checks/$(FLOW_VARIANT)
PYTHON ?= python3
OPENROAD_PYTHON = openroad -python -exit

.PHONY: check-floorplan-final check-vt check-spares check-scan-shift check-reset-x check-reset-x-rtl check-equiv-rtl check-bad-inputs

# OWN SIGN-OFF CHECKS
# These read the results of a finished flow and build nothing. Keep-outs are
# judged on the placed database, because the hold buffers of the SRAM inputs
# may use them once the clock tree is in. Chains are judged on the final one,
# against the list of their reordering after the tree.
check-floorplan-final:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(CHECK_RESULTS)/2_floorplan.odb --placed $(CHECK_RESULTS)/3_place.odb \
	  --chains $(CHECK_RESULTS)/4_1_scan_chains.txt --scan-database $(CHECK_RESULTS)/6_final.odb

check-vt:
	$(PYTHON) scripts/check_vt.py $(CHECK_RESULTS)/6_final.v
	$(OPENROAD_PYTHON) scripts/check_vt.py $(CHECK_RESULTS)/6_final.odb

check-spares:
	$(OPENROAD_PYTHON) scripts/check_spares.py $(CHECK_RESULTS)/6_final.odb --config flow/config.mk --tree

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_RESULTS)/6_final.v --work $(CHECK_WORK)/scan_shift

check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --netlist $(CHECK_RESULTS)/1_2_yosys.v --work $(CHECK_WORK)/reset_x_synth
	$(PYTHON) scripts/check_reset_x.py --netlist $(CHECK_RESULTS)/6_final.v --work $(CHECK_WORK)/reset_x_final

# CHECKS ON THE RTL
# These need no flow results. A module of design.json that differs from the
# frozen RTL is proved equivalent to its frozen copy, in both directions. The
# three files of the channel port retiming are proved together against the
# frozen top level instead, at the channel macro pins.
RTL_FREEZE ?= 6f64de8
# Functional mends after the freeze, as COMMIT:FILE, each file then proved
# against its mend.
RTL_MENDS ?= 11eebbd:rtl/ulva_apb_regs.sv 11eebbd:rtl/ulva_config_copy.sv 11eebbd:rtl/ulva_sync2_clear.sv

check-reset-x-rtl:
	$(PYTHON) scripts/check_reset_x.py --rtl --work $(CHECK_WORK)/reset_x_rtl

check-equiv-rtl:
	scripts/equiv_rtl.sh $(RTL_FREEZE) $(CHECK_WORK)/equiv_rtl $(RTL_MENDS)

# CHECKS ON SPOILED INPUTS
check-bad-inputs:
	scripts/tests/bad_inputs.sh $(CHECK_RESULTS) $(CHECK_WORK)/bad
