export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_DIR ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME = rbf_part
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PART_SDC)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_32x46.lib
