# dsctx flow settings

include $(DSCTX_ROOT)/flow/synth.mk

# floorplan
# DIE_AREA and CORE_AREA come from flow/outline.tcl on make's command line.
export POST_FLOORPLAN_TCL    = $(DSCTX_ROOT)/flow/floorplan.tcl
export PRE_MACRO_PLACE_TCL   = $(DSCTX_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL  = $(DSCTX_ROOT)/flow/pins.tcl
export PDN_TCL               = $(DSCTX_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(DSCTX_ROOT)/flow/setup.tcl

export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Repair before placement sees no wires and took nine minutes, so the
# floorplan only drops synthesis buffers and placement repairs instead.
export REMOVE_ABC_BUFFERS = 1

# placement
# Aim a fifth of the way from the cells' own density to full. A fixed 0.62
# lay within 1% of the cells' own density at the first placement.
export PLACE_DENSITY_LB_ADDON = 0.2
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DSCTX_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(DSCTX_ROOT)/flow/place.tcl

# reports
export SKIP_REPORT_METRICS = 1
