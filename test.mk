# Tests and sign-off targets

SIGNOFF_CONFIG := signoff/dsctx.toml

.PHONY: test model-test bench-signoff early-signoff signoff-run \
        ci-bench ci-place ci-check-floorplan ci-early-signoff

# CI builds its own flow folder, so that its placement never stands in for
# the full flow's.
CI_WORK    := $(BUILD)/ci
CI_RESULTS := $(CI_WORK)/results
CI_PLACED  := $(CI_RESULTS)/3_gp_legal.odb

# Split the cores: half to the RTL sign-off and half to the flow while both
# run, then all but one to the early sign-off beside the floorplan check.
CI_HALF := $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )))
CI_LATE := $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - 1 : 1 )))

# run what CI runs
test: model-test
	$(MAKE) --no-print-directory -k -j 2 ci-check-floorplan ci-early-signoff

model-test:
	python3 model/test_model.py

# bench, coverage and mutants on the RTL
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/bench

# constraints and taps on the placed database
early-signoff: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

# Rebuild release 1.0 to GDS, ECO 1 on it and ECO 2 on ECO 1, then run the
# whole sign-off of all three with --record, in two waves so that no more
# than two sign-off runs share the machine's memory: release 1.3 (ECO 2)
# and release 1.0 first, with the own checks that read ECO 2's netlist
# alone beside them, then release 1.2 (ECO 1). The clock report and the
# transfer table read ECO 2's sign-off parasitics. Each side has a pinned
# thread count: SIGNOFF_CORES for each sign-off run, one for the
# simulations.
SIGNOFF_OUT      := $(BUILD)/signoff/dsctx
SIGNOFF_ECO1_OUT := $(BUILD)/signoff/dsctx_eco1
SIGNOFF_ECO2_OUT := $(BUILD)/signoff/dsctx_eco2
SIGNOFF_CORES    ?= 6
SIGNOFF_FINAL    := $(ECO2_RESULTS)/6_final.odb

# one sign-off run in the background, its log and exit status in NAME.status
signoff_job = ( signoff run $(1) --record -j $(SIGNOFF_CORES) --out $(2) > $(2).status/signoff.log 2>&1; \
  echo $$? > $(2).status/signoff ) &

signoff: gds eco1 eco2
	@for out in $(SIGNOFF_OUT) $(SIGNOFF_ECO1_OUT) $(SIGNOFF_ECO2_OUT); do mkdir -p $$out.status; rm -f $$out.status/*; done
	@echo "== sign-off of release 1.3 (ECO 2) and release 1.0, with the netlist checks beside them"
	$(call signoff_job,signoff/dsctx_eco2.toml,$(SIGNOFF_ECO2_OUT)) \
	$(call signoff_job,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT)) \
	failed=0; \
	for target in shift-hold-proof four-state four-state-netlist scan-shift restart-count hresetn-width \
	  hresetn-width-bad-input eco2-ndr-probe ndr-probe-bad-input; do \
	  $(MAKE) --no-print-directory $$target CHECK_ODB=$(SIGNOFF_FINAL) CHECK_RTL=$(ECO2_SRC)/rtl || failed=$$((failed + 1)); \
	done; \
	wait; \
	echo "== sign-off of release 1.2 (ECO 1)"; \
	$(call signoff_job,signoff/dsctx_eco1.toml,$(SIGNOFF_ECO1_OUT)) \
	for target in clock-report transfer-table; do \
	  $(MAKE) --no-print-directory $$target CHECK_ODB=$(SIGNOFF_FINAL) \
	    SLOW_SPEF=$(SIGNOFF_ECO2_OUT)/parasitics/SS.spef FAST_SPEF=$(SIGNOFF_ECO2_OUT)/parasitics/FF.spef \
	    || failed=$$((failed + 1)); \
	done; \
	wait; \
	for out in $(SIGNOFF_ECO2_OUT) $(SIGNOFF_OUT) $(SIGNOFF_ECO1_OUT); do tail -n 40 $$out.status/signoff.log; done; \
	echo "checks: $$failed failed; signoff exit $$(cat $(SIGNOFF_ECO2_OUT).status/signoff) (release 1.3)," \
	  "$$(cat $(SIGNOFF_OUT).status/signoff) (release 1.0), $$(cat $(SIGNOFF_ECO1_OUT).status/signoff) (release 1.2)"; \
	[ $$failed -eq 0 ] && [ "$$(cat $(SIGNOFF_ECO2_OUT).status/signoff)" = 0 ] \
	  && [ "$$(cat $(SIGNOFF_OUT).status/signoff)" = 0 ] && [ "$$(cat $(SIGNOFF_ECO1_OUT).status/signoff)" = 0 ]

# CI stages
ci-bench:
	$(MAKE) --no-print-directory bench-signoff NUM_CORES=$(CI_HALF)

# The flow's sub-makes must run their steps in order, hence -j 1.
ci-place:
	$(MAKE) --no-print-directory -j 1 WORK=$(CI_WORK) NUM_CORES=$(CI_HALF) $(CI_WORK)/stamps/global_place.done

# Both wait for the RTL sign-off too, so that CI never uses more than
# NUM_CORES threads.
ci-check-floorplan: ci-place ci-bench
	SYNTH_ODB=$(CI_RESULTS)/1_synth.odb PLACED_ODB=$(CI_PLACED) \
	MIN_ROUTING_LAYER=$(call orfs_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call orfs_setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -threads 1 -exit flow/check_floorplan.tcl

ci-early-signoff: ci-place ci-bench
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) -j $(CI_LATE) --out $(BUILD)/signoff/early

# Global placement with the scan chains stitched, then a bare legalization
# in place of resizing and detailed placement. Its key follows the
# Makefile's stage keys.
global_place_inputs := $(STAMPS)/floorplan.done flow/config.mk flow/scan_stitch.tcl \
                       flow/setup.tcl flow/place.tcl flow/legalize.tcl

$(STAMPS)/global_place.key: $(STAMPS)/floorplan.done

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key $(STAMPS)/floorplan.done
	@echo "== global placement"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@echo "== legalization"
	PLACED_ODB=$(RESULTS)/3_3_place_gp.odb LEGAL_ODB=$(RESULTS)/3_gp_legal.odb \
	  $(OPENROAD) flow/legalize.tcl | tee $(WORK)/logs/3_gp_legal.log
	cp $< $@
