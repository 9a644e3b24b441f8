export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = ulva_fec
export PLATFORM = asap7
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) not found)
endif
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
# The flow's SDC is the functional one with scan_en left free. Hooks after
# synthesis read it under a name of their own, because the flow drops
# SDC_FILE.
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export SDC_FILE = $(FLOW_SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Slow for setup and fast for hold, with the SRAMs' typical view in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Slow corner, LVT first. RVT is loaded for the cells that the RTL
# instantiates (clock gate, lead ties) and for the hold swaps after the timing
# ECO (flow/eco_hold.tcl), and flow.mk bars it from mapping.
# SLVT Liberty is loaded from the clock tree on (flow.mk), but the database,
# made at floorplan, holds no SLVT master, so no repair before the post-route
# timing ECO can use it. The ECO adds the SLVT LEF (flow/eco_timing.tcl).
# The stock adder map (FAx1, HAxp5) is slower than what ABC builds from plain
# gates at this period.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0
# Yosys turns the base-graph case tables (256 x 80 and 256 x 14) into ROMs,
# which are logic by design, not SRAMs left out of the floorplan.
export SYNTH_MEMORY_MAX_BITS = 20480

# FLOORPLAN
# Outline 1.6:1 for 47% utilization, from the first synthesis of the full RTL.
# Die sides are multiples of 2.16 um (whole rows, sites and M4 tracks), as is
# the core margin.
#
#   SRAMs      4 x 33.25 x 84 + 6 x 16.72 x 42     15,385 um2
#   logic      first synthesis, 99,826 cells        11,966 um2
#   taps       about 5,500 x 0.029                     160 um2
#   core       27,511 / 0.47                        58,534 um2 wanted
#   die        311.04 x 194.40 um, ratio 1.600
#   core       306.72 x 190.08 um                   58,301 um2, 47.2%
export DIE_AREA = 0 0 311.04 194.4
export CORE_AREA = 2.16 2.16 308.88 192.24
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export SRAM_PAIR_CENTRES = 0.30 0.70
export SRAM_CHANNEL = 25.0
export SRAM_KEEPOUT = 10.0
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# SCAN
# Flops become scan flops before the core is placed, so that placement sees
# their size. The chains are stitched by location after global placement,
# once the spare groups are in.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_grid.tcl

# CLOCK TREE
# Timing is repaired in cts_post.tcl, after the SDC has been read again with
# the tree built and balanced. The hold margin is on top of the SDC's 8 ps
# uncertainty, and covers the routed clock arriving up to about 20 ps away
# from its estimate relative to a neighbouring leaf.
# BUFx12f through the tree under a BUFx24 root: on this placement it gave
# 73 ps of register skew and 412 ps of median latency at SS, against 85 ps
# and 445 ps with the stock BUFx24 throughout (run record of the tree).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20

# ELECTRICAL REPAIR
# On run base-7 the routed slew of nets that repair had left at the 320 ps
# limit reached 395 ps at SS and 428 ps at FF, mostly on the scan enable's
# buffer tree, so repair aims 30% under the limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/drt_pre.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
