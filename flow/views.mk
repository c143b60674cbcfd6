# Hand-off views

VIEWS         := $(BUILD)/views
VIEWS_WORK    := $(VIEWS)/work
# the flow's final database by default
VIEWS_ODB     ?= $(RESULTS)/6_final.odb
VIEWS_GDS     ?= $(RESULTS)/6_final.gds
VIEWS_MODES   ?= func shift
VIEWS_CORNERS ?= SS FF

# The sign-off run's parasitics by default, so that the views time the
# block as sign-off did. VIEWS_PARASITICS=placement-estimate is a test mode
# for a database that is not routed yet, and writes no SPEF and no GDS.
VIEWS_PARASITICS ?= signoff
SIGNOFF_RUN      ?= $(BUILD)/signoff/dsctx
views_test       := $(filter placement-estimate,$(VIEWS_PARASITICS))
views_spef        = $(if $(views_test),placement-estimate,$(SIGNOFF_RUN)/parasitics/$(1).spef)

# The views are measured and compared with the constraints' output load.
# COMPARE_VIEWS and COMPARE_DIR let the comparison read other copies of the
# Liberty views and keep its tables apart.
COMPARE_TOLERANCE ?= 5
COMPARE_LOAD      ?= 4
COMPARE_VIEWS     ?= $(VIEWS)
COMPARE_DIR       ?= $(VIEWS_WORK)/compare

# Each session reads one corner's libraries, SS the slow and FF the fast.
views_libraries = slow="$(call backend_setting,SLOW_LIB_FILES)"; fast="$(call backend_setting,FAST_LIB_FILES)"; \
  platform=$(call orfs_setting,PLATFORM_DIR)
views_corner    = case $$corner in SS) libraries=$$slow;; FF) libraries=$$fast;; \
  *) echo "views: no libraries for corner $$corner"; exit 1;; esac
VIEWS_SETTINGS  = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SCRATCH=$(VIEWS_WORK)/liberty PLATFORM_DIR=$$platform \
  VIEWS_LIB_FILES="$$libraries" VIEWS_CORNER=$$corner VIEWS_MODE=$$mode

.PHONY: views views-compare port-budgets

views:
	@test -f $(VIEWS_ODB) || { echo "views: no $(VIEWS_ODB); run make gds first"; exit 1; }
	@test -n "$(views_test)" -o "$(VIEWS_PARASITICS)" = signoff || \
	  { echo "views: VIEWS_PARASITICS must be signoff or placement-estimate"; exit 1; }
	@if [ -n "$(views_test)" ]; then \
	  echo "views: TEST MODE on $(VIEWS_ODB): parasitics estimated from placement, no GDS and no SPEF"; \
	else \
	  test -f $(VIEWS_GDS) || { echo "views: no $(VIEWS_GDS); run make gds first"; exit 1; }; \
	  for corner in $(VIEWS_CORNERS); do \
	    spef=$(SIGNOFF_RUN)/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "views: no $$spef. The views take the sign-off run's parasitics:"; \
	      echo "views: run 'signoff run signoff/dsctx.toml --out $(SIGNOFF_RUN)' on this database first"; exit 1; }; \
	    test ! $(VIEWS_ODB) -nt $$spef || { echo "views: $$spef is older than $(VIEWS_ODB); run the sign-off again"; exit 1; }; \
	  done; \
	fi
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS_WORK)

	@echo "== views: layout, parasitics and constraints"
	$(if $(views_test),,cp $(VIEWS_GDS) $(VIEWS)/dsctx.gds)
	$(if $(views_test),,for corner in $(VIEWS_CORNERS); do \
	  cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(VIEWS)/dsctx_$$corner.spef; done)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS)/dsctx.lef VIEWS_NETLIST=$(VIEWS)/dsctx.v \
	  $(OPENROAD) flow/views_layout.tcl | tee $(VIEWS_WORK)/layout.log
	for mode in $(VIEWS_MODES); do \
	  cp constraints/$$mode.sdc $(VIEWS)/dsctx_$$mode.sdc; \
	done

	@echo "== views: constraints for the timing views"
# write_timing_model counts the clock port's driving cell into every arc,
# and a load on the outputs into each clock-to-output twice, once in its
# delay and again from its table. The views are written from copies
# without either, and without the port delays, since the port timing
# that the views take from the flat block counts from the clock edge.
	for mode in $(VIEWS_MODES); do \
	  awk '{ if (!continued) skip = ($$0 ~ /^[ \t]*(set_driving_cell|set_load|set_input_delay|set_output_delay)[ \t]/); \
	    continued = /\\$$/; if (!skip) print }' constraints/$$mode.sdc > $(VIEWS_WORK)/$${mode}_views.sdc; \
	done

	@echo "== views: late and early timing views, one corner a session"
	@$(views_libraries); \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  echo "views: $$mode $$corner"; $(views_corner); \
	  $(VIEWS_SETTINGS) VIEWS_SDC=$(VIEWS_WORK)/$${mode}_views.sdc VIEWS_PARASITICS=$(call views_spef,$$corner) \
	  VIEWS_LIBERTY=$(VIEWS)/dsctx_$${mode}_$$corner.lib VIEWS_EARLY_LIBERTY=$(VIEWS)/dsctx_$${mode}_$${corner}_early.lib \
	  VIEWS_PORTS=$(VIEWS_WORK)/ports_$${mode}_$$corner.tsv VIEWS_LOAD=$(COMPARE_LOAD) \
	    $(OPENROAD) flow/views_timing.tcl | tee $(VIEWS_WORK)/timing_$${mode}_$$corner.log || exit 1; \
	done; done
	@ls -l $(VIEWS)

# every mode and corner, carrying on past a failure
views-compare:
	@mkdir -p $(COMPARE_DIR)
	@$(views_libraries); failed=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  $(views_corner); \
	  $(VIEWS_SETTINGS) VIEWS_SDC=$(VIEWS_WORK)/$${mode}_views.sdc VIEWS_PARASITICS=$(call views_spef,$$corner) \
	  VIEWS_LIBERTY=$(COMPARE_VIEWS)/dsctx_$${mode}_$$corner.lib \
	  VIEWS_EARLY_LIBERTY=$(COMPARE_VIEWS)/dsctx_$${mode}_$${corner}_early.lib \
	  VIEWS_NETLIST=$(VIEWS)/dsctx.v VIEWS_THREADS=$(NUM_CORES) \
	  COMPARE_DIR=$(COMPARE_DIR) COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) COMPARE_LOAD=$(COMPARE_LOAD) \
	    tclsh scripts/compare_views.tcl 2>&1 | tee $(COMPARE_DIR)/$${mode}_$$corner.log || failed=$$((failed + 1)); \
	done; done; \
	echo "views-compare: $$failed of $(words $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS))) mode and corner runs failed"; \
	for table in $(COMPARE_DIR)/flat_*.tsv; do \
	  test -f $$table && cp $$table $(VIEWS)/dsctx_ports_$$(basename $$table .tsv | sed 's/^flat_//').tsv; \
	done; \
	[ $$failed -eq 0 ]

# the flat block's port timing in mode func by bus, for the integration notes
port-budgets:
	python3 scripts/port_budgets.py func doc/port_budgets_func.rst \
	  $(COMPARE_DIR)/flat_func_SS.tsv $(COMPARE_DIR)/flat_func_FF.tsv
