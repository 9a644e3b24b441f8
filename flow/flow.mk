ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the OpenROAD flow scripts)
endif

FLOW_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ulva_fec/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/ulva_fec/$(FLOW_VARIANT)
SIGNOFF_CONFIG ?= signoff/ulva_fec.toml

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN. RVT cells come only from
# the RTL.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_GUI = QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD='openroad -gui -exit'

.PHONY: synth floorplan place grt early check-floorplan

synth:
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/results/synth.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth_report.tcl RUN_LOG_NAME_STEM=1_4_synth_report

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

grt: place
	$(ORFS_GUI) RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=5_0_congestion

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb
