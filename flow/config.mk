FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
export DESIGN_NAME = fctx_top
export DESIGN_NICKNAME = fctx
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES ?= 8

# The netlist and its constraints are put into the results folder by the
# top-level Makefile, which hashes them; the flow's own synthesis is not run.
export FCTX_SDC
export SDC_FILE = $(FCTX_SDC)

# LIBRARIES AND CORNERS
# Synthesis and the single-corner steps use the slow corner. Repair runs on
# both, and the macro has one view, which serves both corners.
export CORNER = WC
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEF)
export ADDITIONAL_LIBS += $(MACRO_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Flops without a scan twin stay out, and the scan flops and clock gates are
# placed only by the scan and RTL. The platform sets this list with a plain
# assignment after this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# FLOORPLAN
export FCTX_CORE_ASPECT = 1.6
export FCTX_CORE_UTILIZATION = 0.53
export FCTX_DIE_MARGIN = 2.16
# Core at RTL freeze (width and height in um), derived as above from the
# frozen RTL's synthesis; doc/floorplan.rst gives the derivation.
export FCTX_FROZEN_CORE = 185.382 115.830
export FCTX_MACRO_CHANNEL = 20.52
export FCTX_MACRO_WEST_SHIFT = 10.0
export FCTX_MACRO_MASTER = fakeregfile_128x64
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ROUTING LAYERS
# Signals stay on M2 to M7. M1 carries the cells' pins and rails, and M8 and
# M9 carry only the supply straps that are the block's power pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# SCAN
# Reset synchronizers and the clock controllers' own flops are not scanned.
export FCTX_UNSCANNED = u_*rst_sync/* u_occ_*/*
export FCTX_SCAN_MAX_LENGTH = 900
export FCTX_CLOCK_ROOTS = fclk u_occ_fclk lclk u_occ_lclk mclk u_mclk_mux
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT
# The fabric, PCS and receive-event port registers are fixed next to their
# pins before the first placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/port_registers.tcl
export PLACE_DENSITY = 0.58
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Each fast tree starts at its controller's mux and is built of SLVT buffers
# with its wiring on M5 and above. The SRAM clock pins are hung on the
# register trees after the build, and timing is repaired on both corners once
# the constraints have been read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to HOLD_SLACK_MARGIN beyond 0 after the tree and at global
# routing, on estimated wires, and after detailed routing on extracted ones
# (FCTX_ROUTED_HOLD_MARGIN). The first two count the port budgets from the
# reference registers chosen after the tree, which read port hold up to 5 ps
# better than sign-off. The last reads the constraints again on the extracted
# wires, as sign-off does, so there the margin covers only the difference
# between the flow's extraction and sign-off's (0.2 ps on the port paths) and
# the two corners of one session.
export HOLD_SLACK_MARGIN = 5
export FCTX_CLOCK_PIN_BUFFER = BUFx4f_ASAP7_75t_SL
# Data inputs without a buffer of their own get one, kept through repair.
export FCTX_INPUT_BUFFER = BUFx2_ASAP7_75t_R
export FCTX_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export FCTX_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export FCTX_CLOCK_LAYER = M5
# One level early needed a fifth of the hold cells at the SRAM inputs that
# the registers' own level needed (runs/r04-sram-clocks.rst).
export FCTX_SRAM_CLOCK_LEAD = 1
export FCTX_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_SL

# GLOBAL AND DETAILED ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_post.tcl
# The cuts get the kit's via resistance in ohms before the flow's extraction,
# as sign-off sets it before its own.
export FCTX_ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export FCTX_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export FCTX_VIA_OHMS = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# FILL AND GDS
# Rows are filled with the platform's filler and decap cells of each
# threshold flavour, since a filler must match its neighbours' implant. The
# register file has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
