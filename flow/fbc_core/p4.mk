.PHONY: p4-synth p4-views p4-picture p4-placed-picture p4-clock-slew p4-bumps p4-bumps-check p4-bumps-case

# Four-port derivative: the top alone is built again, at NUM_PORTS = 4, with the released partition after the trim
# ECO as its hard macro. The RTL, constraints and layout scripts are those of the eight-port top.
P4_DIR = build/p4
P4_CORE_DIR = $(P4_DIR)/fbc_core
P4_FINAL_DIR = $(P4_CORE_DIR)/final
P4_PORTS = 4
P4_FLOW_SDC = $(P4_CORE_DIR)/fbc_core_flow.sdc
P4_ENV = LEVEL=fbc_core BUILD_DIR=$(P4_CORE_DIR) SDC_FILE=$(P4_FLOW_SDC) \
         PORT_LEF=$(ECO_PORT_FINAL_DIR)/fbc_port.lef PORT_LIB=$(ECO_PORT_FINAL_DIR)/fbc_port_slow.lib \
         PORT_VIEW_DIR=$(ECO_PORT_FINAL_DIR) PORT_GDS=$(ECO_PORT_FINAL_DIR)/fbc_port.gds

# synthesis with the partition as a black box, from the same sources as the ECO's top
p4-synth: $(P4_CORE_DIR)/1_synth.v
$(P4_CORE_DIR)/1_synth.key: $(ECO_CORE_RTL) $(ECO_PORT_RTL) tools/synth.tcl tools/tools.mk constraints/fbc_core_func.sdc \
                            flow/fbc_core/p4.mk FORCE
	$(update_key)
$(P4_CORE_DIR)/1_synth.v: $(P4_CORE_DIR)/1_synth.key
	@mkdir -p $(P4_CORE_DIR)/logs
	DESIGN_TOP=fbc_core RTL_FILES="$(ECO_CORE_RTL) $(ECO_PORT_RTL)" BLACKBOXES=fbc_port DEFINES=FBC_NUM_PORTS=$(P4_PORTS) \
	  SDC_FILE=constraints/fbc_core_func.sdc OUT_DIR=$(P4_CORE_DIR) $(SYNTH) 2>&1 | tee $(P4_CORE_DIR)/logs/1_synth.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(P4_FLOW_SDC): constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout stages, targets p4-floorplan to p4-final
$(eval $(call top_stages,p4-,$(P4_CORE_DIR),P4_ENV,$(ECO_PORT_FINAL_DIR)))

P4_FINAL_FILES = $(addprefix $(P4_FINAL_DIR)/fbc_core,.odb .def .gds .v .spef)
$(P4_FINAL_FILES): $(P4_CORE_DIR)/11_final.odb

p4-picture: $(P4_CORE_DIR)/11_final.odb
	DEF_FILE=$(P4_FINAL_DIR)/fbc_core.def IMAGE_FILE=$(abspath $(P4_FINAL_DIR))/fbc_core.png QT_QPA_PLATFORM=offscreen \
	  PORT_LEF=$(ECO_PORT_FINAL_DIR)/fbc_port.lef $(OPENROAD) flow/fbc_core/picture.tcl

p4-clock-slew: $(P4_CORE_DIR)/11_final.odb
	$(CORE_CLOCK_SLEW_ENV) LAYOUT_DB=$(P4_FINAL_DIR)/fbc_core.odb LAYOUT_SPEF=$(P4_FINAL_DIR)/fbc_core.spef \
	  $(PNR) flow/checks/clock_slew.tcl

# the top's own views, through the released partition's views
P4_VIEW_FILES = $(P4_FINAL_DIR)/fbc_core.lef $(foreach corner,$(VIEW_CORNERS),$(P4_FINAL_DIR)/fbc_core_$(corner).lib)
p4-views: $(P4_VIEW_FILES)
$(eval $(call top_views,$(P4_CORE_DIR)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_corner,$(P4_CORE_DIR),$(ECO_PORT_FINAL_DIR),$(corner))))

# The die grid's feed points, one bump of each rail every 40 um on the M9 straps, are written from the floorplan's
# power grid into the sign-off configuration's include. The committed file must equal a fresh one.
P4_BUMPS = signoff/fbc_core_p4_bumps.toml
BUMP_SOURCES = python3 scripts/bump_sources.py
p4-bumps: $(P4_FINAL_DIR)/fbc_core.def
	$(BUMP_SOURCES) --def $(P4_FINAL_DIR)/fbc_core.def --out $(P4_BUMPS)

p4-bumps-check: $(P4_FINAL_DIR)/fbc_core.def
	@mkdir -p $(P4_CHECK_DIR)
	$(BUMP_SOURCES) --def $(P4_FINAL_DIR)/fbc_core.def --out $(P4_CHECK_DIR)/fbc_core_p4_bumps.toml
	cmp $(P4_BUMPS) $(P4_CHECK_DIR)/fbc_core_p4_bumps.toml && echo "feed points: committed list equals the power grid's: PASS"

# straps that miss the bump columns must stop the feed-point list
p4-bumps-case: CHECK_DIR = $(P4_CHECK_DIR)
p4-bumps-case:
	$(call expect_failure,bump_sources_off_strap,$(BUMP_SOURCES) --def tests/cases/bump_sources_off_strap/layout.def \
	  --out $(CHECK_DIR)/cases/bump_sources_off_strap.toml)

# The own checks on the derivative: scan shift through its 18 chains, the layout targets, flat timing across both
# levels with the sign-off runs' parasitics, the top with the PHY views attached, scan_en in shift, the clock slew
# at every tree pin, the feed points, the four-state RTL checks at four ports, and the clock insertion for the
# integration notes.
P4_CHECK_DIR = build/own_checks_p4
P4_CHECKS = CHECK_DIR=$(P4_CHECK_DIR) PORT_CHECK_DEF=$(ECO_PORT_FINAL_DIR)/fbc_port.def \
            CORE_CHECK_DEF=$(P4_FINAL_DIR)/fbc_core.def PORT_CHECK_LEF=$(ECO_PORT_FINAL_DIR)/fbc_port.lef \
            PORT_CHAINS=$(ECO_PORT_DIR)/reports/scan_chains.txt CORE_CHAINS=$(P4_CORE_DIR)/reports/scan_chains.txt \
            SCAN_PORTS=$(P4_PORTS) \
            FLAT_CORE_NETLIST=build/signoff/fbc_core-p4/layout/final.v \
            FLAT_PORT_NETLIST=build/signoff/fbc_port-eco/layout/final.v \
            FLAT_CORE_SPEF=build/signoff/fbc_core-p4/parasitics/%s.spef \
            FLAT_PORT_SPEF=build/signoff/fbc_port-eco/parasitics/%s.spef \
            FLAT_PORT_LIBS="$(ECO_PORT_FINAL_DIR)/fbc_port_slow.lib $(ECO_PORT_FINAL_DIR)/fbc_port_fast.lib" \
            PHY_TIMING_DIR=$(P4_CHECK_DIR)/phy_timing PHY_CORE_NETLIST=$(P4_FINAL_DIR)/fbc_core.v \
            PHY_CORE_SPEF=$(P4_FINAL_DIR)/fbc_core.spef PHY_PORT_VIEWS=$(ECO_PORT_FINAL_DIR) \
            PORT_SCAN_ENABLE="LEVEL=fbc_port NETLIST=$(ECO_PORT_FINAL_DIR)/fbc_port.v SPEF=$(ECO_PORT_FINAL_DIR)/fbc_port.spef LIBS='$(SLOW_LIBS) $(MACRO_LIBS)'" \
            CORE_SCAN_ENABLE="LEVEL=fbc_core NETLIST=$(P4_FINAL_DIR)/fbc_core.v SPEF=$(P4_FINAL_DIR)/fbc_core.spef LIBS='$(SLOW_LIBS) $(MACRO_LIBS) $(ECO_PORT_FINAL_DIR)/fbc_port_slow.lib'" \
            CHECK_DEFINES=FBC_NUM_PORTS=$(P4_PORTS)
.PHONY: p4-own-checks
p4-own-checks:
	@status=0; \
	$(MAKE) -k $(P4_CHECKS) scan-shift layout-targets flat-timing phy-timing scan-enable-timing reset-x read-latency \
	  clock-insertion || status=1; \
	$(MAKE) p4-clock-slew || status=1; \
	$(MAKE) p4-bumps-check || status=1; \
	exit $$status

# one own check on the derivative, as p4-check-NAME
p4-check-%:
	$(MAKE) $(P4_CHECKS) $*

# Hand-off views of the derivative in a folder of their own beside release 1.0's, read back, and the manifest
# written again over every folder. The hand-off of release 1.0 comes first.
P4_HANDOFF = $(call level_files,$(P4_FINAL_DIR),fbc_core) $(P4_FINAL_DIR)/fbc_core.spef
.PHONY: handoff-p4
handoff-p4: $(P4_HANDOFF) build/signoff/fbc_core-p4/report.json scripts/handoff_sdc.tcl scripts/handoff_manifest.py \
            scripts/fixed_dates.py
	@test -n "$(HANDOFF_DATE)" || { echo "make handoff-p4: no HANDOFF_DATE, and this checkout has no git history"; exit 1; }
	@test -d $(HANDOFF_DIR)/fbc_port_eco || { echo "make handoff-p4: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_DIR)/fbc_core_p4
	mkdir -p $(HANDOFF_LOG_DIR)
	$(call handoff_level,fbc_core_p4,fbc_core,$(P4_FINAL_DIR),,$(ECO_PORT_FINAL_DIR))
	$(MAKE) handoff-check HANDOFF_LEVELS=fbc_core_p4:fbc_core:fbc_port_eco
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --output $(HANDOFF_DIR)/manifest.tsv --date "$(HANDOFF_DATE)" \
	  $(HANDOFF_NOTES) $(foreach folder,$(HANDOFF_FOLDERS) fbc_core_p4,--config $(folder)=$(call handoff_run,$(folder)):build/signoff/$(call handoff_run,$(folder))/report.json)
	cd $(HANDOFF_DIR) && sha256sum */* > manifest.sha256

# Sign-off of the derivative after make signoff, whose partition after the trim ECO and its sign-off run it takes:
# the top built at four ports, the sign-off command, the own checks, and the hand-off views. RELEASE=1 applies the
# release bars.
.PHONY: signoff-p4
signoff-p4:
	@test -f build/signoff/fbc_port-eco/report.json || { echo "make signoff-p4: run make signoff first"; exit 1; }
	rm -rf $(P4_DIR) $(P4_CHECK_DIR) build/signoff/fbc_core-p4
	$(MAKE) p4-final p4-views
	@status=0; \
	signoff run signoff/fbc_core_p4.toml $(SIGNOFF_FLAGS) --out build/signoff/fbc_core-p4 || status=1; \
	$(MAKE) -k p4-own-checks || status=1; \
	$(MAKE) p4-bumps-case || status=1; \
	$(MAKE) handoff-p4 || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-p4: a sign-off run or check failed, see above"; fi; \
	exit $$status

# landing check: the derivative's sources, with the testbench at four ports
.PHONY: ci-p4-function
ci-p4-function: $(ECO_DIR)/src.done
	signoff run signoff/fbc_core_p4.toml -j $(SIGNOFF_THREADS) --only $(CI_GROUPS) --out build/signoff/ci_fbc_core_p4

# picture of the placed derivative, to judge the floorplan before routing
p4-placed-picture: $(P4_CORE_DIR)/7_detail_place.odb
	DEF_FILE=$(P4_CORE_DIR)/7_detail_place.def IMAGE_FILE=$(abspath $(P4_CORE_DIR))/7_detail_place.png \
	  QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS) $(ECO_PORT_FINAL_DIR)/fbc_port.lef" \
	  openroad -exit -no_init -no_splash flow/picture.tcl
