# -----------------------------------------------------------------------------
# rme_cluster.mk : synthesis settings of the partition
# -----------------------------------------------------------------------------

PROJECT_DIR            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = rme_cluster
export DESIGN_NICKNAME  = rme_cluster
export PLATFORM         = asap7

export VERILOG_FILES    = $(addprefix $(PROJECT_DIR)/,$(shell sed -e 's/\#.*//' $(PROJECT_DIR)/flow/rme_cluster.f))
export SDC_FILE        ?= $(PROJECT_DIR)/flow/rme_cluster.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS  = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mapping
# Both lanes keep their own hierarchy, so that flat synthesis cannot merge
# their equal pipeline registers into one flop, and every macro keeps the
# instance path of its wrapper.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
