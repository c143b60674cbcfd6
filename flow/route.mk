# dsctx routing settings, on top of the back-end settings

include $(DSCTX_ROOT)/flow/backend.mk

# move wiring off M2 and M3 before global routing
export PRE_GLOBAL_ROUTE_TCL = $(DSCTX_ROOT)/flow/route_layers.tcl
