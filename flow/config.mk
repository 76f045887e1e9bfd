export DESIGN_NAME = cdeq_slice
export DESIGN_NICKNAME = cdeq_slice
export PLATFORM = asap7

# sources
# the file list is design.json's unless make is given VERILOG_FILES
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VERILOG_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
export VERILOG_FILES
export SDC_FILE = $(FLOW_ROOT)/constraints/cdeq_slice_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/synth_canonicalize.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis at the slow corner
# rvt first and lvt where abc needs it; slvt is left to timing repair after
# placement, which swaps only cells on failing paths
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# module names stay on the cells, small modules included
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the stock adder map (FAx1, HAxp5) gives slow arithmetic on asap7, so
# adders go to abc with the rest of the logic; abc's speed script is kept,
# because the area script, which also maps for delay, gave 60% more cells
# on the hand-built multiplier trees
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SKIP_REPORT_METRICS = 1
