# Colusa-BPD block configuration for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = colusa_bpd
export DESIGN_NICKNAME = colusa_bpd
export NUM_CORES ?= 8

# Sources
# The files in rtl/macros are simulation models only. The macros come from the platform views below.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The flow's constraints are the functional mode's with scan_en left free (see the file).
export BLOCK_SDC = $(FLOW_SCRIPTS)/colusa_bpd_flow.sdc
export SDC_FILE = $(BLOCK_SDC)
export COLUSA_FLOW_SDC = $(BLOCK_SDC)
export COLUSA_FUNC_SDC = $(PROJECT_DIR)/constraints/colusa_bpd_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
BLOCK_MACROS = fakeram7_64x28 fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(BLOCK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BLOCK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfiles have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner. Every later stage loads slow and fast together, macros in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT; SLVT is for repair and stays under 32% of cells.
# The stock adder map and ABC's default script give slow arithmetic at this size.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
# Every RTL register stays a register of its own (see the file).
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl

# Scan readiness
# DFFHQx4 has no scan twin, so the root Makefile adds it to DONT_USE_CELLS on the command line (the
# platform overwrites the variable). Flops then map to DFFHQNx*, which the scan stage swaps for SDFHx*
# by database edit. SDF* stays in the platform's dont-use list until that swap. The RTL has no
# asynchronous reset, because no ASAP7 scan flop has one.

# Later stages
# Their settings live in files of their own, so that a change there does not rerun synthesis.
include $(FLOW_SCRIPTS)/floorplan.mk
include $(FLOW_SCRIPTS)/place.mk
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
