# DESIGN
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDE_DIRS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))

export PLATFORM = asap7
export DESIGN_NAME = bigfork_ipf
export DESIGN_NICKNAME = bigfork_ipf
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(RTL_INCLUDE_DIRS))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bigfork_ipf_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LIBRARIES
# LVT comes first, so it gives the flops and clock buffers. SLVT stays out of the base and is left to the ECO.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# SYNTHESIS
# The RTL is staged for 1.0 GHz, so ABC maps against that period rather than the 960 MHz clock.
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map puts the slow FAx1 and HAxp5 cells on every carry chain, and the generic ABC pass
# inside Yosys's synth restructures logic without timing ahead of the Liberty mapping, so both are off.
# ABC_AREA selects abc_area.script, which despite its name maps for delay with buffering and sizing.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
