# Tests and sign-off targets

SIGNOFF_CONFIG := signoff/dsctx.toml

.PHONY: test model-test bench-signoff early-signoff signoff-run

# run what CI runs
test: model-test bench-signoff check-floorplan early-signoff

model-test:
	python3 model/test_model.py

# bench, coverage and mutants on the RTL
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/bench

# constraints and taps on the placed database
early-signoff: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

# rebuild to GDS, run the whole sign-off and the project's own checks
.PHONY: signoff
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(BUILD)/signoff/dsctx || status=$$?; \
	$(MAKE) --no-print-directory checks CHECK_ODB=$(RESULTS)/6_final.odb || status=$$?; \
	exit $${status:-0}
