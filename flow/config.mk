# -----------------------------------------------------------------------------
# config.mk: OpenROAD flow settings for glaslyn_prf on ASAP7
# -----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = glaslyn_prf
export DESIGN_NICKNAME = glaslyn_prf

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(PROJECT_DIR)/rtl/prf_pkg.sv \
                            $(filter-out %/prf_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export GLASLYN_FUNC_SDC   = $(PROJECT_DIR)/constraints/glaslyn_prf_func.sdc
export SDC_FILE           = $(PROJECT_DIR)/constraints/glaslyn_prf_flow.sdc
export GLASLYN_SDC_FILE   = $(SDC_FILE)

# Map at the slow corner. RVT comes first, so flops, ties and clock buffers are RVT.
# SLVT is kept out of synthesis (flow.mk) and only reaches critical cells through repair.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1071.3

# The stock adder map gives slow ripple chains at this period
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# Register file macros (typical view only)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# 2:1 die, fixed at RTL freeze. The core is sized for 48% from the globally routed
# R09: 7,496 um2 of cells and 2,809 um2 of macros over 3,836 sites by 383 rows
# (207.144 x 103.410 um).
export DIE_AREA  = 0 0 211.140 105.570
export CORE_AREA = 1.998 1.080 209.142 104.490

# Pins are placed with the floorplan, so global placement sees them from the start
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Rows stop 1.08 um from a macro. The channels between facing copies are 17.78 um,
# so their rows, 15.6 um wide, are over the 14 um below which a row gets no tap.
export MACRO_PLACE_HALO   = 1.08 1.08
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Result data fan-out is split before the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/result_split.tcl

# improve_placement left 48 cells on taps and 2,636 off their sites here (DPL-0033),
# so detailed placement stops after legalization
export ENABLE_DPO            = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets count from the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl

# Gated nets are split among clones of their gates in cts_pre.tcl, so the tree is
# built from the two clock roots to the gates, and branch balancing in cts.tcl
# replaces the tree's own delay buffers
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -clk_nets {core_clk fab_clk}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold and slew repair on the routed database (flow/eco.tcl). The margins stand
# over sign-off's 5 ps hold uncertainty and 100 ps transition, and a later
# revision can give its own on make's command line.
export ECO_HOLD_MARGIN ?= 10
export ECO_SLEW_MARGIN ?= 15

# Setup slack at the fast corner that hold repair leaves. In R12 the paths that
# miss setup at the slow corner by 35 ps still had 142 ps at the fast one. On
# R13's database 300 ps left hold at +2.73 ps (RSZ-0064), short of the 10 ps
# margin, and 100 ps met it; the setup session then repairs the slow corner.
export ECO_HOLD_SETUP_MARGIN ?= 100

# Setup margin at the slow corner, for the hold session there and for setup
# repair. Routing every signal net again moves slack by a few ps either way
# (signoff help closing, asap7: within 7 ps), and R13 lost 13 ps of setup from
# global to detailed routing.
export ECO_SETUP_MARGIN ?= 10

# Wires routed again in the repair stage: all signal nets, or only the nets of
# changed cells (flow/eco.tcl says why all is the default)
export ECO_ROUTE_CLEAR ?= all
