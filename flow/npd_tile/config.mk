# npd_tile synthesis settings

NPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = npd_tile
export DESIGN_NICKNAME = npd_tile
export PLATFORM = asap7

# Map at the slow corner, LVT first (flops, clock buffers), SLVT where it pays
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Sources
export VERILOG_FILES ?= $(shell python3 $(NPD_ROOT)/flow/rtl_files.py npd_tile)
export SDC_FILE = $(NPD_ROOT)/constraints/npd_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 943

# Keep every module, so that the slice script finds the hidden units' registers
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# No adder cells, since the adder trees map faster as plain gates. With
# -noabc the 8-unit tile placed at -28.9 ps WNS and -164 ps TNS at SS,
# against -31.8 ps and -208 ps with the generic ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc

# Read the RVT view for the outside driver of the constraints, and use none of its cells
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export SYNTH_CANONICALIZE_TCL = $(NPD_ROOT)/flow/npd_tile/canonicalize.tcl
