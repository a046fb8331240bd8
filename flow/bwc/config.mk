# ============================================================================
# config.mk
# ORFS design settings for the bwc block
# ============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = bwc
export DESIGN_NICKNAME  = bwc

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR     = $(PROJECT_ROOT)/flow/bwc
export FLOW_LIB_DIR = $(PROJECT_ROOT)/flow/lib
export BLOCK_DIR
export PROJECT_ROOT

FLOW_SDC ?= $(PROJECT_ROOT)/build/bwc/bwc_flow.sdc

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES       = $(RTL_FILES)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(FLOW_SDC)

# The clock tree step reads the SDC again after ORFS has dropped SDC_FILE
export BWC_SDC             = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT        ?= LVT
export CORNER              = WC
export CORNERS             = slow fast

MACRO_NAMES = fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64
MACRO_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS     = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(MACRO_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The kit's fake macros have an abstract and no layout
export GDS_ALLOW_EMPTY     = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = 1050

# Mapped without the kit's full adders and without ABC's early pass, which
# left arithmetic paths short of the period at the slow corner
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(BLOCK_DIR)/size.tcl
export FOOTPRINT_TCL       = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       ?= 0.55
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl

# Repair buffers on the nets of the east band's registers may land inside
# the fence, up to 35 um from a legal site beyond column D
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 30}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL         = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL        = $(BLOCK_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Hold is repaired with 15 ps in hand, because estimated parasitics read
# better than extracted ones at the fast corner
export HOLD_SLACK_MARGIN   = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/connect.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
