PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = rosefinch_pfs
export DESIGN_NICKNAME = rosefinch_pfs
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

# SOURCES AND CONSTRAINTS
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell jq -r '.files[]' $(PROJECT_DIR)/design.json))
FUNC_SDC := $(PROJECT_DIR)/flow/constraints/rosefinch_pfs_func.sdc
export SDC_FILE ?= $(if $(wildcard $(FUNC_SDC)),$(FUNC_SDC),$(WORK_HOME)/clock_only.sdc)
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES AND CORNERS
# The first Vt named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# SYNTHESIS
# Yosys maps flops to DFFHQx4, which has no scan twin, so the driver adds
# it to DONT_USE_CELLS on make's command line (the platform overwrites it here).
export SYNTH_HDL_FRONTEND = slang
# FSM extraction had not finished after seven minutes on the flat netlist, where
# it takes u_fetch.load_channel_q for a state register, so it is left out.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_swap.tcl
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memory.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/tracks.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power_stacks.tcl
# The outline fixed at RTL freeze from these targets: 9,271 sites by 406
# rows (outline.tcl)
export TARGET_UTILIZATION = 0.52
export TARGET_ASPECT = 4.5
export CORE_SITES = 9271
export CORE_ROWS = 406
export CORE_SPACING = 1.08
export ROB_CHANNEL = 20.0
export MIN_CHANNEL = 14.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
# The global placer takes only one padding for all cells, so it pads every
# cell by a site on each side. The per-master padding of rules.tcl binds
# the detailed placer and every later legalization.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rules.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/rules.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export TNS_END_PERCENT = 100

# REPORTS
# The flow's own reports (place_report.tcl) replace the stock metrics, which
# took minutes at every stage.
export SKIP_REPORT_METRICS = 1
