# ECO 1: written flags on the shadow profiles

ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_WORK    := $(ECO1)/flow
ECO1_RESULTS := $(ECO1_WORK)/results
ECO1_STAMPS  := $(ECO1)/stamps
ECO1_PARTS   := rtl tb model tests/cases design.json
# the patch adds no file, so the copy's RTL is named from the frozen one
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco1-sources eco1-synth eco1-route eco1 eco1-rtl-lockstep

# Each step has a key made from its inputs' contents, as the flow's stages
# have (flow/stamp.sh), and is redone only when the key changes.
eco1_key = @STAGE_SETTINGS="$(2)" flow/stamp.sh $(ECO1_STAMPS)/$(1).key $(3)

# the bench runs that the patched generator writes into the copy
ECO1_CASES   := hclk_reset profile_flags

$(ECO1_STAMPS)/sources.key: FORCE
	$(call eco1_key,sources,$(ECO1_CASES),eco/rtl.patch eco/tb.patch $(shell find $(ECO1_PARTS) -type f | sort))

# Copy the frozen sources and apply the patches to the copy. design.json
# goes with them, because the bench patch adds its own run to the list.
# The bench patch holds no case files: the patched generator writes them
# into the copy, with -B so that no bytecode lands there.
$(ECO1_STAMPS)/sources.done: $(ECO1_STAMPS)/sources.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/tb.patch; fi
	cd $(ECO1_SRC) && python3 -B model/gen_cases.py $(ECO1_CASES)
	python3 eco/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $(ECO1)/design.json
	cp $< $@

eco1-sources: $(ECO1_STAMPS)/sources.done

# Synthesize the patched copy with release 1.0's synthesis settings, in the
# ECO's own folder, whose synthesis key follows the patched RTL. Its netlist
# names the registers as the frozen netlist does.
eco1-synth: $(ECO1_STAMPS)/sources.done
	$(MAKE) --no-print-directory WORK=$(ECO1_WORK) RTL="$(ECO1_RTL)" synth

# The cones of the registers that the patch changes or adds, copied from
# the patched netlist. The list follows the patch: the profiles' written
# flags, and the response registers that read the new error term.
ECO1_REGISTERS := 'u_ahb/profile_written\[\d+\]\$$.*' \
  'u_ahb/(ahb_readyout|ahb_resp|access_wait|profile_wait|write_ctrl|write_gain|write_tap|write_commit)\$$.*'

$(ECO1_STAMPS)/cones.key: eco1-synth
	$(call eco1_key,cones,$(ECO1_REGISTERS),$(ECO1_RESULTS)/1_2_yosys.v eco/cones.py)

$(ECO1_STAMPS)/cones.done: $(ECO1_STAMPS)/cones.key
	libs="$(call orfs_setting,LIB_FILES)"; reads=""; \
	for lib in $$libs; do reads="$$reads read_liberty -lib $$lib;"; done; \
	yosys -q -l $(ECO1)/flatten.log -p "$$reads read_verilog $(ECO1_RESULTS)/1_2_yosys.v; \
	  hierarchy -top dsctx; setattr -mod -unset keep_hierarchy A:keep_hierarchy; \
	  flatten -noscopeinfo -separator /; write_json $(ECO1)/dsctx_flat.json"
	python3 eco/cones.py $(ECO1)/dsctx_flat.json $(ECO1)/cones.tcl $(ECO1_REGISTERS)
	cp $< $@

# The ECO itself, on release 1.0's routed database. ECO1_IN can name
# another database to try the netlist and placement steps on, with
# ECO_STOP=place, which leaves the key unchanged.
ECO1_IN ?= $(RESULTS)/6_final.odb
# ECO_REROUTE = held (the default) routes only the nets without wires and
# those that the new cells block or whose held wires pass over a new cell's
# pin, against every other wire held fixed (eco/held_route.py), and copies
# their wires back: on run r28 it routed 1,152 nets with no violation on
# them in 40.6 min at 12 threads, and sign-off counted 1,171 nets rerouted.
# ECO_REROUTE = all routes the block again from its guides, as release 1.1
# was built (run r25, 29,715 nets rerouted). With ECO_REROUTE empty only
# the touched nets lose their wires, but on r25 the router then took as
# long a pass over the block as a full route and left two untouched pins
# without an access point (DRT-1231).
ECO_REROUTE ?= held

$(ECO1_STAMPS)/route.key: $(ECO1_STAMPS)/cones.done $(STAMPS)/gds.done FORCE
	$(call eco1_key,route,ROUTE_CORES=$(ROUTE_CORES) ECO1_IN=$(ECO1_IN) ECO_REROUTE=$(ECO_REROUTE),$(ECO1)/cones.tcl \
	  $(STAMPS)/gds.done eco/eco1.tcl eco/eco_procs.tcl eco/held_route.py eco/held_wires.tcl flow/eco_repair.tcl \
  constraints/flow.sdc flow/setup.tcl)

$(ECO1_STAMPS)/route.done: $(ECO1_STAMPS)/route.key
	mkdir -p $(ECO1_WORK)/logs $(ECO1_RESULTS)
	ECO_IN=$(ECO1_IN) ECO_REROUTE=$(ECO_REROUTE) ECO_OUT=$(ECO1_RESULTS)/5_route.odb ECO_CONES=$(ECO1)/cones.tcl \
	ECO_REPORTS=$(ECO1_WORK)/reports/eco1 \
	SLOW_LIB_FILES="$(call backend_setting,SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(call backend_setting,FAST_LIB_FILES)" \
	RCX_RULES=$(call backend_setting,RCX_RULES) \
	PLATFORM_DIR=$(call backend_setting,PLATFORM_DIR) \
	FILL_CELLS="$(call backend_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call backend_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call backend_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -threads $(ROUTE_CORES) -exit eco/eco1.tcl | tee $(ECO1_WORK)/logs/5_eco1.log
	test -z "$(ECO_STOP)"
	cp $< $@

eco1-route: $(ECO1_STAMPS)/route.done

# Fill, final report and GDS of the ECO's database, by the flow's own
# steps in the ECO's folder
ECO1_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DSCTX_ROOT=$(ROOT) \
  WORK_HOME=$(ECO1_WORK) \
  RESULTS_DIR=$(ECO1_RESULTS) \
  LOG_DIR=$(ECO1_WORK)/logs \
  REPORTS_DIR=$(ECO1_WORK)/reports \
  OBJECTS_DIR=$(ECO1_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(ECO1_RTL)" \
  DONT_USE_CELLS="$(DONT_USE)" \
  DESIGN_CONFIG=$(ROOT)/flow/backend.mk

$(ECO1_STAMPS)/final.key: $(ECO1_STAMPS)/route.done FORCE
	$(call eco1_key,final,NUM_CORES=$(NUM_CORES) $(STAGE_SETTINGS),$(ECO1_STAMPS)/route.done \
	  flow/backend.mk flow/final.tcl)

$(ECO1_STAMPS)/final.done: $(ECO1_STAMPS)/final.key
	@echo "== ECO 1 fill, final report and GDS"
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	rm -f $(ECO1_RESULTS)/6_*
	$(ECO1_BACKEND) do-finish
	$(ECO1_BACKEND) do-gds
	cp $< $@

eco1: $(ECO1_STAMPS)/final.done

# RTL lockstep of the ECO's final netlist against the patched copy, under
# the patched bench's runs
eco1-rtl-lockstep: $(ECO1_STAMPS)/final.done
	LOCKSTEP_OUT=$(BUILD)/checks/rtl_lockstep/eco1 LOCKSTEP_RTL=$(ECO1_SRC)/rtl LOCKSTEP_BENCH=$(ECO1_SRC)/tb/dsctx_tb.sv \
	LOCKSTEP_DESIGN=$(ECO1)/design.json scripts/rtl_lockstep $(ECO1_RESULTS)/6_final.odb
