# Stonefly-TGE build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVELS := gather_slice gather_engine
NUM_CORES ?= 8

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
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
