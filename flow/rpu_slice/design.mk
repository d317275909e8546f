# rpu_slice design and synthesis settings

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW)/../..)
SLICE_KIT := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export DESIGN_NAME = rpu_slice
export DESIGN_NICKNAME = rpu_slice
export FLOW_LIB = $(SLICE_ROOT)/flow/lib

# Design
SLICE_RTL ?= $(sort $(wildcard $(SLICE_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(SLICE_ROOT)/constraints/rpu_slice.sdc
export SLICE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 937.5
ifneq ($(SLICE_PARTITIONS),)
export VERILOG_TOP_PARAMS = PARTITIONS $(SLICE_PARTITIONS)
endif

# Kit and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(SLICE_KIT)/lef/fakeram_256x128.lef $(SLICE_KIT)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(SLICE_KIT)/lib/NLDM/fakeram_256x128.lib $(SLICE_KIT)/lib/NLDM/fakeram7_256x32.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/parasitics.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

