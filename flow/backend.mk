# dsctx back-end settings

include $(DSCTX_ROOT)/flow/config.mk

# corners
# Repair sees the slow and the fast corner together. The SRAMs have a
# typical view only, which serves in both lists.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# clock tree
# Timing is repaired in the tree step's own hook, once the constraints have
# been read again with the tree in place, because the port budgets follow
# the tree's mean arrival. SDC_FILE is no longer set at that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DSCTX_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(DSCTX_ROOT)/flow/cts.tcl
export DSCTX_SDC              = $(DSCTX_ROOT)/constraints/flow.sdc
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL

# Setup is repaired after the tree with a margin for the routed wires,
# since the routed database is repaired by ECO only.
export SETUP_SLACK_MARGIN     = 20

# routing
# Signals stay on M2 to M7, below the M8 and M9 mesh. Timing is repaired
# after the tree only, to keep the global-route stage short at this size.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER           = M2
export MAX_ROUTING_LAYER           = M7
export DETAILED_ROUTE_END_ITERATION = 20

# final
export PRE_FINAL_REPORT_TCL = $(DSCTX_ROOT)/flow/final.tcl
