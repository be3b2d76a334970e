# Sources, libraries and synthesis

ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
COMMON := $(ROOT)/flow/common
LEVEL_DIR := $(ROOT)/flow/$(DESIGN_NICKNAME)

export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell $(PYTHON_EXE) $(COMMON)/design_files.py $(ROOT)/designs/$(DESIGN_NICKNAME).json))
export SDC_FILE = $(LEVEL_DIR)/$(DESIGN_NICKNAME).sdc
export LOMAMI_SDC = $(SDC_FILE)

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner for mapping, both corners for repair
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow at SS, so adders are mapped by ABC
# with the other logic. DONT_USE_CELLS is set on make's command line.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250

export SKIP_REPORT_METRICS = 1
