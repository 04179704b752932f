# ----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings of bolan_rrx
# ----------------------------------------------------------------------------

export DESIGN_NAME     = bolan_rrx
export DESIGN_NICKNAME = bolan_rrx
export PLATFORM        = sky130hd

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR ?= $(abspath $(WORK_HOME)/views)

SRAM      = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# ============================================================================
# Sources and constraints
# ============================================================================

RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(REPO_DIR)/design.json"))["files"]))')

export VERILOG_FILES      = $(addprefix $(REPO_DIR)/,$(RTL_FILES))
export VERILOG_TOP_PARAMS = LANES 64
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE   = $(REPO_DIR)/constraints/func.sdc
export BLOCK_SDC  = $(SDC_FILE)

# The flow times scan_en as a free input (see func.sdc)
export SCAN_EN_FREE = 1

# ============================================================================
# Macros and corners
# ============================================================================

# Run-time copies: the LEF gains antenna gate areas and the Liberty loses
# the 0.04 ns pin slew limit (Makefile, target views)
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

# The SRAM has only a typical view, so the flow's repair also sees the
# typical corner, where sign-off found hold misses at the SRAM address pins
# that the slow and fast corners hid (run record R05)
export CORNERS           = slow typical fast
export SLOW_LIB_FILES    = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# The project's script extracts the kit's full adders only in the lane
# sums, whose carries are registered every six bits, and gives every other
# adder the Kogge-Stone carry tree (run record R01)
export SYNTH_SCRIPT        = $(FLOW_DIR)/synth.tcl
export FULL_ADDER_MODULES  = corr_lane_sum*
export FULL_ADDER_MAP_FILE = $(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
export ABC_AREA            = 0
export ADDER_MAP_FILE     :=
export SYNTH_ARGS          =
export SYNTH_HIERARCHICAL = 1

# The pulse and polynomial tables are constant ROMs of up to 8,192 bits,
# which synthesis maps to logic
export SYNTH_MEMORY_MAX_BITS = 16384

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/die_size.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS       = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL     = $(FLOW_DIR)/clock_taps.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3

export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.55

# Repair leaves room under the slew and capacitance limits for the wires
# that extraction adds; global routing raises the margins to 50% for the
# antenna diodes (global_route_setup.tcl)
export SLEW_MARGIN            = 30
# Slew margin of the repair on the final database (flow/eco.tcl)
export ECO_SLEW_MARGIN        = 20
export CAP_MARGIN             = 30

# The stock choice of port buffer is a delay cell
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_checks.tcl

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets follow the built tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.15

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR   = 1

# With the south macros' top edges 1.35 um above a gcell line, 84 read data
# nets overflowed at their pins (run record R04); the macro rows now keep
# those pins' gcells free (macro_place.tcl). Should a few gcells still
# overflow, routing goes on and the detailed router takes them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ============================================================================
# Repair on the routed database
# ============================================================================

# flow/eco.tcl repairs the final database with extracted wires as a variant
# of its own (make eco), each detailed route in a session of its own
# (flow/eco_route.tcl). It is not yet part of make signoff (run record R07).
