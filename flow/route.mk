# dsctx routing settings, on top of the back-end settings

include $(DSCTX_ROOT)/flow/backend.mk

# The routing grid's cells are 3.99 um wide from the die's west edge, which
# put a cell boundary 0.15 um west of the pins of lane 9's SRAMs (x = 63.99
# um). The detailed router then could not join the boundary to the pins
# (DRT-0255 on three nets, in r04 and again in r05). Moving the grid 3.49 um
# east leaves every SRAM column's pins at least 0.65 um east of a boundary.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                           -grid_origin {3490 0}
