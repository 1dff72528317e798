# gather_engine flow settings (ORFS)
# DONT_USE_CELLS and CTS_BUF_LIST come from the project's Makefile, because the platform overwrites them.

export DESIGN_NAME = gather_engine
export PLATFORM    = asap7

FLOW_DIR = flow/gather_engine
FLOW_LIB = flow/lib

# Sources
# The slice is a hard macro here. Its RTL is parsed, because slang resolves every module it reads,
# but is kept as a black box and not elaborated.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/gather_pkg.sv \
                       rtl/gather_slice.sv \
                       $(sort $(wildcard rtl/slice_*.sv)) \
                       rtl/sram_256x128.sv \
                       rtl/sram_256x32.sv \
                       rtl/reset_synchronizer.sv \
                       rtl/reset_pipeline.sv \
                       rtl/sram_256x64.sv \
                       rtl/regfile_64x64.sv \
                       rtl/control_registers.sv \
                       rtl/fill_router.sv \
                       rtl/selection_fifo.sv \
                       rtl/stream_fifo.sv \
                       rtl/stream_skid_buffer.sv \
                       rtl/range_fifo.sv \
                       rtl/level_sequencer.sv \
                       rtl/offset_builder.sv \
                       rtl/range_expander.sv \
                       rtl/request_crossbar.sv \
                       rtl/response_crossbar.sv \
                       rtl/reorder_combiner.sv \
                       rtl/reorder_buffer.sv \
                       rtl/output_packer.sv \
                       rtl/clock_gate.sv \
                       rtl/gather_engine.sv
export SYNTH_BLACKBOXES = gather_slice
export SDC_FILE = constraints/gather_engine_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1
# Bounded by set_max_delay alone, without an input delay
export FLOW_ASYNC_INPUTS = rst_n ctl_rst_n

# Libraries and corners
# The slice's abstract and timing views come from its own run (make views-gather_slice). Synthesis
# does not read them, so only the corner lists and the LEFs name them.
SLICE_VIEWS ?= build/gather_slice/views
SRAM_NAMES = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
                         $(SLICE_VIEWS)/gather_slice.lef
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/gather_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/gather_slice_fast.lib

# Synthesis
# Adders are mapped by ABC for delay, not to the kit's full- and half-adder cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
# No memories are inferred from the RTL's arrays. Inferred, the reorder combiner's slot arrays were
# widened and renamed, so sign-off's comparison with the RTL paired registers of different slots.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Synthesis maps to LVT and RVT only, as in the slice; SLVT is left to the timing repair.
do-yosys do-yosys-canonicalize: override DONT_USE_CELLS += *_ASAP7_75t_SL

# The slice's own banks are read by synthesis alone, so that its parsed RTL resolves.
SLICE_SRAM_LIBS = $(foreach name,fakeram_256x128 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
do-yosys do-yosys-canonicalize: export LIB_FILES += $(SLICE_SRAM_LIBS)

# Floorplan
# The outline is fixed in geometry.tcl. The notch is taken out after the floorplan is made.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/notch.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# Every macro is placed by script and locked, so the macro placer only checks that they fit.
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
export PLACE_DENSITY = 0.60
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_LIB)/setup.tcl

# Clock tree
# Only the approved clock buffers, in three sizes, as in the slice. The macros' clock pins are taken off
# before the tree is built and hung on the register tree after it (clock_pre.tcl, clock.tcl).
export CLOCK_WIRE_LAYER = M5
export PRE_CTS_TCL = $(FLOW_DIR)/clock_pre.tcl
ENGINE_CLOCK_BUFFERS = $(filter BUFx4_% BUFx8_% BUFx12f_%,$(CTS_BUF_LIST))
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -buf_list {$(ENGINE_CLOCK_BUFFERS)}
export CTS_SNAPSHOTS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Hold is repaired to 8 ps beyond the SDC's uncertainty, as in the slice. Sign-off read an SRAM write pin
# 9 ps worse than the flow's hold estimate at the fast corner, so the macros' clock pins get 7 ps more
# in the flow's sessions (hold_margins.tcl). Release 1.0 repaired every endpoint to 15 ps, and at that
# margin 1,769 of the top's 9,259 scan hops missed hold before the repair, against 556 at 8 ps.
export HOLD_SLACK_MARGIN = 8

# Routing
# Signals up to M7. M8 and M9 carry only the supply. At a margin of 10%, thirty request crossbar
# nets to the slices came out up to 0.42 ns at sign-off, against the slow corner's 0.32 ns limit, and
# at 25% seven still did (0.39 ns).
export SLEW_MARGIN = 40
export CAP_MARGIN = 25
# Spare flip-flops are free while the global route stage repairs (flow/lib/spares_free.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/spares_free.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/spares_keep.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_LIB)/upper_layers.tcl

# Finishing
# The kit's fakeram and fakeregfile macros have an abstract only, so their cells stay empty in the GDS.
# The slices' layout comes from their own run, after its ECO.
SLICE_GDS = build/gather_slice/results/asap7/gather_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
