# B1 RTL
# The frozen RTL stays in rtl/, so that make still rebuilds A0. B1 is a
# patched copy with the same files in the same order.
B1_WORK := $(CURDIR)/build/b1
B1_RTL_DIR := $(B1_WORK)/rtl
B1_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
B1_RTL := $(patsubst rtl/%,$(B1_RTL_DIR)/%,$(B1_SOURCES))
B1_DESIGN := $(CURDIR)/eco/design_b1.json
B1_SIGNOFF_CONFIG := signoff/ulva_fec_b1.toml

.PHONY: b1-rtl b1-synth b1-eco b1 b1-views b1-ready-paths b1-signoff check-base-xor

$(B1_RTL_DIR)/.patched: eco/b1.patch $(B1_SOURCES)
	rm -rf $(B1_RTL_DIR)
	mkdir -p $(B1_RTL_DIR)
	cp $(B1_SOURCES) $(B1_RTL_DIR)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(B1_WORK) < eco/b1.patch
	touch $@

$(B1_RTL): $(B1_RTL_DIR)/.patched ;

b1-rtl: $(B1_RTL)

# B1 FLOW VARIANT
# The patched RTL is synthesized for the equivalence check only. The layout
# is the A0 routed database with the ECO applied, never a new placement.
A0_VARIANT ?= $(FLOW_VARIANT)
A0_RESULTS := $(FLOW_WORK)/results/asap7/ulva_fec/$(A0_VARIANT)
B1_RESULTS := $(FLOW_WORK)/results/asap7/ulva_fec/b1

B1_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_JSON=$(B1_DESIGN) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=b1 \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

b1-synth: b1-rtl
	$(B1_ORFS) synth

# The ECO's held route is checked and repaired around its nets in passes of
# flow/route_repair.tcl (route_repair_loop in flow/flow.mk) before fill.

b1-eco:
	test -f $(A0_RESULTS)/6_final.odb || { echo "A0 has no routed database: run make final first" >&2; exit 1; }
	$(B1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_BASE_DB=$(A0_RESULTS)/6_final.odb
	cp $(B1_RESULTS)/6_0_eco.odb $(B1_RESULTS)/6_0_repair_0.odb
	cp $(B1_RESULTS)/6_0_eco_nets.txt $(B1_RESULTS)/6_0_repair_nets.txt
	$(call route_repair_loop,$(B1_ORFS),$(B1_RESULTS),6_0_repair)
	$(B1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b1_fill.tcl RUN_LOG_NAME_STEM=6_0_fill \
	  FILL_IN_DB=$(B1_RESULTS)/6_0_repair_clean.odb ECO_BASE_DB=$(A0_RESULTS)/6_final.odb
	cp $(B1_RESULTS)/6_1_fill.sdc $(B1_RESULTS)/6_final.sdc
	$(B1_ORFS) do-6_report do-gds

b1: b1-synth b1-eco

# B1 HAND-OFF VIEWS
# The same views as A0, from the B1 results.
B1_VIEWS := $(FLOW_WORK)/views/b1

b1-views:
	mkdir -p $(B1_VIEWS)
	for corner in slow fast; do \
	  $(B1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner VIEWS_DIR=$(B1_VIEWS) \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(B1_RESULTS)/6_final.gds $(B1_VIEWS)/ulva_fec.gds
	cp $(B1_RESULTS)/6_final.v $(B1_VIEWS)/ulva_fec.v
	cp constraints/func.sdc constraints/shift.sdc $(B1_VIEWS)/

# B1 IN_READY PATH
# Slack of the paths through the in_ready register at SS and FF, one corner a
# session, on the SPEF of the B1 views.
b1-ready-paths:
	for corner in slow fast; do \
	  $(B1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b1_ready_paths.tcl REPORT_CORNER=$$corner VIEWS_DIR=$(B1_VIEWS) \
	    RUN_LOG_NAME_STEM=7_ready_paths_$$corner || exit 1; \
	done

# B1 SIGN-OFF
# The XOR runs after a failed sign-off too, and the target fails if either failed.
b1-signoff: b1
	status=0; \
	signoff run $(B1_SIGNOFF_CONFIG) -D a0=$(A0_VARIANT) -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ulva_fec_b1 || status=1; \
	$(MAKE) --no-print-directory check-base-xor || status=1; \
	exit $$status

# KLayout's Python module comes with $PYTHON_EXE.
check-base-xor:
	$(PYTHON_EXE) scripts/check_base_xor.py $(A0_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.gds \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --threads $(FLOW_CORES)
