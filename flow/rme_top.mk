# -----------------------------------------------------------------------------
# rme_top.mk : synthesis settings of the top
# -----------------------------------------------------------------------------

PROJECT_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = rme_top
export DESIGN_NICKNAME  = rme_top
export PLATFORM         = asap7

export VERILOG_FILES    = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's/\#.*//' $(PROJECT_DIR)/flow/rme_top.f))
export SDC_FILE        ?= $(PROJECT_DIR)/flow/rme_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition is hardened on its own and stands in the top as a macro.
export SYNTH_BLACKBOXES = rme_cluster

# Macros. The frontend resolves the partition's hierarchy even behind its
# black box, so the lane macros are read too, though none of them is mapped.
export ADDITIONAL_LEFS  = $(foreach macro,fakeram_256x128 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mapping
export CORNER                  = WC
export ASAP7_USE_VT            = LVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
