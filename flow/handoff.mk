.PHONY: handoff handoff-check handoff-check-case handoff-dates-case eco-change-list-case pin-map-case handoff-compare \
        handoff-compare-case

# Hand-off views of both levels, frozen and after the trim ECO: GDS, abstract, database and DEF, Liberty and
# parasitics a corner, netlist, and the constraints of each mode with their mean-arrival references named. The
# parasitics are the sign-off runs' own extraction, so a level's views are handed off once its sign-off has run.
HANDOFF_DIR = build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_FOLDERS = fbc_port fbc_core fbc_port_eco fbc_core_eco
HANDOFF_RUNS = fbc_port=fbc_port fbc_core=fbc_core fbc_port_eco=fbc_port-eco fbc_core_eco=fbc_core-eco fbc_core_p4=fbc_core-p4
handoff_run = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_RUNS)))

# The layout tool and the extraction stamp GDS and SPEF with the time they were written, so the hand-off copies
# take the date of the commit instead, and a rebuild of the same layout gives the same files. A checkout without
# git history must give HANDOFF_DATE in seconds since the epoch.
HANDOFF_DATE ?= $(shell test -e .git && git log -1 --format=%ct 2>/dev/null)

# The last release's manifest, the files that differ from it by design (none), and the notes that the manifest
# gives on them
RELEASED_MANIFEST = runs/29_release_manifest.tsv
HANDOFF_CHANGED =
HANDOFF_NOTES =

level_files = $(addprefix $(1)/$(2),.gds .lef .odb .def .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
PORT_HANDOFF = $(call level_files,$(PORT_FINAL_DIR),fbc_port) $(PORT_FINAL_DIR)/fbc_port.spef
CORE_HANDOFF = $(call level_files,$(CORE_FINAL_DIR),fbc_core) $(CORE_FINAL_DIR)/fbc_core.spef
ECO_PORT_HANDOFF = $(call level_files,$(ECO_PORT_FINAL_DIR),fbc_port) $(ECO_PORT_FINAL_DIR)/fbc_port.spef \
                   $(ECO_PATCHES) $(ECO_CONES) $(ECO_PORT_DIR)/reports/eco_cones.txt
ECO_CORE_HANDOFF = $(call level_files,$(ECO_CORE_FINAL_DIR),fbc_core) $(ECO_CORE_FINAL_DIR)/fbc_core.spef
HANDOFF_REPORTS = $(foreach folder,$(HANDOFF_FOLDERS),build/signoff/$(call handoff_run,$(folder))/report.json)

# the views of folder (1): level (2), final folder (3), extra files (4), partition views for the top (5)
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(call level_files,$(3),$(2)) $(4) $(HANDOFF_DIR)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) run=SS;; typical) run=TT;; fast) run=FF;; esac; \
	  cp build/signoff/$(call handoff_run,$(1))/parasitics/$$run.spef $(HANDOFF_DIR)/$(1)/$(2)_$$corner.spef || exit 1; \
	done
	python3 scripts/fixed_dates.py --date "$(HANDOFF_DATE)" $(HANDOFF_DIR)/$(1)/*.gds $(HANDOFF_DIR)/$(1)/*.spef
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(2) MODE_SDC=constraints/$(2)_$$mode.sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(2)_$$mode.sdc \
	    DATABASE=$(3)/$(2).odb SPEF=$(3)/$(2).spef \
	    EXTRA_SLOW_LIBS="$(if $(5),$(5)/fbc_port_slow.lib)" EXTRA_FAST_LIBS="$(if $(5),$(5)/fbc_port_fast.lib)" \
	    $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_LOG_DIR)/$(1)_$$mode.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOG_DIR)/$(1)_$$mode.log; exit 1; }; \
	done
endef

# the partition's budgets with the mean arrivals of each corner written as numbers, from final folder (1) into (2)
define partition_budget
	for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIBS)";; TT) libs="$(TYPICAL_LIBS)";; FF) libs="$(FAST_LIBS)";; esac; \
	  CORNER=$$corner LIBS="$$libs $(MACRO_LIBS)" NETLIST=$(1)/fbc_port.v SPEF=$(1)/fbc_port.spef \
	    BUDGET_SDC=$(2)/fbc_port_budget.sdc sta -no_init -no_splash -threads 4 -exit scripts/partition_budget.tcl \
	    > $(HANDOFF_LOG_DIR)/$(notdir $(2))_budget_$$corner.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOG_DIR)/$(notdir $(2))_budget_$$corner.log; exit 1; }; \
	done
endef

HANDOFF_LOG_DIR = build/handoff_logs
handoff: $(PORT_HANDOFF) $(CORE_HANDOFF) $(ECO_PORT_HANDOFF) $(ECO_CORE_HANDOFF) $(HANDOFF_REPORTS) \
         scripts/handoff_sdc.tcl scripts/handoff_manifest.py scripts/fixed_dates.py scripts/eco_change_list.py \
         scripts/partition_budget.tcl
	@test -n "$(HANDOFF_DATE)" || \
	  { echo "make handoff: no date for the GDS and SPEF files, since this checkout has no git history;" \
	         "give HANDOFF_DATE in seconds since the epoch"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOG_DIR)
	$(call handoff_level,fbc_port,fbc_port,$(PORT_FINAL_DIR),,)
	$(call handoff_level,fbc_core,fbc_core,$(CORE_FINAL_DIR),,$(PORT_FINAL_DIR))
	$(call handoff_level,fbc_port_eco,fbc_port,$(ECO_PORT_FINAL_DIR),$(ECO_PATCHES) $(ECO_CONES) $(ECO_PORT_DIR)/reports/eco_cones.txt,)
	$(call handoff_level,fbc_core_eco,fbc_core,$(ECO_CORE_FINAL_DIR),,$(ECO_PORT_FINAL_DIR))
	$(call partition_budget,$(PORT_FINAL_DIR),$(HANDOFF_DIR)/fbc_port)
	$(call partition_budget,$(ECO_PORT_FINAL_DIR),$(HANDOFF_DIR)/fbc_port_eco)
	python3 scripts/eco_change_list.py \
	  --frozen-def $(PORT_FINAL_DIR)/fbc_port.def --eco-def $(ECO_PORT_FINAL_DIR)/fbc_port.def \
	  --frozen-netlist $(PORT_FINAL_DIR)/fbc_port.v --eco-netlist $(ECO_PORT_FINAL_DIR)/fbc_port.v \
	  --frozen-chains $(PORT_DIR)/reports/scan_chains.txt --eco-chains $(ECO_PORT_DIR)/reports/scan_chains.txt \
	  --cones $(ECO_PORT_DIR)/reports/eco_cones.txt --route-log $(ECO_PORT_DIR)/logs/10_route.log \
	  --signoff-report build/signoff/fbc_port-eco/report.json \
	  --output $(HANDOFF_DIR)/fbc_port_eco/eco_change_list.txt
	$(MAKE) handoff-check
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --output $(HANDOFF_DIR)/manifest.tsv --date "$(HANDOFF_DATE)" \
	  $(HANDOFF_NOTES) $(foreach folder,$(HANDOFF_FOLDERS),--config $(folder)=$(call handoff_run,$(folder)):build/signoff/$(call handoff_run,$(folder))/report.json)
	cd $(HANDOFF_DIR) && sha256sum */* > manifest.sha256

# Each folder's netlist, Liberty, parasitics and constraints read together, at every corner in functional mode and
# at the slow corner in shift mode. A folder fails on a link or read error, a driver with loads but no parasitics,
# an unconstrained endpoint or a negative slack.
HANDOFF_CHECK_DIR = build/handoff_check
HANDOFF_CHECKS = slow:func typical:func fast:func slow:shift
HANDOFF_LEVELS = fbc_port:fbc_port: fbc_core:fbc_core:fbc_port fbc_port_eco:fbc_port: fbc_core_eco:fbc_core:fbc_port_eco

# folder (1) of level (2) at corner (3) in mode (4), with the partition's views from folder (5), logged in (6)
handoff_check = case $(3) in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
  LEVEL=$(2) HANDOFF_LEVEL_DIR=$(1) CORNER=$(3) MODE=$(4) PORT_CONFIG=$(5) CORNER_LIBS="$$libs" \
    sta -no_init -no_splash -threads 4 -exit scripts/handoff_check.tcl > $(6) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(6) || echo "$(6): no verdict"; test $$status -eq 0

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR); failed=0; \
	for entry in $(HANDOFF_LEVELS); do \
	  IFS=: read folder level port <<< "$$entry"; \
	  for check in $(HANDOFF_CHECKS); do \
	    corner=$${check%%:*}; mode=$${check#*:}; \
	    ( $(call handoff_check,$(HANDOFF_DIR)/$$folder,$$level,$$corner,$$mode,$$port,$(HANDOFF_CHECK_DIR)/$${folder}_$${corner}_$$mode.log) ) \
	      || failed=$$((failed + 1)); \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "hand-off views: $$failed checks failed"; exit 1; fi; \
	echo "hand-off views: every check passed"

# a partition whose parasitics lost one loaded net must fail
HANDOFF_CASE_DIR = $(HANDOFF_CHECK_DIR)/cases/handoff_spef_missing_net
handoff-check-case:
	rm -rf $(HANDOFF_CASE_DIR) && mkdir -p $(HANDOFF_CASE_DIR)
	cp $(HANDOFF_DIR)/fbc_port/fbc_port.v $(HANDOFF_DIR)/fbc_port/fbc_port_func.sdc $(HANDOFF_CASE_DIR)/
	python3 tests/cases/handoff_spef_missing_net/drop_net.py $(HANDOFF_DIR)/fbc_port/fbc_port_slow.spef \
	  $(HANDOFF_CASE_DIR)/fbc_port_slow.spef
	$(call expect_failure,handoff_spef_missing_net,( $(call handoff_check,$(HANDOFF_CASE_DIR),fbc_port,slow,func,,$(HANDOFF_CASE_DIR)/check.log) ))

# a partition GDS cut short must stop the date rewrite
HANDOFF_DATES_CASE_DIR = $(HANDOFF_CHECK_DIR)/cases/handoff_dates_truncated_gds
handoff-dates-case:
	rm -rf $(HANDOFF_DATES_CASE_DIR) && mkdir -p $(HANDOFF_DATES_CASE_DIR)
	head -c 1000000 $(HANDOFF_DIR)/fbc_port/fbc_port.gds > $(HANDOFF_DATES_CASE_DIR)/fbc_port.gds
	$(call expect_failure,handoff_dates_truncated_gds,python3 scripts/fixed_dates.py --date 0 \
	  $(HANDOFF_DATES_CASE_DIR)/fbc_port.gds)

# an ECO layout with a component line cut short must stop the change list
eco-change-list-case:
	$(call expect_failure,eco_change_list_cut_line,python3 scripts/eco_change_list.py \
	  --frozen-def tests/cases/eco_change_list_cut_line/frozen.def --eco-def tests/cases/eco_change_list_cut_line/eco.def \
	  --output $(CHECK_DIR)/cases/eco_change_list_cut_line.txt)

# a pin on no edge, and a LEF line that can't be read, must stop the pin map
pin-map-case:
	$(call expect_failure,pin_map_off_edge,python3 scripts/pin_map.py tests/cases/pin_map_off_edge/block.lef)
	$(call expect_failure,pin_map_bad_line,python3 scripts/pin_map.py tests/cases/pin_map_bad_line/block.lef)

# Every file of the hand-off, by its hash without dates, against the last release's manifest
handoff-compare: $(HANDOFF_DIR)/manifest.tsv scripts/manifest_compare.py
	python3 scripts/manifest_compare.py $(HANDOFF_DIR)/manifest.tsv --released $(RELEASED_MANIFEST) \
	  $(foreach pattern,$(HANDOFF_CHANGED),--changed '$(pattern)')

# a released manifest whose partition abstract has another hash must fail the comparison, with the same files
# differing by design
HANDOFF_COMPARE_CASE = $(HANDOFF_CHECK_DIR)/cases/handoff_compare_other_lef.tsv
handoff-compare-case:
	mkdir -p $(dir $(HANDOFF_COMPARE_CASE))
	sed 's/^\(fbc_port\/fbc_port\.lef\t[0-9]*\t[0-9a-f]*\t\)[0-9a-f]/\10/' $(RELEASED_MANIFEST) > $(HANDOFF_COMPARE_CASE)
	! cmp -s $(HANDOFF_COMPARE_CASE) $(RELEASED_MANIFEST)
	$(call expect_failure,handoff_compare_other_lef,python3 scripts/manifest_compare.py $(RELEASED_MANIFEST) \
	  --released $(HANDOFF_COMPARE_CASE) $(foreach pattern,$(HANDOFF_CHANGED),--changed '$(pattern)'))
