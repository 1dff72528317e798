# Release 1.2: metal-only ECO 1 on release 1.1's routed top

# Patched copy of the RTL and bench
# The RTL and bench of release 1.1 stay as they are. Their revision 2 is a patch in eco/, applied to
# a copy that is made again whenever a source or a patch changes.
ECO1_DIR := build/eco1
ECO1_COPY := $(ECO1_DIR)/copy
ECO1_PATCHES := eco/gather_engine_rtl.patch eco/gather_engine_bench.patch

$(ECO1_COPY)/patched: $(wildcard rtl/*.sv tb/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_COPY)
	mkdir -p $(ECO1_COPY)
	cp -r rtl tb $(ECO1_COPY)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_COPY) < $$patch || exit 1; done
	touch $@

.PHONY: eco1-copy
eco1-copy: $(ECO1_COPY)/patched

# Synthesis of the copy with the top's own settings
ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_SYNTH_RESULTS := $(ECO1_SYNTH)/results/asap7/gather_engine/base

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH_RESULTS)/1_2_yosys.v

$(ECO1_SYNTH_RESULTS)/1_2_yosys.v: $(ECO1_COPY)/patched flow/gather_engine/config.mk flow/gather_engine_eco1/config.mk | cells $(SLICE_VIEWS)/gather_slice.lef
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/gather_engine_eco1/config.mk WORK_HOME=$(ECO1_SYNTH) ECO1_COPY=$(ECO1_COPY) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" CTS_BUF_LIST="$(CLOCK_BUFFERS)" synth

# Design and bench of revision 2 on the patched copy
.PHONY: eco1-bench
eco1-bench: eco1-copy
	signoff run signoff/gather_engine_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench -j $(NUM_CORES)

# The ECO on release 1.1's routed top after its own scripted ECO, as flow variant eco1
# The edit (flow/gather_engine_eco1/eco.tcl) rewires the spares and leaves every changed net without
# wiring. Those nets are routed on M2 to M5 in a scratch session in which every other net is held as
# special wiring, spliced into the patched DEF and from there put into the patched database, which
# the flow's own report and GDS steps finish.
ECO1_START := $(ENGINE_ECO_RESULTS)
ECO1_VARIANT ?= eco1
ECO1_RESULTS := build/gather_engine/results/asap7/gather_engine/$(ECO1_VARIANT)
ECO1_INPUTS := flow/gather_engine_eco1/eco.tcl flow/lib/eco_scratch_route.tcl flow/lib/eco_load_routes.tcl scripts/def_splice

eco1_orfs = $(call orfs,gather_engine,FLOW_VARIANT=$(ECO1_VARIANT) $(1))

.PHONY: eco1-gather_engine
eco1-gather_engine: eco-gather_engine
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_START)/6_final.odb $(ECO1_INPUTS)
	$(call eco1_orfs,run RUN_SCRIPT=flow/gather_engine_eco1/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1 ECO_SOURCE=$(abspath $(ECO1_START)))
	$(call eco1_orfs,run RUN_SCRIPT=flow/lib/eco_scratch_route.tcl RUN_LOG_NAME_STEM=6_0_eco1_route \
	    ECO_DEF=$(abspath $(ECO1_RESULTS))/6_0_patched.def ECO_NETS=$(abspath $(ECO1_RESULTS))/eco1_nets.txt \
	    ECO_ROUTED_DEF=$(abspath $(ECO1_RESULTS))/6_0_routed.def)
	scripts/def_splice --nets $(ECO1_RESULTS)/eco1_nets.txt --routed $(ECO1_RESULTS)/6_0_routed.def \
	    $(ECO1_RESULTS)/6_0_patched.def $(ECO1_RESULTS)/6_0_spliced.def
	$(call eco1_orfs,run RUN_SCRIPT=flow/lib/eco_load_routes.tcl RUN_LOG_NAME_STEM=6_0_eco1_load \
	    ECO_DB=$(abspath $(ECO1_RESULTS))/6_0_patched.odb ECO_SPLICED_DEF=$(abspath $(ECO1_RESULTS))/6_0_spliced.def \
	    ECO_NETS=$(abspath $(ECO1_RESULTS))/eco1_nets.txt)
	cp $(ECO1_START)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(call eco1_orfs,do-6_report do-gds)
	klayout -b -r flow/gather_engine/gds_dedupe.py -rd gds=$@ -rd slice_gds=$(SLICE_ECO_RESULTS)/6_final.gds

# Sign-off of revision 2: the signoff command, the spares that the ECO used, scan shift through the
# chains that hold the used spare flip-flops, the Vt report and flat timing across the slices and the
# ECO's top. The changed paths' slack before and after comes from both tops' sign-off runs.
ECO1_SIGNOFF := build/signoff/gather_engine_eco1

.PHONY: signoff-run-gather_engine_eco1 spares-gather_engine_eco1 spares-broken-eco1 scan-gather_engine_eco1
.PHONY: vt-final-gather_engine_eco1 flat-timing-eco1 eco1-paths signoff-gather_engine_eco1

signoff-run-gather_engine_eco1: eco1-copy eco1-synth
	signoff run signoff/gather_engine_eco1.toml --out $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS)

spares-gather_engine_eco1:
	scripts/spare_check --level gather_engine --db $(ECO1_RESULTS)/6_final.odb --used $(ECO1_RESULTS)/eco1_spares.txt \
	    --out build/spares/gather_engine_eco1.txt

# The bad case takes ECO 1's final database, uses one more spare without naming it and moves a named
# spare's input (tests/cases/spares_unnamed.tcl), and the check must fail on it with exit 1, naming both.
spares-broken-eco1:
	mkdir -p build/spares/broken
	SPARE_DB=$(ECO1_RESULTS)/6_final.odb BROKEN_DB=build/spares/broken/gather_engine_eco1.odb \
	    openroad -no_init -no_splash -exit tests/cases/spares_unnamed.tcl > build/spares/broken/eco1_make.log 2>&1
	scripts/spare_check --level gather_engine --db build/spares/broken/gather_engine_eco1.odb \
	    --used $(ECO1_RESULTS)/eco1_spares.txt --out build/spares/broken/gather_engine_eco1.txt; test $$? -eq 1
	for fault in 'spare_c05_nand2: used but not named by the ECO' \
	        'spare_c04_nor2/B (clear_select): on eco1_clear_select_n, not registers/_0506_'; do \
	    grep -qF "FAIL $$fault" build/spares/broken/gather_engine_eco1.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "spares-broken-eco1: every fault reported"

scan-gather_engine_eco1:
	$(MAKE) --no-print-directory scan-gather_engine ENGINE_SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v

vt-final-gather_engine_eco1:
	scripts/vt_report --top gather_engine $(ECO1_RESULTS)/6_final.v

flat-timing-eco1:
	scripts/flat_timing --top $(ECO1_SIGNOFF) --slice build/signoff/gather_slice \
	    --sdc constraints/gather_engine_func.sdc --out build/signoff/flat_timing_eco1 $(FLAT_TIMING_CORNERS)

# Setup at SS and hold at FF into the registers whose D the ECO moved, before (release 1.1's sign-off)
# and after
eco1-paths:
	scripts/eco_paths --run build/signoff/gather_engine --views $(SLICE_VIEWS) --sdc constraints/gather_engine_func.sdc \
	    --endpoints flow/gather_engine_eco1/endpoints.txt --out build/eco1/paths_before.txt
	scripts/eco_paths --run $(ECO1_SIGNOFF) --views $(SLICE_VIEWS) --sdc constraints/gather_engine_func.sdc \
	    --endpoints flow/gather_engine_eco1/endpoints.txt --out build/eco1/paths_after.txt

signoff-gather_engine_eco1: $(ECO1_RESULTS)/6_final.gds
	scripts/side_by_side $(SIGNOFF_LOGS)/eco1 "$(SUBMAKE) signoff-run-gather_engine_eco1 SIGNOFF_JOBS=$(SIGNOFF_JOBS)" \
	    "$(SUBMAKE) scan-gather_engine_eco1" "$(SUBMAKE) vt-final-gather_engine_eco1" \
	    "$(SUBMAKE) spares-gather_engine_eco1" "$(SUBMAKE) spares-broken-eco1" "$(SUBMAKE) splice-broken-eco1"
	$(SUBMAKE) flat-timing-eco1 eco1-paths

# Bad case of the splice: the scratch route's DEF without one changed net must fail with exit 1
.PHONY: splice-broken-eco1
splice-broken-eco1:
	mkdir -p $(ECO1_DIR)/broken
	awk '/^ *- eco1_release_act / { skip = 1 } skip && /;$$/ { skip = 0; next } !skip' $(ECO1_RESULTS)/6_0_routed.def \
	    > $(ECO1_DIR)/broken/6_0_routed.def
	scripts/def_splice --nets $(ECO1_RESULTS)/eco1_nets.txt --routed $(ECO1_DIR)/broken/6_0_routed.def \
	    $(ECO1_RESULTS)/6_0_patched.def $(ECO1_DIR)/broken/6_0_spliced.def > $(ECO1_DIR)/broken/splice.log 2>&1; \
	    test $$? -eq 1
	grep -q 'missing: eco1_release_act' $(ECO1_DIR)/broken/splice.log
	@echo "splice-broken-eco1: the missing net is reported"

# Hand-off views of revision 2 in build/handoff/eco1: the slice's as in release 1.1, and the top's from
# ECO 1's layout and sign-off, with the ECO's change list (the spares used and the nets changed)
.PHONY: handoff-eco1
handoff-eco1:
	$(MAKE) --no-print-directory handoff-gather_slice handoff-gather_engine HANDOFF_DIR=build/handoff/eco1 \
	    ENGINE_HANDOFF_RESULTS=$(ECO1_RESULTS) ENGINE_HANDOFF_SIGNOFF=$(ECO1_SIGNOFF) \
	    HANDOFF_SPARE_ARGS_gather_engine="--used $(ECO1_RESULTS)/eco1_spares.txt" \
	    HANDOFF_EXTRA_gather_engine="$(ECO1_RESULTS)/eco1_spares.txt $(ECO1_RESULTS)/eco1_nets.txt"

# Picture of ECO 1's wiring for runs/, generated by scripts/eco_picture from the start's and the ECO's
# GDS and committed: the control registers' corner of the top, with the four spare clusters used and
# the fill router's state registers outlined (places from runs/gather_engine_spares.txt)
ECO1_PICTURE_REGIONS := "c04=25.1,125.8,29.3,127.0" "c05=37.7,125.5,41.8,127.0" "c06=51.3,121.2,55.5,122.9" \
	"c00=55.6,121.5,59.3,122.9" "fill router=68.4,122.6,72.6,125.1"

.PHONY: eco1-picture
eco1-picture:
	scripts/eco_picture --window 2,117,76,133 $(addprefix --region ,$(ECO1_PICTURE_REGIONS)) \
	    $(ECO1_START)/6_final.gds $(ECO1_RESULTS)/6_final.gds runs/gather_engine_eco1.png
