# ECO 1: written flags on the shadow profiles

ECO1       := $(BUILD)/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_PARTS := rtl tb model tests/cases

.PHONY: eco1-sources

eco1-sources: $(ECO1)/design.json

# Copy the frozen sources and apply the patches to the copy.
$(ECO1_SRC)/patched: eco/rtl.patch eco/tb.patch $(shell find $(ECO1_PARTS) -type f)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/rtl.patch
	if [ -s eco/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/tb.patch; fi
	touch $@

# Point the design's description at the patched copy.
$(ECO1)/design.json: design.json $(ECO1_SRC)/patched
	python3 eco/design_json.py design.json $(ECO1_SRC) > $@

# Synthesize the patched copy with release 1.0's synthesis settings. Its
# netlist names the registers as the frozen netlist does, so the ECO finds
# its registers by name.
ECO1_WORK := $(ECO1)/flow

.PHONY: eco1-synth

eco1-synth: $(ECO1)/synth.done

$(ECO1)/synth.done: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory WORK=$(ECO1_WORK) RTL="$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))" synth
	touch $@
