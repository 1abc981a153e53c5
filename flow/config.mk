# soria_mdr synthesis settings
# Only the synthesis stages of OpenROAD-flow-scripts read this file. The later stages are the
# scripts beside it.

SORIA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME     = soria_mdr
export DESIGN_NICKNAME = soria_mdr
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(sort $(wildcard $(SORIA_ROOT)/rtl/*.sv))
export SDC_FILE        = $(SORIA_ROOT)/constraints/func.sdc

# libraries
# Synthesis maps at the slow corner. LVT comes first, so flops and tie cells are LVT. SLVT is
# left out of synthesis and kept for the repair stages, because the cells may be at most 32% SLVT
# and the delay-driven mapper alone took 28% of them (runs/r03).
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# SRAMs, black boxes in synthesis
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# both corners, for the database that synthesis writes
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# mapping
# The stock full and half adder map gives slow carry chains at this clock, so it is switched off
# and Yosys builds its own adders.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# ABC's area script maps with the classic delay-driven mapper. The speed script fills every path
# up to the clock period, because it sees neither the SRAMs' 218 ps clock-to-output nor any wire,
# and left 254 endpoints failing by up to 153 ps before placement (runs/r03).
export ABC_AREA = 1

# DONT_USE_CELLS must come from make's command line, because the platform sets it after this
# file is read. flow.mk passes it, with DFFHQx4 added: that flop has no scan twin.
