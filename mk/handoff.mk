# Hand-off views for chip integration, from each level's signed-off layout and sign-off's own extraction

# Signed-off layouts and their sign-off runs
SLICE_HANDOFF_RESULTS ?= $(SLICE_ECO_RESULTS)
ENGINE_HANDOFF_RESULTS ?= build/gather_engine/results/asap7/gather_engine/eco
SLICE_HANDOFF_SIGNOFF ?= build/signoff/gather_slice
ENGINE_HANDOFF_SIGNOFF ?= build/signoff/gather_engine

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_EXTRACTION := SS TT FF

# Every input must be there and not empty
handoff_need = for file in $(1); do \
	    test -s $$file || { echo "handoff: missing input $$file" >&2; exit 1; }; \
	done

# Sign-off must have judged exactly these files: each one's SHA-256 must be among its report's inputs.
handoff_signed = for file in $(2); do \
	    hash=$$(sha256sum $$file | cut -d' ' -f1) && \
	    jq -e --arg hash $$hash '.inputs | any(. == $$hash)' $(1)/report.json > /dev/null || \
	    { echo "handoff: $$file is not the file that $(1) judged" >&2; exit 1; }; \
	done

# Every model must have a setup arc on scan_en.
handoff_scan_setup = for model in $(1); do \
	    sed -n '/pin("scan_en")/,/^    }/p' $$model | grep -q setup_rising || \
	    { echo "handoff: $$model has no setup arc on scan_en" >&2; exit 1; }; \
	done

# A level's earlier folder goes first, so that a failed run leaves none behind.
handoff_clear = rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(1).partial $(HANDOFF_WORK)/$(1)

# Layout, netlists, parasitics and constraints of a level into its partial folder
# The logic netlist is written again from the database and must equal the signed-off one.
define handoff_common
	mkdir -p $(HANDOFF_DIR)/$(1).partial $(HANDOFF_WORK)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1).partial/$(1).gds
	NETLIST_ODB=$(2)/6_final.odb NETLIST_DIR=$(HANDOFF_DIR)/$(1).partial DESIGN_NAME=$(1) \
	    openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/lib/handoff_netlists.tcl \
	    2>&1 | tee $(HANDOFF_WORK)/$(1)/netlists.log
	cmp $(HANDOFF_DIR)/$(1).partial/$(1).v $(2)/6_final.v
	for corner in $(HANDOFF_EXTRACTION); do \
	    cp $(3)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1).partial/$(1)_$$corner.spef || exit 1; \
	done
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF_DIR)/$(1).partial/
	scripts/spare_check --level $(1) --db $(2)/6_final.odb $(HANDOFF_SPARE_ARGS_$(1)) --out $(HANDOFF_WORK)/$(1)/spares.txt
	cp $(HANDOFF_WORK)/$(1)/spares.txt $(HANDOFF_DIR)/$(1).partial/$(1)_spares.txt
	for mode in func shift; do for corner in $(HANDOFF_EXTRACTION); do \
	    cp $(3)/timing/$$mode/$$corner/effective.sdc $(HANDOFF_DIR)/$(1).partial/$(1)_$${mode}_$${corner}_resolved.sdc || exit 1; \
	done; done
endef

# Manifest, then the finished folder in place of the partial one. HANDOFF_EXTRA_LEVEL names more
# files for the folder, such as an ECO's change list.
define handoff_finish
	$(if $(HANDOFF_EXTRA_$(1)),cp $(HANDOFF_EXTRA_$(1)) $(HANDOFF_DIR)/$(1).partial/)
	scripts/handoff_manifest --level $(1) --results $(2) --signoff $(3) $(HANDOFF_DIR)/$(1).partial
	mv $(HANDOFF_DIR)/$(1).partial $(HANDOFF_DIR)/$(1)
	@ls -l $(HANDOFF_DIR)/$(1)
endef

.PHONY: handoff handoff-gather_slice handoff-gather_engine

# One level after the other, so that only one OpenROAD session runs
handoff:
	$(MAKE) --no-print-directory handoff-gather_slice
	$(MAKE) --no-print-directory handoff-gather_engine

# gather_slice: the views that the top was signed off with are copied.
SLICE_HANDOFF_VIEWS = $(SLICE_VIEWS)/gather_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/gather_slice_$(corner).lib)

handoff-gather_slice:
	$(call handoff_clear,gather_slice)
	@$(call handoff_need,$(addprefix $(SLICE_HANDOFF_RESULTS)/6_final.,odb gds v) \
	    $(SLICE_HANDOFF_SIGNOFF)/report.json $(ENGINE_HANDOFF_SIGNOFF)/report.json \
	    $(foreach corner,$(HANDOFF_EXTRACTION),$(SLICE_HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	    constraints/gather_slice_func.sdc constraints/gather_slice_shift.sdc $(SLICE_HANDOFF_VIEWS))
	@$(call handoff_signed,$(SLICE_HANDOFF_SIGNOFF),$(addprefix $(SLICE_HANDOFF_RESULTS)/6_final.,odb gds))
	@$(call handoff_signed,$(ENGINE_HANDOFF_SIGNOFF),$(SLICE_HANDOFF_VIEWS))
	$(call handoff_common,gather_slice,$(SLICE_HANDOFF_RESULTS),$(SLICE_HANDOFF_SIGNOFF))
	cp $(SLICE_HANDOFF_VIEWS) $(HANDOFF_DIR)/gather_slice.partial/
	$(call handoff_finish,gather_slice,$(SLICE_HANDOFF_RESULTS),$(SLICE_HANDOFF_SIGNOFF))

# gather_engine: abstract and timing models built here, each corner's model in a session of its own
# with that corner's libraries and sign-off's extraction. The config has no typical corner, so its
# library list is given here.
# The view SDC has no set_driving_cell, because write_timing_model counts the clock port's driver into
# every arc. It also keeps the setup check from scan_en, which the flow's own sessions drop, so that the
# model has the arc that shift mode times at the level above.
ENGINE_HANDOFF_CORNERS := slow:SS fast:FF typical:TT
ENGINE_HANDOFF_SDC := $(HANDOFF_WORK)/gather_engine/gather_engine_views.sdc

handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/$(1) NUM_CORES=$(NUM_CORES) SLICE_VIEWS=$(SLICE_VIEWS) $(2)

handoff-gather_engine:
	$(call handoff_clear,gather_engine)
	@$(call handoff_need,$(addprefix $(ENGINE_HANDOFF_RESULTS)/6_final.,odb gds v) $(ENGINE_HANDOFF_SIGNOFF)/report.json \
	    $(foreach corner,$(HANDOFF_EXTRACTION),$(ENGINE_HANDOFF_SIGNOFF)/parasitics/$(corner).spef) \
	    constraints/gather_engine_func.sdc constraints/gather_engine_shift.sdc $(SLICE_HANDOFF_VIEWS))
	@$(call handoff_signed,$(ENGINE_HANDOFF_SIGNOFF),$(addprefix $(ENGINE_HANDOFF_RESULTS)/6_final.,odb gds) $(SLICE_HANDOFF_VIEWS))
	$(call handoff_common,gather_engine,$(ENGINE_HANDOFF_RESULTS),$(ENGINE_HANDOFF_SIGNOFF))
	ABSTRACT_ODB=$(ENGINE_HANDOFF_RESULTS)/6_final.odb ABSTRACT_DIR=$(HANDOFF_DIR)/gather_engine.partial \
	    openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/lib/handoff_abstract.tcl \
	    2>&1 | tee $(HANDOFF_WORK)/gather_engine/abstract.log
	sed -e '/^[[:space:]]*set_driving_cell/d' -e '/set_false_path -setup -from \[get_ports scan_en\]/d' \
	    constraints/gather_engine_func.sdc > $(ENGINE_HANDOFF_SDC)
	for pair in $(ENGINE_HANDOFF_CORNERS); do \
	    corner=$${pair%:*}; extraction=$${pair#*:}; \
	    $(call handoff_orfs,gather_engine,run RUN_SCRIPT=flow/lib/handoff_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(SLICE_VIEWS)/gather_slice_typical.lib' \
	        VIEW_ODB=$(abspath $(ENGINE_HANDOFF_RESULTS))/6_final.odb \
	        VIEW_SPEF=$(abspath $(ENGINE_HANDOFF_SIGNOFF))/parasitics/$$extraction.spef \
	        VIEW_SDC=$(abspath $(ENGINE_HANDOFF_SDC)) VIEW_DIR=$(abspath $(HANDOFF_DIR))/gather_engine.partial) || exit 1; \
	done
	@$(call handoff_scan_setup,$(addprefix $(HANDOFF_DIR)/gather_engine.partial/gather_engine_,$(addsuffix .lib,$(SLICE_VIEW_CORNERS))))
	$(call handoff_finish,gather_engine,$(ENGINE_HANDOFF_RESULTS),$(ENGINE_HANDOFF_SIGNOFF))
