# Own checks

CHECK_RESULTS ?= $(or $(RESULTS),build/dsctx/results)

# the furthest database of the flow, unless CHECK_ODB names one
CHECK_ODB ?= $(lastword $(wildcard $(addprefix $(CHECK_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

# optional parasitics, for example from a sign-off run
SLOW_SPEF ?=
FAST_SPEF ?=

CHECK_RTL ?= rtl

# the four-state runs on the netlist of CHECK_ODB, or of the database or
# netlist file that FOUR_STATE_NETLIST names
FOUR_STATE_NETLIST ?= $(CHECK_ODB)

# the restart count runs on the netlist of CHECK_ODB, or on RESTART_DESIGN=rtl
RESTART_DESIGN ?= $(CHECK_ODB)

# The RTL must hold the lock from a pulse of one hclk cycle. Its bad input
# is a copy in which a shadow write is not held while the quiet count runs
# (tests/hresetn_width/bad_input.patch), which lets the write through at
# widths 1 and 2, and at 3 with late synchronizers (design review B14).
HRESETN_MIN_CYCLES ?= 1
HRESETN_BAD := $(BUILD)/checks/hresetn_width/bad_input

# RTL and netlist in lockstep under the bench's runs, on the netlist of
# RTL_LOCKSTEP (a database or a netlist file); make signoff runs it on the
# final database, where its simulations took 77 minutes at ten runs side
# by side in run r42
RTL_LOCKSTEP ?= $(CHECK_ODB)

.PHONY: clock-report transfer-table scan-shift four-state four-state-netlist restart-count \
  shift-hold-proof hresetn-width hresetn-width-bad-input rtl-lockstep checks

clock-report:
	scripts/clock_report.tcl $(CHECK_ODB) $(SLOW_SPEF)

transfer-table:
	scripts/transfer_table.tcl $(CHECK_ODB) $(SLOW_SPEF) $(FAST_SPEF)

scan-shift:
	scripts/scan_shift $(CHECK_ODB)

four-state:
	scripts/four_state $(CHECK_RTL)

# With no database the script would take the RTL, so stop here instead.
four-state-netlist:
	@test -n "$(FOUR_STATE_NETLIST)" || { echo "four-state: FAIL no database in $(CHECK_RESULTS), name one with CHECK_ODB"; exit 1; }
	scripts/four_state $(FOUR_STATE_NETLIST)

restart-count:
	scripts/restart_count $(RESTART_DESIGN)

shift-hold-proof:
	scripts/shift_hold_proof

hresetn-width:
	HRESETN_MIN_CYCLES=$(HRESETN_MIN_CYCLES) scripts/hresetn_width $(CHECK_RTL)

hresetn-width-bad-input:
	rm -rf $(HRESETN_BAD)
	mkdir -p $(HRESETN_BAD)
	cp -r $(CHECK_RTL) $(HRESETN_BAD)/rtl
	patch -p1 --no-backup-if-mismatch -d $(HRESETN_BAD) < tests/hresetn_width/bad_input.patch
	! HRESETN_MIN_CYCLES=1 scripts/hresetn_width $(HRESETN_BAD)/rtl > $(HRESETN_BAD).log 2>&1
	grep -E -q 'widths 1 2( 3)? let a write through' $(HRESETN_BAD).log
	@echo "hresetn-width-bad-input: the check fails on the copy without the held write at widths 1 and 2, as it must"

rtl-lockstep:
	scripts/rtl_lockstep $(RTL_LOCKSTEP)

# every own check, carrying on past a failure
checks:
	@failed=0; \
	for target in shift-hold-proof four-state four-state-netlist scan-shift restart-count hresetn-width clock-report \
	  transfer-table; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed failed"; \
	[ $$failed -eq 0 ]
