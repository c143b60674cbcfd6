# ECO 2: shadow writes held after hresetn

ECO2         := $(BUILD)/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_WORK    := $(ECO2)/flow
ECO2_RESULTS := $(ECO2_WORK)/results
ECO2_STAMPS  := $(ECO2)/stamps
ECO2_RTL     := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: eco2-sources eco2-synth eco2-route eco2 eco2-rtl-lockstep eco2-four-state eco2-ndr-probe \
  ndr-probe-bad-input eco2-picture

eco2_key = @STAGE_SETTINGS="$(2)" flow/stamp.sh $(ECO2_STAMPS)/$(1).key $(3)

# the bench run that ECO 2's generator adds to the copy
ECO2_CASES   := commit_reset

$(ECO2_STAMPS)/sources.key: $(ECO1_STAMPS)/sources.done FORCE
	$(call eco2_key,sources,$(ECO2_CASES),$(ECO1_STAMPS)/sources.done eco/rtl2.patch $(wildcard eco/tb2.patch))

# Copy ECO 1's patched sources and apply ECO 2's patches to the copy, then
# make the cases that the bench patch names from its own generator.
$(ECO2_STAMPS)/sources.done: $(ECO2_STAMPS)/sources.key
	rm -rf $(ECO2_SRC)
	cp -r $(ECO1_SRC) $(ECO2_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/rtl2.patch
	if [ -s eco/tb2.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/tb2.patch; fi
	if [ -n "$(ECO2_CASES)" ]; then cd $(ECO2_SRC) && python3 -B model/gen_cases.py $(ECO2_CASES); fi
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $(ECO2)/design.json
	cp $< $@

eco2-sources: $(ECO2_STAMPS)/sources.done

eco2-synth: $(ECO2_STAMPS)/sources.done
	$(MAKE) --no-print-directory WORK=$(ECO2_WORK) RTL="$(ECO2_RTL)" synth

# The response registers whose next state the patch changes. access_wait
# and write_commit keep their functions, so their cones stay.
ECO2_REGISTERS := 'u_ahb/(ahb_readyout|ahb_resp|profile_wait|write_ctrl|write_gain|write_tap)\$$.*'

# Registers keep the names that release 1.2's final netlist gives them.
$(ECO2_STAMPS)/cones.key: eco2-synth $(ECO1_STAMPS)/final.done
	$(call eco2_key,cones,$(ECO2_REGISTERS),$(ECO2_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/6_final.v eco/cones.py)

$(ECO2_STAMPS)/cones.done: $(ECO2_STAMPS)/cones.key
	libs="$(call orfs_setting,LIB_FILES)"; reads=""; \
	for lib in $$libs; do reads="$$reads read_liberty -lib $$lib;"; done; \
	yosys -q -l $(ECO2)/flatten.log -p "$$reads read_verilog $(ECO2_RESULTS)/1_2_yosys.v; \
	  hierarchy -top dsctx; setattr -mod -unset keep_hierarchy A:keep_hierarchy; \
	  flatten -noscopeinfo -separator /; write_json $(ECO2)/dsctx_flat.json"
	python3 eco/cones.py --prefix eco2 --start $(ECO1_RESULTS)/6_final.v $(ECO2)/dsctx_flat.json $(ECO2)/cones.tcl \
	  $(ECO2_REGISTERS)
	cp $< $@

# ECO 2 starts from ECO 1's final database (release 1.2) and routes its
# own nets with every other wire held, the held clock nets keeping their
# non-default rule.
ECO2_IN ?= $(ECO1_RESULTS)/6_final.odb

$(ECO2_STAMPS)/route.key: $(ECO2_STAMPS)/cones.done $(ECO1_STAMPS)/final.done FORCE
	$(call eco2_key,route,ROUTE_CORES=$(ROUTE_CORES) ECO2_IN=$(ECO2_IN),$(ECO2)/cones.tcl \
	  $(ECO1_STAMPS)/final.done eco/eco2.tcl eco/eco_procs.tcl eco/held_route.py eco/held_wires.tcl \
	  flow/eco_repair.tcl constraints/flow.sdc flow/setup.tcl)

$(ECO2_STAMPS)/route.done: $(ECO2_STAMPS)/route.key
	mkdir -p $(ECO2_WORK)/logs $(ECO2_RESULTS)
	ECO_IN=$(ECO2_IN) ECO_REROUTE=held HELD_KEEP_RULES=1 ECO_OUT=$(ECO2_RESULTS)/5_route_held.odb \
	ECO_CONES=$(ECO2)/cones.tcl ECO_REPORTS=$(ECO2_WORK)/reports/eco2 \
	SLOW_LIB_FILES="$(call backend_setting,SLOW_LIB_FILES)" \
	FAST_LIB_FILES="$(call backend_setting,FAST_LIB_FILES)" \
	RCX_RULES=$(call backend_setting,RCX_RULES) \
	PLATFORM_DIR=$(call backend_setting,PLATFORM_DIR) \
	FILL_CELLS="$(call backend_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call backend_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call backend_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -threads $(ROUTE_CORES) -exit eco/eco2.tcl | tee $(ECO2_WORK)/logs/5_eco2.log
	test -z "$(ECO_STOP)"
	cp $< $@

eco2-route: $(ECO2_STAMPS)/route.done

# The held session reads held wires as special wiring, and the router does
# not see a corner-spacing pair between one and a routed net that
# sign-off's routing check finds. The nets of each such pair that sign-off
# names (eco/eco2_repair.txt) are routed again, both as routed nets, in a
# second held session.
$(ECO2_STAMPS)/repair.key: $(ECO2_STAMPS)/route.done FORCE
	$(call eco2_key,repair,ROUTE_CORES=$(ROUTE_CORES),$(ECO2_STAMPS)/route.done eco/eco2_repair.tcl \
	  eco/eco2_repair.txt eco/eco_procs.tcl eco/held_route.py eco/held_wires.tcl)

$(ECO2_STAMPS)/repair.done: $(ECO2_STAMPS)/repair.key
	REPAIR_IN=$(ECO2_RESULTS)/5_route_held.odb REPAIR_OUT=$(ECO2_RESULTS)/5_route.odb \
	REPAIR_NETS=eco/eco2_repair.txt ECO_REPORTS=$(ECO2_WORK)/reports/eco2_repair HELD_KEEP_RULES=1 \
	FILL_CELLS="$(call backend_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call backend_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call backend_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -threads $(ROUTE_CORES) -exit eco/eco2_repair.tcl | tee $(ECO2_WORK)/logs/5_eco2_repair.log
	cp $< $@

ECO2_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DSCTX_ROOT=$(ROOT) \
  WORK_HOME=$(ECO2_WORK) \
  RESULTS_DIR=$(ECO2_RESULTS) \
  LOG_DIR=$(ECO2_WORK)/logs \
  REPORTS_DIR=$(ECO2_WORK)/reports \
  OBJECTS_DIR=$(ECO2_WORK)/objects \
  NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(ECO2_RTL)" \
  DONT_USE_CELLS="$(DONT_USE)" \
  DESIGN_CONFIG=$(ROOT)/flow/backend.mk

$(ECO2_STAMPS)/final.key: $(ECO2_STAMPS)/repair.done FORCE
	$(call eco2_key,final,NUM_CORES=$(NUM_CORES) $(STAGE_SETTINGS),$(ECO2_STAMPS)/repair.done \
	  flow/backend.mk flow/final.tcl)

# fill, final report and GDS by the flow's own steps, then the clock
# nets' spacing to the wires that the ECO routed
$(ECO2_STAMPS)/final.done: $(ECO2_STAMPS)/final.key
	@echo "== ECO 2 fill, final report and GDS"
	cp $(RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	rm -f $(ECO2_RESULTS)/6_*
	$(ECO2_BACKEND) do-finish
	$(ECO2_BACKEND) do-gds
	cp $< $@

eco2: $(ECO2_STAMPS)/final.done

eco2-rtl-lockstep: $(ECO2_STAMPS)/final.done
	LOCKSTEP_OUT=$(BUILD)/checks/rtl_lockstep/eco2 LOCKSTEP_RTL=$(ECO2_SRC)/rtl LOCKSTEP_BENCH=$(ECO2_SRC)/tb/dsctx_tb.sv \
	LOCKSTEP_DESIGN=$(ECO2)/design.json scripts/rtl_lockstep $(ECO2_RESULTS)/6_final.odb

eco2-four-state: eco2-sources
	scripts/four_state $(ECO2_SRC)/rtl
	scripts/four_state $(ECO2_RESULTS)/6_final.odb

# The spacing of ECO 2's routed wires to the nets with a non-default rule,
# and the same probe on ECO 1's database, where the held route took the rule
# off the held clock nets: it must fail there.
eco2-ndr-probe: $(ECO2_STAMPS)/final.done
	cat $(ECO2_WORK)/reports/eco2/routed_wires.txt $(ECO2_WORK)/reports/eco2_repair/repair_wires.txt \
	  > $(ECO2_WORK)/reports/routed_wires.txt
	NDR_DATABASE=$(ECO2_RESULTS)/6_final.odb NDR_ROUTED=$(ECO2_WORK)/reports/routed_wires.txt \
	  openroad -no_init -python -exit eco/ndr_probe.py

ndr-probe-bad-input: $(ECO1_STAMPS)/final.done
	@mkdir -p $(BUILD)/checks
	! NDR_DATABASE=$(ECO1_RESULTS)/6_final.odb NDR_ROUTED=$(ECO1_WORK)/reports/eco1/routed_wires.txt \
	  openroad -no_init -python -exit eco/ndr_probe.py > $(BUILD)/checks/ndr_probe_bad_input.log 2>&1
	grep -q '^ndr-probe: FAIL' $(BUILD)/checks/ndr_probe_bad_input.log
	@echo "ndr-probe-bad-input: the probe fails on ECO 1's database, as it must"

eco2-picture: $(ECO2_STAMPS)/final.done
	LAYOUT_ODB=$(ECO2_RESULTS)/6_final.odb PICTURE=$(ECO2_WORK)/reports/route.png SHOW_NETS=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl
