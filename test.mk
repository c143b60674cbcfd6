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

# Build the block to GDS from a clean checkout, then run the whole sign-off
# with --record and, beside it, the own checks that read the RTL or the
# final netlist. The clock report and the transfer table read the sign-off
# run's parasitics, and the RTL lockstep, which stands in for the
# comparison items listed in signoff/pending, runs last on its own. Each
# part has a pinned thread count: SIGNOFF_CORES for the sign-off run,
# LOCKSTEP_CORES for the lockstep, one for the other simulations.
SIGNOFF_OUT    := $(BUILD)/signoff/dsctx
SIGNOFF_CORES  ?= 8
LOCKSTEP_CORES ?= 10
SIGNOFF_FINAL  := $(RESULTS)/6_final.odb

signoff: gds
	@mkdir -p $(SIGNOFF_OUT).status; rm -f $(SIGNOFF_OUT).status/*
	@echo "== sign-off, with the own checks beside it"
	( signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).status/signoff.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT).status/signoff ) & \
	failed=0; \
	for target in shift-hold-proof four-state four-state-netlist scan-shift restart-count hresetn-width \
	  hresetn-width-bad-input; do \
	  $(MAKE) --no-print-directory $$target CHECK_ODB=$(SIGNOFF_FINAL) || failed=$$((failed + 1)); \
	done; \
	wait; \
	echo "== clock report, transfer table and RTL lockstep"; \
	for target in clock-report transfer-table; do \
	  $(MAKE) --no-print-directory $$target CHECK_ODB=$(SIGNOFF_FINAL) \
	    SLOW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef FAST_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	    || failed=$$((failed + 1)); \
	done; \
	LOCKSTEP_JOBS=$(LOCKSTEP_CORES) $(MAKE) --no-print-directory rtl-lockstep RTL_LOCKSTEP=$(SIGNOFF_FINAL) || failed=$$((failed + 1)); \
	tail -n 40 $(SIGNOFF_OUT).status/signoff.log; \
	echo "checks: $$failed failed; signoff exit $$(cat $(SIGNOFF_OUT).status/signoff)"; \
	[ $$failed -eq 0 ] && [ "$$(cat $(SIGNOFF_OUT).status/signoff)" = 0 ]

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
