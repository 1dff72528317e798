# gather_engine revision 2: the top's own flow settings on the patched copy of its RTL
# Only synthesis runs here. Its netlist is what equivalence compares the metal-only ECO with.

ECO1_COPY ?= build/eco1/copy

include flow/gather_engine/config.mk

export VERILOG_FILES := $(patsubst rtl/%,$(ECO1_COPY)/rtl/%,$(VERILOG_FILES))
