ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the OpenROAD flow scripts)
endif

FLOW_CORES ?= 8
# Detailed routing is the longest stage and runs alone on the machine, so it
# gets the cores that the sign-off of a finished run would otherwise have.
ROUTE_CORES ?= 14
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ulva_fec/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/ulva_fec/$(FLOW_VARIANT)
SIGNOFF_CONFIG ?= signoff/ulva_fec.toml

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN. RVT cells come only from
# the RTL and the hold repair of the timing ECO, and SLVT cells only from its
# setup repair.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R *_ASAP7_75t_SL

# The flow's own makefile is not safe in parallel (make ci runs with -j 2).
orfs_with = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(1) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS = $(call orfs_with,$(FLOW_CORES))
ORFS_ROUTE = $(call orfs_with,$(ROUTE_CORES))
ORFS_GUI = QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_CMD='openroad -gui -exit'

# Synthesis and placement read LVT and RVT only. Loaded but barred, the
# SLVT library still changes what synthesis maps, so it is loaded from the
# clock tree on. The database has no SLVT master before the timing ECO adds
# one, so only the ECO's setup repair uses SLVT (flow/eco_timing.tcl).
ORFS_EARLY = $(ORFS) ASAP7_USE_VT='LVT RVT'

.PHONY: clock-spread synth floorplan place place-global check-floorplan-global early-global grt cts route eco-timing final final-noeco finish-only views early check-floorplan

synth:
	$(ORFS_EARLY) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/results/synth.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/synth_report.tcl RUN_LOG_NAME_STEM=1_4_synth_report

floorplan: synth
	$(ORFS_EARLY) floorplan

place: floorplan
	$(ORFS_EARLY) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

# GLOBAL PLACEMENT ONLY
# Continuous integration stops after global placement, which already holds
# the scan chains and every constraint that the early sign-off judges.
place-global: floorplan
	$(ORFS_EARLY) $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan-global: place-global
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --global-placement \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_3_place_gp.odb

early-global: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

grt: place
	$(ORFS_GUI) RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=5_0_congestion

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(FLOW_RESULTS)/3_place.odb

# CLOCK TREE, ROUTING AND GDS
# Latency and skew are reported one corner a session.
clock_reports = for corner in slow fast; do \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl REPORT_STAGE=$(1) REPORT_CORNER=$$corner \
    RUN_LOG_NAME_STEM=$(1)_clocks_$$corner || exit 1; \
  done

cts: place
	$(ORFS) cts
	$(call clock_reports,4_cts)

# The flow's own detailed route only gives the timing ECO the wires that its
# repair is timed on: the ECO removes every signal wire and routes the whole
# block again from the guides (flow/eco_route.tcl). So the first route stops
# at router iteration FIRST_ROUTE_ITERATIONS, counted from 0, with every net
# routed and its violations left to the ECO's route. The default of 1 makes two
# passes, which took 22 and 33 of the 96 minutes of base-10's route.
# final-noeco, which finishes without the ECO, needs FIRST_ROUTE_ITERATIONS=64.
FIRST_ROUTE_ITERATIONS ?= 1

route: cts
	$(ORFS_ROUTE) route DETAILED_ROUTE_END_ITERATION=$(FIRST_ROUTE_ITERATIONS)
	$(ORFS_GUI) RUN_SCRIPT=$(CURDIR)/flow/pictures.tcl PICTURE_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_4_pictures

# TIMING ECO
# What the repairs at placement parasitics left is repaired on the routed
# database with extracted parasitics (flow/eco_timing.tcl), and the block is
# routed again from its guides (flow/eco_route.tcl). Filler cells and the
# slack after the ECO come next (flow/eco_finish.tcl), then Vt swaps for
# setup and for hold on the routed result. The result replaces the routed
# database ahead of fill and GDS.
#
# A leaf clock buffer whose sinks see more than ECO_CLOCK_SLEW ps of slew at
# SS is upsized by the ECO (sign-off's limit is 60 ps at TT).
ECO_CLOCK_SLEW ?= 60
# A signal net with a load over ECO_WIRE_SLEW ps at SS, less the slew margin,
# after slew repair gets a buffer halfway along its wire: the sign-off limit.
ECO_WIRE_SLEW ?= 320
# The Vt swaps on the routed result of the ECO (flow/eco_vt.tcl) repair setup
# to ECO_VT_MARGIN ps above the target, on the extraction that sign-off reads.
ECO_VT_MARGIN ?= 3
# The same step gives the driver of a load over ECO_WIRE_SLEW, less
# ECO_VT_SLEW_MARGIN percent, its SLVT twin.
ECO_VT_SLEW_MARGIN ?= 5
# Last, every endpoint with less than ECO_HOLD_MARGIN ps of hold slack at
# either corner on that extraction has cells of its path swapped to RVT
# (flow/eco_hold.tcl), where the swap leaves ECO_HOLD_SETUP_GUARD ps of setup
# slack through the cell. On base-13 the ECO's route took the repair session's
# +5.0 ps at FF to -1.9 ps. The session's figure is sign-off's to 0.1 ps, so
# 2 ps covers that.
ECO_HOLD_MARGIN ?= 2
ECO_HOLD_SETUP_GUARD ?= 20

# Each routed pass of the B1 route repair moves corner spacing markers at the
# crowded west pin edge rather than clearing them all, so clean comes by
# chance within a few passes: pass 2 on base-10g, pass 7 on base-11.
ROUTE_REPAIR_PASSES ?= 12

# Passes of flow/route_repair.tcl after the held route of the B1 ECO
# (eco/eco.mk): a check around the nets listed in
# $(2)/$(3)_nets.txt on $(2)/$(3)_0.odb, and a route of the nets that its
# markers name, until a check is clean. $(1) is the flow's make command. The
# clean database is $(2)/$(3)_clean.odb.
route_repair_loop = pass=1; while :; do rm -f $(2)/$(3)_status; \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=$(3)_$${pass}_check REPAIR_PASS=$$pass \
    REPAIR_STEM=$(3) REPAIR_STEP=check REPAIR_IN_DB=$(2)/$(3)_$$((pass - 1)).odb REPAIR_RELEASE=$(2)/$(3)_release.txt \
    REPAIR_NETS=$(2)/$(3)_nets.txt REPAIR_STATUS=$(2)/$(3)_status || exit 1; \
  if grep -qx clean $(2)/$(3)_status; then break; fi; \
  if [ $$pass -gt $(ROUTE_REPAIR_PASSES) ]; then \
    echo "Route repair $(3) not clean after $(ROUTE_REPAIR_PASSES) passes" >&2; exit 1; \
  fi; \
  $(1) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=$(3)_$${pass}_route REPAIR_PASS=$$pass \
    REPAIR_STEM=$(3) REPAIR_STEP=route REPAIR_IN_DB=$(2)/$(3)_$$((pass - 1)).odb REPAIR_OUT_DB=$(2)/$(3)_$$pass.odb \
    REPAIR_RELEASE=$(2)/$(3)_release.txt \
    REPAIR_NETS=$(2)/$(3)_nets.txt REPAIR_STATUS=$(2)/$(3)_status || exit 1; \
  pass=$$((pass + 1)); \
done; \
cp $(2)/$(3)_$$((pass - 1)).odb $(2)/$(3)_clean.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_WIRE_SLEW=$(ECO_WIRE_SLEW)
	$(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_4_eco_finish ECO_FINISH_IN_DB=5_4_eco_routed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_vt ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
	  ECO_WIRE_SLEW=$(ECO_WIRE_SLEW) ECO_VT_SLEW_MARGIN=$(ECO_VT_SLEW_MARGIN)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) ECO_VT_MARGIN=$(ECO_VT_MARGIN)
	cp $(FLOW_RESULTS)/5_4_eco_hold.odb $(FLOW_RESULTS)/5_route.odb

eco-timing: route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_eco.odb

final: eco-timing
	$(ORFS) finish
	$(call clock_reports,6_final)
	$(ORFS_GUI) RUN_SCRIPT=$(CURDIR)/flow/pictures.tcl PICTURE_STAGE=6_final RUN_LOG_NAME_STEM=6_pictures

# FINISH WITHOUT THE TIMING ECO
# The routed database of FLOW_VARIANT is copied, as it was before the ECO, to
# variant noeco and finished there. This gives a full database while the ECO
# does not route.
NOECO_VARIANT := noeco

final-noeco: route
	for kind in results logs reports objects; do \
	  rm -rf $(FLOW_WORK)/$$kind/asap7/ulva_fec/$(NOECO_VARIANT); \
	  mkdir -p $(FLOW_WORK)/$$kind/asap7/ulva_fec/$(NOECO_VARIANT); \
	  cp -a $(FLOW_WORK)/$$kind/asap7/ulva_fec/$(FLOW_VARIANT)/. $(FLOW_WORK)/$$kind/asap7/ulva_fec/$(NOECO_VARIANT)/; \
	done
	cp -p $(FLOW_WORK)/results/asap7/ulva_fec/$(NOECO_VARIANT)/5_3_fillcell.odb $(FLOW_WORK)/results/asap7/ulva_fec/$(NOECO_VARIANT)/5_route.odb
	$(MAKE) --no-print-directory finish-only FLOW_VARIANT=$(NOECO_VARIANT)

finish-only:
	$(ORFS) do-finish do-gds
	$(call clock_reports,6_final)

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode.
FLOW_VIEWS := $(FLOW_WORK)/views/$(FLOW_VARIANT)

views: final
	mkdir -p $(FLOW_VIEWS)
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEW_CORNER=$$corner VIEWS_DIR=$(FLOW_VIEWS) \
	    RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/ulva_fec.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/ulva_fec.v
	cp constraints/func.sdc constraints/shift.sdc $(FLOW_VIEWS)/

# CLOCK SPREAD
# Every sink's late arrival at SS with its path through the tree, and a
# summary by clock, clock gate and SRAMs.
SPREAD_STAGE ?= 6_final
SPREAD_FILE = $(FLOW_REPORTS)/$(SPREAD_STAGE)_clock_sinks_slow

clock-spread:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_sinks.tcl REPORT_STAGE=$(SPREAD_STAGE) REPORT_CORNER=slow \
	  CLOCK_SINKS_FILE=$(SPREAD_FILE).tsv RUN_LOG_NAME_STEM=$(SPREAD_STAGE)_clock_sinks
	python3 scripts/clock_spread.py $(SPREAD_FILE).tsv | tee $(SPREAD_FILE).txt

# PICTURES
# A small layout picture of any stage for runs/, reduced with ImageMagick.
PICTURE_STAGE ?= 3_place
PICTURE_FILE ?= runs/layout_$(FLOW_VARIANT)_$(PICTURE_STAGE).png

picture:
	PICTURE_DB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_OUT=$(FLOW_WORK)/picture.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/layout_picture.tcl
	convert $(FLOW_WORK)/picture.png -resize 800x -colors 32 PNG8:$(PICTURE_FILE)
