export DESIGN_NAME = ssa
export PLATFORM = asap7

SSA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# sources
export VERILOG_FILES = $(sort $(wildcard $(SSA_ROOT)/rtl/*.sv))
export SDC_FILE = $(SSA_ROOT)/constraints/ssa_func.sdc
export SYNTH_HDL_FRONTEND = slang

# clk_core period in ps, 1041.7 for the 960 MHz revision
export CLK_CORE_PERIOD ?= 1077.6
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_CORE_PERIOD)

# libraries
# The first Vt gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macros
# The kit has only a typical view of each SRAM, so it serves both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib \
                         $(LIB_DIR)/fakeram7_256x32.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Adders go through abc rather than the kit's full and half adder cells, and the
# generic abc pass ahead of mapping is skipped, because both slow the arithmetic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis: keeping the units as modules gave 10% more cells and a quarter of
# them SLVT. Register names keep the unit path (u_merge_tree.leaves[0]...).
export SYNTH_HIERARCHICAL = 0
