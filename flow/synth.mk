# dsctx design and synthesis settings

# design
export DESIGN_NAME     = dsctx
export DESIGN_NICKNAME = dsctx
export PLATFORM        = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(DSCTX_ROOT)/rtl/*.sv))
export SDC_FILE       = $(DSCTX_ROOT)/constraints/flow.sdc

# SRAM views from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# synthesis
# The slow corner sets the mapping. LVT comes first, so flops, ties and
# clock buffers are LVT, and SLVT is left to ABC where a path needs it.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
# The area script maps for delay in this kit and gave the filter multiplies
# 0.25 ns more slack than the speed script.
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HDL_FRONTEND      = slang
