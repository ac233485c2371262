# TRP flow settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = trp
export DESIGN_NICKNAME = trp

TRP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
TRP_FLOW := $(TRP_ROOT)/flow
export TRP_CONSTRAINTS = $(TRP_ROOT)/constraints
export NUM_CORES = 8

# Synthesis
OPEN_WARPS ?= 10
export VERILOG_FILES ?= $(sort $(wildcard $(TRP_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = OPEN_WARPS $(OPEN_WARPS)
export SDC_FILE = $(TRP_CONSTRAINTS)/trp_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_ARGS = -noabc
# DONT_USE_CELLS comes from flow/Makefile.flow, because the platform overwrites the design's value.
export ADDER_MAP_FILE =
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Margins are in ps, the unit of the standard cell views.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# Floorplan
export DIE_AREA := $(shell tclsh $(TRP_FLOW)/outline.tcl die)
export CORE_AREA := $(shell tclsh $(TRP_FLOW)/outline.tcl core)
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(TRP_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL = $(TRP_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(TRP_FLOW)/pins.tcl
export TRP_PIN_ORDER = $(TRP_FLOW)/pin_order.cfg
export PDN_TCL = $(TRP_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(TRP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TRP_FLOW)/supply_connect.tcl

# Clock tree
# The tree runs from the gpu_clk pin on SLVT buffers, because LVT forecast 416 ps of mean insertion.
# Every clock gate drives at most 24 registers without a tree of its own (flow/gate_clone.tcl), so
# only the root nets get a tree, and the gates and ungated registers are its sinks alike. It is built
# without the clock gates' insertion delays, which made the builder delay the ungated registers by up
# to 180 ps, and without its own wire rule, because the root nets get theirs after repair.
export TRP_FLOW
export PRE_CTS_TCL = $(TRP_FLOW)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay \
  -clk_nets {gpu_clk ring_clk} \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL
# Scan links inside one clock leaf hold by about 16 ps at the fast corner,
# so a 15 ps margin would buffer half of them. From the tree on, repair holds to 5 ps.
export HOLD_SLACK_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRP_FLOW)/cts_repair.tcl
export TRP_SDC_FILE = $(SDC_FILE)

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TRP_FLOW)/route_setup.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(TRP_FLOW)/layer_rc.tcl
