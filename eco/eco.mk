# ECO 1: written flags on the shadow profiles

ECO1       := $(BUILD)/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_PARTS := rtl tb model tests/cases design.json

.PHONY: eco1-sources

eco1-sources: $(ECO1)/design.json

# Copy the frozen sources and apply the patches to the copy. design.json
# goes with them, because the bench patch adds its own run to the list.
$(ECO1_SRC)/patched: eco/rtl.patch eco/tb.patch $(shell find $(ECO1_PARTS) -type f)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/tb.patch; fi
	touch $@

# Point the design's description at the patched copy.
$(ECO1)/design.json: eco/design_json.py $(ECO1_SRC)/patched
	python3 eco/design_json.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# Synthesize the patched copy with release 1.0's synthesis settings. Its
# netlist names the registers as the frozen netlist does, so the ECO finds
# its registers by name.
ECO1_WORK := $(ECO1)/flow

.PHONY: eco1-synth

eco1-synth: $(ECO1)/synth.done

$(ECO1)/synth.done: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory WORK=$(ECO1_WORK) RTL="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))" synth
	touch $@

# The cones of the registers that the patch changes or adds, copied from
# the patched netlist. The list follows the patch: the profiles' written
# flags, and the response registers that read the new error term.
ECO1_REGISTERS := 'u_ahb/profile_written\[\d+\]\$$.*' \
  'u_ahb/(ahb_readyout|ahb_resp|access_wait|profile_wait|write_ctrl|write_gain|write_tap|write_commit)\$$.*'

$(ECO1)/cones.tcl: $(ECO1)/synth.done eco/cones.py
	libs="$(call orfs_setting,LIB_FILES)"; reads=""; \
	for lib in $$libs; do reads="$$reads read_liberty -lib $$lib;"; done; \
	yosys -q -l $(ECO1)/flatten.log -p "$$reads read_verilog $(ECO1_WORK)/results/1_2_yosys.v; \
	  hierarchy -top dsctx; setattr -mod -unset keep_hierarchy A:keep_hierarchy; \
	  flatten -noscopeinfo -separator /; write_json $(ECO1)/dsctx_flat.json"
	python3 eco/cones.py $(ECO1)/dsctx_flat.json $@ $(ECO1_REGISTERS)

# The ECO itself, on the routed database of release 1.0. ECO1_IN can name
# another database to try the netlist and placement steps on, with
# ECO_STOP=place.
ECO1_IN      ?= $(RESULTS)/6_final.odb
ECO1_RESULTS := $(ECO1_WORK)/results

.PHONY: eco1-route

eco1-route: $(ECO1)/route.done

$(ECO1)/route.done: $(ECO1)/cones.tcl eco/eco1.tcl flow/eco_repair.tcl constraints/flow.sdc flow/setup.tcl
	mkdir -p $(ECO1_WORK)/logs $(ECO1_RESULTS)
	ECO_IN=$(ECO1_IN) ECO_OUT=$(ECO1_RESULTS)/5_route.odb ECO_CONES=$(ECO1)/cones.tcl \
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
	touch $@
