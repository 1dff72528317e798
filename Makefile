# Stonefly-TGE build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := gather_slice gather_engine
NUM_CORES ?= 8

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

# Tracked files keep the date of their content, so that a fresh checkout redoes no stage of the flow
ifeq ($(shell scripts/restamp && echo ok),)
$(error scripts/restamp failed)
endif

# Approved cell list
CELL_LIST := build/celllist

$(CELL_LIST)/dont_use.txt $(CELL_LIST)/clock_cells.txt $(CELL_LIST)/cells.tsv: scripts/make_cell_list
	scripts/make_cell_list $(CELL_LIST)

.PHONY: cells
cells: $(CELL_LIST)/dont_use.txt

# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must map to the QN flops that have one.
DONT_USE = $$(tr '\n' ' ' < $(CELL_LIST)/dont_use.txt) DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
CLOCK_BUFFERS = $$(grep '^BUF.*_L$$' $(CELL_LIST)/clock_cells.txt | tr '\n' ' ')

# at_mean_arrival for the SDC in the flow's own sessions, from the installed signoff command
SIGNOFF_SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SIGNOFF_SDC_HELPER

# One ORFS run per level, results in build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" CTS_BUF_LIST="$(CLOCK_BUFFERS)" $(2)

results = build/$(1)/results/asap7/$(1)/base

.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
.PHONY: $(addprefix check-,$(LEVELS)) $(addprefix vt-,$(LEVELS)) $(addprefix clean-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: cells
	$(call orfs,$*,synth)

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call orfs,$*,floorplan)

# Global placement, with pins placed
$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call orfs,$*,3_3_place_gp)

# Flow checks on the placed level: constraints, macros, supplies, floorplan and scan targets
$(addprefix check-,$(LEVELS)): check-%: place-%
	$(call orfs,$*,run RUN_SCRIPT=flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_placed)
	@for sdc in constraints/$*_*.sdc; do \
	    CHECK_SDC=$$sdc $(call orfs,$*,run RUN_SCRIPT=flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_names) || exit 1; \
	done
	$(call orfs,$*,run RUN_SCRIPT=scripts/check_floorplan RUN_LOG_NAME_STEM=check_floorplan)

# Banned cells and Vt mix of the synthesized netlist
$(addprefix vt-,$(LEVELS)): vt-%: synth-%
	scripts/vt_report --top $* $(call results,$*)/1_2_yosys.v

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf build/$*

# gather_slice back end: clock tree, routing and GDS, one database a stage
SLICE_RESULTS := $(call results,gather_slice)

.PHONY: cts-gather_slice grt-gather_slice route-gather_slice final-gather_slice

cts-gather_slice: place-gather_slice
	$(call orfs,gather_slice,cts)

grt-gather_slice: cts-gather_slice
	$(call orfs,gather_slice,grt)

route-gather_slice: grt-gather_slice
	$(call orfs,gather_slice,route)

final-gather_slice: route-gather_slice
	$(call orfs,gather_slice,finish)

# ECO on the routed slice: a clock buffer for each bank and hold margin (flow/gather_slice/eco.tcl),
# written as flow variant eco and finished by the flow's own report and GDS steps
SLICE_ECO_RESULTS := build/gather_slice/results/asap7/gather_slice/eco

.PHONY: eco-gather_slice
eco-gather_slice: final-gather_slice
	$(MAKE) --no-print-directory $(SLICE_ECO_RESULTS)/6_final.gds

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb flow/gather_slice/eco.tcl flow/gather_slice/eco_extract.tcl
	$(call orfs,gather_slice,run FLOW_VARIANT=eco RUN_SCRIPT=flow/gather_slice/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SOURCE=$(abspath $(SLICE_RESULTS)))
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	$(call orfs,gather_slice,FLOW_VARIANT=eco do-6_report do-gds)

# gather_slice views for the top: abstract LEF and a timing model per corner, each corner in a
# session of its own. They come from the ECO's final database once there is one, else from the flow's,
# else from the tree. They are written beside the folder and a view replaces the old one only where
# its content changed, since the top's stages go by the views' dates.
SLICE_VIEWS := build/gather_slice/views
SLICE_VIEW_VARIANT ?= $(if $(wildcard $(SLICE_ECO_RESULTS)/6_final.odb),eco,base)
SLICE_VIEW_SOURCE ?= $(if $(wildcard build/gather_slice/results/asap7/gather_slice/$(SLICE_VIEW_VARIANT)/6_final.odb),6_final,4_cts)
SLICE_VIEW_CORNERS := slow fast typical

.PHONY: views-gather_slice
views-gather_slice:
	@test -f build/gather_slice/results/asap7/gather_slice/$(SLICE_VIEW_VARIANT)/$(SLICE_VIEW_SOURCE).odb || \
	    { echo "no $(SLICE_VIEW_SOURCE).odb: run make cts-gather_slice first"; exit 1; }
	rm -rf $(SLICE_VIEWS).new
	mkdir -p $(SLICE_VIEWS) $(SLICE_VIEWS).new
	sed '/^[[:space:]]*set_driving_cell/d' constraints/gather_slice_func.sdc > $(SLICE_VIEWS).new/gather_slice_views.sdc
	for corner in $(SLICE_VIEW_CORNERS); do \
	    $(call orfs,gather_slice,run FLOW_VARIANT=$(SLICE_VIEW_VARIANT) RUN_SCRIPT=flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(abspath $(SLICE_VIEWS).new) \
	        VIEW_SDC=$(abspath $(SLICE_VIEWS).new)/gather_slice_views.sdc VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0)) || exit 1; \
	done
	for view in $(SLICE_VIEWS).new/*; do \
	    if cmp -s $$view $(SLICE_VIEWS)/$${view##*/}; then echo "unchanged: $${view##*/}"; \
	    else mv $$view $(SLICE_VIEWS)/ && echo "written: $${view##*/}"; fi; \
	done
	rm -rf $(SLICE_VIEWS).new
	@ls -l $(SLICE_VIEWS)

# gather_slice sign-off: the signoff command, then the project's own scan and Vt checks on the
# routed netlist
.PHONY: scan-gather_slice vt-final-gather_slice signoff-gather_slice

# Scan shift simulation runs in Verilator, on cell models written from the kit's Liberty (about 3 minutes
# for the top through the slices, against 90 in Icarus); SCAN_SIMULATOR=icarus runs the kit's own models.
SCAN_SIMULATOR ?= verilator

scan-gather_slice:
	scripts/scan_shift_sim --simulator $(SCAN_SIMULATOR) --top gather_slice $(SLICE_ECO_RESULTS)/6_final.v

vt-final-gather_slice:
	scripts/vt_report --top gather_slice $(SLICE_ECO_RESULTS)/6_final.v

# Threads for one signoff run; make signoff gives it less while a flow runs beside it
SIGNOFF_JOBS ?= $(NUM_CORES)

.PHONY: signoff-run-gather_slice slice-views
signoff-run-gather_slice:
	signoff run signoff/gather_slice.toml --out build/signoff/gather_slice -j $(SIGNOFF_JOBS)

# The slice's views, from its ECO database
slice-views: eco-gather_slice
	$(MAKE) --no-print-directory views-gather_slice

signoff-gather_slice: slice-views
	$(MAKE) --no-print-directory signoff-run-gather_slice scan-gather_slice vt-final-gather_slice \
	    spares-gather_slice spares-broken

# gather_engine: the slices come in as hard macros, by their views
$(SLICE_VIEWS)/gather_slice.lef:
	$(MAKE) --no-print-directory cts-gather_slice
	$(MAKE) --no-print-directory views-gather_slice

synth-gather_engine: | $(SLICE_VIEWS)/gather_slice.lef

# gather_engine back end: clock tree, routing and GDS, one database a stage
ENGINE_RESULTS := $(call results,gather_engine)

.PHONY: cts-gather_engine grt-gather_engine route-gather_engine final-gather_engine

cts-gather_engine: place-gather_engine
	$(call orfs,gather_engine,cts)

grt-gather_engine: cts-gather_engine
	$(call orfs,gather_engine,grt)

route-gather_engine: grt-gather_engine
	$(call orfs,gather_engine,route)

# The merge draws the standard cells twice, from the kit and again from the slice's GDS: the slice's
# single copies are put back.
final-gather_engine: route-gather_engine
	$(call orfs,gather_engine,finish)
	klayout -b -r flow/gather_engine/gds_dedupe.py -rd gds=$(ENGINE_RESULTS)/6_final.gds \
	    -rd slice_gds=$(SLICE_ECO_RESULTS)/6_final.gds

# ECO on the routed top: drivers sized for slew at the slow corner (flow/gather_engine/eco.tcl),
# written as flow variant eco and finished by the flow's own report and GDS steps and the dedupe.
# ENGINE_WORK can name a copy of the top's work folder. The flow is then not run first, and the
# WORK_HOME given after the orfs macro's own takes precedence.
ENGINE_WORK ?= build/gather_engine
ENGINE_ECO_SOURCE := $(ENGINE_WORK)/results/asap7/gather_engine/base
ENGINE_ECO_SOURCE_DRC := $(ENGINE_WORK)/reports/asap7/gather_engine/base/5_route_drc.rpt
ENGINE_ECO_RESULTS := $(ENGINE_WORK)/results/asap7/gather_engine/eco

.PHONY: eco-gather_engine
eco-gather_engine: $(if $(filter build/gather_engine,$(ENGINE_WORK)),final-gather_engine)
	$(MAKE) --no-print-directory $(ENGINE_ECO_RESULTS)/6_final.gds

$(ENGINE_ECO_RESULTS)/6_final.gds: $(ENGINE_ECO_SOURCE)/6_final.odb flow/gather_engine/eco.tcl flow/gather_engine/eco_extract.tcl
	$(call orfs,gather_engine,run WORK_HOME=$(ENGINE_WORK) FLOW_VARIANT=eco RUN_SCRIPT=flow/gather_engine/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(abspath $(ENGINE_ECO_SOURCE)) ECO_SOURCE_DRC=$(abspath $(ENGINE_ECO_SOURCE_DRC)))
	cp $(ENGINE_ECO_SOURCE)/6_final.sdc $(ENGINE_ECO_RESULTS)/6_1_fill.sdc
	$(call orfs,gather_engine,WORK_HOME=$(ENGINE_WORK) FLOW_VARIANT=eco do-6_report do-gds)
	klayout -b -r flow/gather_engine/gds_dedupe.py -rd gds=$@ -rd slice_gds=$(SLICE_ECO_RESULTS)/6_final.gds

# gather_engine scan shift through the slices: the top's chains run on into each slice's own, so the
# slice's routed netlist and the SRAM models go in with the top's. The bad case must fail with exit 1.
ENGINE_SCAN_NETLIST ?= $(ENGINE_ECO_RESULTS)/6_final.v
ENGINE_SCAN_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/,fakeram_256x64.v fakeram_256x128.v fakeram7_256x32.v) \
	macros/fakeregfile_64x64.v

.PHONY: scan-gather_engine
scan-gather_engine:
	scripts/scan_shift_sim --simulator $(SCAN_SIMULATOR) --top gather_engine --clock clk --clock ctl_clk \
	    --block $(SLICE_ECO_RESULTS)/6_final.v $(addprefix --model ,$(ENGINE_SCAN_MODELS)) $(ENGINE_SCAN_NETLIST)
	scripts/scan_shift_sim --simulator $(SCAN_SIMULATOR) --top scan_parent --clock clk --clock ctl_clk --block tests/cases/scan_shift_block.v \
	    tests/cases/scan_shift_block_bypassed.v; test $$? -eq 1

# The scan shift simulation's own cases in both simulators: a good block, and a broken chain, swapped
# outputs and a bypassed block, which must fail with exit 1
.PHONY: scan-cases
scan-cases:
	for simulator in icarus verilator; do \
	    scripts/scan_shift_sim --simulator $$simulator --top scan_leaf tests/cases/scan_shift_block.v || exit 1; \
	    for case in broken swapped; do \
	        scripts/scan_shift_sim --simulator $$simulator --top scan_block tests/cases/scan_shift_$$case.v; \
	        test $$? -eq 1 || exit 1; \
	    done; \
	    scripts/scan_shift_sim --simulator $$simulator --top scan_parent --clock clk --clock ctl_clk \
	        --block tests/cases/scan_shift_block.v tests/cases/scan_shift_block_bypassed.v; \
	    test $$? -eq 1 || exit 1; \
	done

# gather_engine sign-off: the signoff command, then the Vt report of the routed netlist and flat timing
# across both levels
.PHONY: vt-final-gather_engine signoff-gather_engine flat-timing

vt-final-gather_engine:
	scripts/vt_report --top gather_engine $(ENGINE_ECO_RESULTS)/6_final.v

.PHONY: signoff-run-gather_engine
signoff-run-gather_engine:
	signoff run signoff/gather_engine.toml --out build/signoff/gather_engine -j $(SIGNOFF_JOBS)

signoff-gather_engine: eco-gather_engine
	$(MAKE) --no-print-directory signoff-run-gather_engine vt-final-gather_engine flat-timing scan-gather_engine \
	    spares-gather_engine

# Spare cells of each level's final database, listed by cluster and checked (scripts/spare_check). The
# bad case takes the slice's final database, resizes, unties, loads and removes spares in a copy
# (tests/cases/spares_broken.tcl), and the check must fail on it with exit 1, naming each fault.
SPARE_DB_gather_slice := $(SLICE_ECO_RESULTS)/6_final.odb
SPARE_DB_gather_engine := $(ENGINE_ECO_RESULTS)/6_final.odb

.PHONY: $(addprefix spares-,$(LEVELS)) spares-broken
$(addprefix spares-,$(LEVELS)): spares-%:
	scripts/spare_check --level $* --db $(SPARE_DB_$*) --out build/spares/$*.txt

spares-broken:
	mkdir -p build/spares/broken
	SPARE_DB=$(SPARE_DB_gather_slice) BROKEN_DB=build/spares/broken/gather_slice.odb \
	    openroad -no_init -no_splash -exit tests/cases/spares_broken.tcl > build/spares/broken/make.log 2>&1
	scripts/spare_check --level gather_slice --db build/spares/broken/gather_slice.odb \
	    --out build/spares/broken/gather_slice.txt; test $$? -eq 1
	for fault in 'spare_c00_nand2: NAND2x2_ASAP7_75t_R, not NAND2x1_ASAP7_75t_R' \
	        'spare_c01_and2/A: input open' 'spare_c02_or2/Y: output loaded' \
	        'spare_c03_dff_1 (SDFHx1_ASAP7_75t_R): missing' 'spare_c04_dff_0/D: input open' \
	        'spare_c05_dff_0/CLK: not clocked from clk'; do \
	    grep -qF "FAIL $$fault" build/spares/broken/gather_slice.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "spares-broken: every fault reported"

# Where each level's hold delay sits, on its final database
.PHONY: $(addprefix hold-census-,$(LEVELS))
$(addprefix hold-census-,$(LEVELS)): hold-census-%:
	scripts/hold_census --db $(SPARE_DB_$*) --out build/hold_census/$*.txt

# Short Vt excerpts of both final netlists for runs/, generated and committed
.PHONY: vt-excerpts
vt-excerpts:
	scripts/vt_excerpt --top gather_slice $(SLICE_ECO_RESULTS)/6_final.v runs/gather_slice_vt.txt
	scripts/vt_excerpt --top gather_engine $(ENGINE_ECO_RESULTS)/6_final.v runs/gather_engine_vt.txt

# Short spare lists of both levels for runs/, generated from the spare check's reports and committed:
# the plan, every cluster's place, the first cluster's cells and the verdict
.PHONY: spare-excerpts
spare-excerpts:
	for level in $(LEVELS); do \
	    test -s build/spares/$$level.txt || { echo "no build/spares/$$level.txt: run make spares-$$level"; exit 1; }; \
	    { echo "# Generated by make spare-excerpts from the report of scripts/spare_check ($$level)"; \
	      awk '/^# Plan/ || /^cluster/ || /^SPARES/ || /^FAIL/ { print; next } /^  spare_c00_/ { print }' build/spares/$$level.txt; \
	    } > runs/$${level}_spares.txt || exit 1; \
	done

# Layout pictures of both levels' final GDS for runs/, generated by scripts/layout_picture and
# committed: the top with the slices' own layout merged in and the notch named (outline from
# flow/gather_engine/geometry.tcl: 0.65 W to W, 0.60 H to H of 326.16 x 189.00 um), and the slice.
PICTURE_NOTCH := decompressor notch=212.004,113.4,326.16,189.0
.PHONY: pictures
pictures:
	scripts/layout_picture --block $(SLICE_ECO_RESULTS)/6_final.gds --region "$(PICTURE_NOTCH)" \
	    $(ENGINE_ECO_RESULTS)/6_final.gds runs/gather_engine_final.png
	scripts/layout_picture $(SLICE_ECO_RESULTS)/6_final.gds runs/gather_slice_final.png

# Both levels' routed netlists and extracted parasitics, as their sign-off runs wrote them
FLAT_TIMING_CORNERS := slow fast

flat-timing:
	scripts/flat_timing --top build/signoff/gather_engine --slice build/signoff/gather_slice \
	    --sdc constraints/gather_engine_func.sdc --out build/signoff/flat_timing $(FLAT_TIMING_CORNERS)

# Setup timing of a placed level with scan_en held low, as sign-off's functional mode times it
.PHONY: $(addprefix timing-,$(LEVELS))
$(addprefix timing-,$(LEVELS)): timing-%: place-%
	$(call orfs,$*,run RUN_SCRIPT=flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=report_timing)

# CI: signoff --early on every level, each on its placed database. Every level runs, and the target
# fails when any of them fails.
.PHONY: early-ci
# The top is judged on its synthesized netlist, so that CI needs no top placement.
early-ci: place-gather_slice synth-gather_engine
	@status=0; \
	signoff run signoff/gather_slice.toml --early $(call results,gather_slice)/3_3_place_gp.odb \
	    --out build/signoff/gather_slice.early || status=1; \
	signoff run signoff/gather_engine.toml --early $(call results,gather_engine)/1_2_yosys.v \
	    --out build/signoff/gather_engine.early || status=1; \
	exit $$status

# The same on the placed top
.PHONY: early-placed
early-placed: $(addprefix place-,$(LEVELS))
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml --early $(call results,$$level)/3_3_place_gp.odb \
	        --out build/signoff/$$level.early || status=1; \
	done; \
	exit $$status

# CI: the partition through global placement, with the flow checks
.PHONY: flow-ci
flow-ci: check-gather_slice

.PHONY: help
help:
	@echo "make cells                 approved cell list into $(CELL_LIST)"
	@echo "make synth-LEVEL           synthesis (LEVEL: $(LEVELS))"
	@echo "make floorplan-LEVEL       floorplan, macros and power grid"
	@echo "make place-LEVEL           global placement with pins"
	@echo "make check-LEVEL           place-LEVEL, then the flow checks"
	@echo "make vt-LEVEL              Vt report of the synthesized netlist"
	@echo "make flow-ci               check-gather_slice"
	@echo "make timing-LEVEL          setup timing of the placed level, scan_en low"
	@echo "make early-ci              signoff --early on every placed level"
	@echo "make cts-gather_slice      clock tree (also grt-, route-, final-, eco-gather_slice)"
	@echo "make views-gather_slice    LEF and slow, fast and typical Liberty of the slice"
	@echo "make signoff-gather_slice  slice to GDS, views, signoff, scan shift and Vt report"
	@echo "make cts-gather_engine     clock tree of the top (also grt-, route-, final-, eco-gather_engine)"
	@echo "make signoff-gather_engine top signoff, Vt report and flat timing"
	@echo "make scan-gather_engine    scan shift of the routed top through the slices"
	@echo "make flat-timing           flat timing of both levels from their signoff runs"

include mk/checks.mk
include mk/handoff.mk

# Release 1.2's metal-only ECO on release 1.1's top (mk/eco1.mk, eco/, flow/gather_engine_eco1) applies
# to release 1.1's RTL and layout only. It is not part of this build and runs at commit b879d7e.
