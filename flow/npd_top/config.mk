# npd_top synthesis settings

NPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = npd_top
export DESIGN_NICKNAME = npd_top
export PLATFORM = asap7

# Map at the slow corner, LVT first (flops, clock buffers), SLVT where it pays
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Sources
# The tile is hardened on its own and stays a black box here.
export VERILOG_FILES ?= $(shell python3 $(NPD_ROOT)/flow/rtl_files.py npd_top)
export SDC_FILE = $(NPD_ROOT)/constraints/npd_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = npd_tile
export ABC_CLOCK_PERIOD_IN_PS = 943

# Keep module names for the strip's placement in data-flow order
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Same mapping choices as the tile
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc

# SRAMs, and the RVT view for the outside driver (none of its cells used)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export SYNTH_CANONICALIZE_TCL = $(NPD_ROOT)/flow/npd_top/canonicalize.tcl
