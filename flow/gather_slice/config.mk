# gather_slice flow settings (ORFS)
# DONT_USE_CELLS and CTS_BUF_LIST come from the project's Makefile, because the platform overwrites them.

export DESIGN_NAME = gather_slice
export PLATFORM    = asap7

FLOW_DIR = flow/gather_slice
FLOW_LIB = flow/lib

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/gather_pkg.sv \
                       rtl/gather_slice.sv \
                       $(sort $(wildcard rtl/slice_*.sv)) \
                       rtl/sram_256x128.sv \
                       rtl/sram_256x64.sv \
                       rtl/sram_256x32.sv \
                       rtl/clock_gate.sv
export SDC_FILE = constraints/gather_slice_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1

# Libraries and corners
SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Only for the typical timing model of the abstract views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Adders are mapped by ABC for delay, not to the kit's full- and half-adder cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Synthesis maps to LVT and RVT only. Mapped for delay with SLVT as well, the slice came out at 30%
# SLVT against the 25% limit, so SLVT is left to the timing repair after placement.
do-yosys do-yosys-canonicalize: override DONT_USE_CELLS += *_ASAP7_75t_SL

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/replace_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The banks are placed by script and locked, so the macro placer only checks that they fit. Its stock
# 10 um halo does not fit beside the 84 um value bank.
export RTLMP_ARGS = -halo_width 0 -halo_height 0 -report_directory $(OBJECTS_DIR)/rtlmp
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SCAN_ENABLE_PORT = scan_en

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/stitch.tcl
# The spare clusters, made before the stitching and LOCKED through the main global placement, are
# legalized with the rest after it (flow/lib/spares.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/spares_release.tcl
# The port buffers are named: in release 1.0's final netlists most of them were hold cells (HB1xp67,
# HB3xp67), which put up to 100 ps on every path through the port.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The logic sits between the banks and is drawn toward the north pins. At 0.55 and no padding it
# packed to 94% locally after the hold repair, and detailed routing needed 20 minutes an iteration.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/setup.tcl

# Clock tree
# The tree is routed on M5, whose resistance is well below the platform's clock wire estimate.
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
# Three sizes of the approved clock buffers keep the tree builder's characterization short. Clock gates
# drive their registers directly, so the levels are balanced across them. The builder's dummy loads
# are small inverters on clock nets, which the approved list bars, so they are turned off.
SLICE_CLOCK_BUFFERS = $(filter BUFx4_% BUFx8_% BUFx12f_%,$(CTS_BUF_LIST))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -dont_use_dummy_load \
                  -buf_list {$(SLICE_CLOCK_BUFFERS)}
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Sign-off read a bank write pin 5 ps worse than the flow's hold estimate, so hold is repaired to 8 ps.
export HOLD_SLACK_MARGIN = 8

# Routing
# The scan enable tree came out 1 ps over the slow corner's slew limit at sign-off, so the repairs
# keep 10% clear of the limits.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# Spare flip-flops are free while the global route stage repairs (flow/lib/spares_free.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/spares_free.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/spares_keep.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Finishing
# The kit's fakeram macros have an abstract only, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
