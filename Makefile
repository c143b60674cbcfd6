# Restharrow-DSCTX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
NUM_CORES ?= 8
# The detailed router runs alone, so its stage has a thread count of its own.
ROUTE_CORES ?= 12
export TMPDIR := /tmp

# physical flow
WORK    ?= $(BUILD)/dsctx
RTL     ?= $(sort $(wildcard rtl/*.sv))
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
STAMPS  := $(WORK)/stamps

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin, and SDF* stay out until scan replacement.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DSCTX_ROOT=$(ROOT) \
  WORK_HOME=$(WORK) \
  RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(WORK)/logs \
  REPORTS_DIR=$(REPORTS) \
  OBJECTS_DIR=$(WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL))" \
  DONT_USE_CELLS="$(DONT_USE)"
ORFS    = $(ORFS_RUN) DESIGN_CONFIG=$(ROOT)/flow/config.mk
BACKEND = $(ORFS_RUN) DESIGN_CONFIG=$(ROOT)/flow/backend.mk
ROUTING = $(ORFS_RUN) DESIGN_CONFIG=$(ROOT)/flow/route.mk

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

synth_inputs     := $(RTL) flow/synth.mk
floorplan_inputs := $(STAMPS)/synth.done flow/config.mk constraints/flow.sdc flow/outline.tcl \
                    flow/floorplan.tcl flow/scan_replace.tcl \
                    flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/setup.tcl
place_inputs     := $(STAMPS)/floorplan.done flow/config.mk flow/scan_stitch.tcl \
                    flow/place.tcl flow/setup.tcl
cts_inputs       := $(STAMPS)/place.done flow/backend.mk constraints/flow.sdc \
                    flow/cts_prepare.tcl flow/cts.tcl flow/crossing_pairs.tcl
route_inputs     := $(STAMPS)/cts.done flow/backend.mk flow/route.mk flow/route_layers.tcl \
                    flow/grt_repair.tcl constraints/flow.sdc flow/route_eco.tcl \
                    flow/eco_repair.tcl
eco_inputs       := $(STAMPS)/route.done flow/backend.mk flow/eco.tcl constraints/flow.sdc \
                    flow/setup.tcl flow/eco_repair.tcl
# The timing ECO stands between routing and the final stage when TIMING_ECO is 1.
TIMING_ECO         ?= 0
# With ROUTE_ECO = 1 the routing stage repairs timing on its extracted wires
# and routes again in its own session (flow/route_eco.tcl).
ROUTE_ECO          ?= 0
# A sign-off run's parasitics folder (SS.spef, FF.spef) for the ECO to start
# from; empty, the ECO extracts its own.
ECO_SPEF_DIR       ?=
routed_stage     := $(if $(filter 1,$(TIMING_ECO)),eco,route)
final_inputs     := $(STAMPS)/$(routed_stage).done flow/backend.mk flow/final.tcl
gds_inputs       := $(STAMPS)/final.done

# A stage's key holds the thread count that it runs at, since results can
# differ between counts: ROUTE_CORES for routing, NUM_CORES for the rest.
STAGE_SETTINGS = DONT_USE=$(DONT_USE) FLOW_HOME=$(FLOW_HOME)
stage_cores = $(if $(filter route,$(1)),$(ROUTE_CORES),$(NUM_CORES))

.PHONY: synth floorplan place cts global-route route eco final gds route-report route-picture synth-report check-floorplan place-report place-picture clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done

# Stage keys, rewritten only when their inputs' contents change. A key is
# made after the stage before it, whose record it hashes.
$(STAMPS)/%.key: FORCE
	@STAGE_SETTINGS="NUM_CORES=$(call stage_cores,$*) $(STAGE_SETTINGS)$(if $(filter eco,$*), ECO_SPEF_DIR=$(ECO_SPEF_DIR))$(if $(filter route,$*), ROUTE_ECO=$(ROUTE_ECO))" \
	  flow/stamp.sh $@ $($*_inputs)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.done
$(STAMPS)/place.key: $(STAMPS)/floorplan.done
$(STAMPS)/cts.key: $(STAMPS)/place.done
$(STAMPS)/route.key: $(STAMPS)/cts.done
$(STAMPS)/eco.key: $(STAMPS)/route.done
$(STAMPS)/final.key: $(STAMPS)/$(routed_stage).done
$(STAMPS)/gds.key: $(STAMPS)/final.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@echo "== synthesis"
	$(ORFS) do-yosys-canonicalize do-yosys
	cp $< $@

# The constraints are read with the netlist here rather than in synthesis,
# which takes only the period from them, so that an edit does not resynthesize.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	@echo "== netlist and constraints"
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@echo "== outline"
	SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE=$(WORK)/outline.env \
	  $(OPENROAD) flow/outline.tcl | tee $(WORK)/outline.log
	@echo "== floorplan"
	source $(WORK)/outline.env && \
	  $(ORFS) do-floorplan DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA"
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	@echo "== placement"
	$(ORFS) do-place
	cp $< $@

# The tree, routing and final stages read flow/backend.mk, which adds the
# corners and hooks to the settings above. Each stage starts from the
# database that the one before it wrote.
$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	@echo "== clock tree"
	rm -f $(RESULTS)/4_*.odb
	$(BACKEND) do-cts
	cp $< $@

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	@echo "== routing"
	rm -f $(RESULTS)/5_*.odb
	$(ROUTING) NUM_CORES=$(ROUTE_CORES) ROUTE_ECO=$(ROUTE_ECO) do-route
	cp $< $@

# Global routing alone, to judge a tree or a setting before the detailed
# route. It leaves the routing stage's record alone.
global-route: $(STAMPS)/cts.done
	@echo "== global routing"
	rm -f $(RESULTS)/5_*.odb
	$(ROUTING) NUM_CORES=$(ROUTE_CORES) do-5_1_grt

# Timing ECO on the routed database: it starts from the filled database that
# routing wrote and writes the one that the final stage reads.
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	@echo "== timing ECO"
	mkdir -p $(WORK)/logs
	ECO_IN=$(RESULTS)/5_3_fillcell.odb ECO_OUT=$(RESULTS)/5_route.odb \
	ECO_REPORTS=$(REPORTS)/eco ECO_HOLD_MARGIN=5 ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	SLOW_LIB_FILES="$(call backend_setting,SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(call backend_setting,FAST_LIB_FILES)" \
	RCX_RULES=$(call backend_setting,RCX_RULES) \
	PLATFORM_DIR=$(call backend_setting,PLATFORM_DIR) \
	FILL_CELLS="$(call backend_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call backend_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call backend_setting,MAX_ROUTING_LAYER) \
	  $(OPENROAD) flow/eco.tcl | tee $(WORK)/logs/5_4_eco.log
	cp $< $@

$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/$(routed_stage).done
	@echo "== fill and final report"
	rm -f $(RESULTS)/6_*.odb
	$(if $(filter 1,$(TIMING_ECO)),,cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb)
	$(BACKEND) do-finish
	cp $< $@

$(STAMPS)/gds.done: $(STAMPS)/gds.key $(STAMPS)/final.done
	@echo "== GDS"
	$(BACKEND) do-gds
	cp $< $@

# flow settings that the checks and reports need
orfs_setting = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
backend_setting = $$($(BACKEND) print-$(1) | sed -n 's/^$(1): //p')

synth-report: floorplan
	SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/report_synth.tcl | tee $(WORK)/synth_report.log

check-floorplan: place
	SYNTH_ODB=$(RESULTS)/1_synth.odb PLACED_ODB=$(RESULTS)/3_place.odb \
	MIN_ROUTING_LAYER=$(call orfs_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call orfs_setting,MAX_ROUTING_LAYER) \
	  $(OPENROAD) flow/check_floorplan.tcl

place-picture: place
	LAYOUT_ODB=$(RESULTS)/3_place.odb PICTURE=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/picture.tcl

place-report: place
	PLACED_ODB=$(RESULTS)/3_place.odb REPORTS=$(REPORTS) DSCTX_ROOT=$(ROOT) \
	LIB_FILES="$(call orfs_setting,LIB_FILES)" PLATFORM_DIR=$(call orfs_setting,PLATFORM_DIR) \
	  $(OPENROAD) flow/report_place.tcl | tee $(REPORTS)/place.log

route-report: final
	for mode in func shift; do for corner in slow fast; do \
	  LAYOUT_ODB=$(RESULTS)/6_final.odb LAYOUT_SPEF=$(RESULTS)/6_final.spef \
	  REPORTS=$(REPORTS) DSCTX_ROOT=$(ROOT) STAGE=route MODE=$$mode CORNER=$$corner \
	  SLOW_LIB_FILES="$(call backend_setting,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call backend_setting,FAST_LIB_FILES)" \
	  PLATFORM_DIR=$(call orfs_setting,PLATFORM_DIR) \
	    $(OPENROAD) flow/report_route.tcl | tee $(REPORTS)/route_$${mode}_$$corner.log; \
	done; done
	grep -A12 -i "final congestion report" $(WORK)/logs/5_1_grt.log | head -40 \
	  > $(REPORTS)/route_congestion.rpt

route-picture: final
	LAYOUT_ODB=$(RESULTS)/6_final.odb PICTURE=$(REPORTS)/route.png SHOW_NETS=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl

clean-flow:
	rm -rf $(WORK)

include test.mk
include scripts/checks.mk
include flow/views.mk
