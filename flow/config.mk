# Synthesis settings for the hash join engine

export DESIGN_NAME     = hje
export DESIGN_NICKNAME = hje
export PLATFORM        = asap7

# Sources
HJE_ROOT              ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES  ?= $(sort $(wildcard $(HJE_ROOT)/rtl/*.sv))
export SDC_FILE        = $(HJE_ROOT)/constraints/hje_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner and threshold voltages
# Synthesis maps at the slow corner. LVT comes first, so flip-flops and clock buffers are LVT, and ABC may
# take SLVT only where a path needs it.
export CORNER          = WC
export FLOW_CORNER     = SS
export ASAP7_USE_VT    = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) gives slow ripple chains at this size, so adders go to ABC.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Macros
HJE_MACROS             = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(HJE_MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(HJE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
# The kit has no layout for the fake memories, so the GDS merge must accept every one of them empty.
export GDS_ALLOW_EMPTY = fake.*
