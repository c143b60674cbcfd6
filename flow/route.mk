# dsctx routing settings, on top of the back-end settings

include $(DSCTX_ROOT)/flow/backend.mk

# move wiring off M2 and M3 before global routing
export PRE_GLOBAL_ROUTE_TCL = $(DSCTX_ROOT)/flow/route_layers.tcl

# repair slew, capacitance and hold on global-route parasitics
export POST_GLOBAL_ROUTE_TCL = $(DSCTX_ROOT)/flow/grt_repair.tcl
# Hold margin at global route. r16's tree step left three scan links 8.8 ps
# above zero at a margin of 10, and sign-off found them 2.7 ps below zero at
# FF: the placement estimate was 11.5 ps off there.
export GRT_HOLD_MARGIN = 15

# Timing ECO in the routing session, after the detailed route, where the
# router keeps its state (ROUTE_ECO = 1 on make's command line).
ifeq ($(ROUTE_ECO),1)
export POST_DETAIL_ROUTE_TCL  = $(DSCTX_ROOT)/flow/route_eco.tcl
export ROUTE_ECO_HOLD_MARGIN  = 5
endif
