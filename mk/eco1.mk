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
