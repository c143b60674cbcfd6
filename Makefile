# Restharrow-DSCTX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
NUM_CORES ?= 4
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

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  DSCTX_ROOT=$(ROOT) \
  WORK_HOME=$(WORK) \
  RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(WORK)/logs \
  REPORTS_DIR=$(REPORTS) \
  OBJECTS_DIR=$(WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL))" \
  DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

synth_inputs     := $(RTL) flow/synth.mk
floorplan_inputs := $(STAMPS)/synth.done flow/config.mk constraints/flow.sdc flow/outline.tcl \
                    flow/floorplan.tcl flow/scan_replace.tcl \
                    flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/setup.tcl
place_inputs     := $(STAMPS)/floorplan.done flow/config.mk flow/scan_stitch.tcl \
                    flow/place.tcl flow/setup.tcl

STAGE_SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE) FLOW_HOME=$(FLOW_HOME)
export STAGE_SETTINGS

.PHONY: synth floorplan place synth-report check-floorplan place-report place-picture clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# Stage keys, rewritten only when their inputs' contents change. A key is
# made after the stage before it, whose record it hashes.
$(STAMPS)/%.key: FORCE
	@flow/stamp.sh $@ $($*_inputs)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.done
$(STAMPS)/place.key: $(STAMPS)/floorplan.done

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

# flow settings that the checks and reports need
orfs_setting = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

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

clean-flow:
	rm -rf $(WORK)

include test.mk
