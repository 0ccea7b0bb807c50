export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export RTL_DIR ?= $(PROJECT_ROOT)/rtl

export DESIGN_NAME = kahayan_rbf
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(TOP_SDC)

# SYNTHESIS
# The partition is hardened on its own and stays a black box here
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_BLACKBOXES = rbf_part

# MACROS
# The partition's SRAMs are listed too, because Yosys elaborates the partition
# before it makes it a black box
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_32x46.lib
