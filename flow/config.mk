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

# Slew and capacitance are repaired to 80% of their limits, since routed
# wires are longer than the placement's estimate: r08's routed database had
# 61 pins over the 320 ps slew limit at SS, in the ingress.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# placement
# Aim just above the cells' own density. At a fifth of the way to full
# (0.2), the placer packed the filter and the IFFT into clumps with empty
# gaps between them (r15's picture), and r08's first detailed-route pass
# left 17,769 violations, mostly pin access on M2 and M3.
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DSCTX_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(DSCTX_ROOT)/flow/place.tcl

# reports
export SKIP_REPORT_METRICS = 1
