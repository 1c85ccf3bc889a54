PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = samarkand_dsm
export DESIGN_NICKNAME = samarkand_dsm
export PLATFORM        = asap7

# packages first, since the front end reads the files in order
RTL_PACKAGES := $(shell grep -l '^ *package ' $(PROJECT_HOME)/rtl/*.sv)
export VERILOG_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
export SDC_FILE       = $(PROJECT_HOME)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
KIT_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_NAMES = fakeregfile_32x46 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# synthesis at the slow corner
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# the stock adder map (FAx1, HAxp5) and abc inside synth give slow arithmetic at
# this period, so both are off and abc maps once, with the delay script
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# every module keeps its name, so cells can be counted and placed per unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the netlist keeps every RTL register under its own name, so that it can be
# compared with the RTL register by register: no state machine recoding, and
# no merging of equal flip-flops
export SYNTH_CANONICALIZE_TCL = $(PROJECT_HOME)/flow/synth_canonicalize.tcl
export SYNTH_SCRIPT           = $(PROJECT_HOME)/flow/synth.tcl
