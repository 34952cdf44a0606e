.PHONY: p4-synth p4-views p4-picture p4-clock-slew p4-bumps p4-bumps-check p4-bumps-case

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
	cat $^ > $@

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
	@mkdir -p $(CHECK_DIR)
	$(BUMP_SOURCES) --def $(P4_FINAL_DIR)/fbc_core.def --out $(CHECK_DIR)/fbc_core_p4_bumps.toml
	cmp $(P4_BUMPS) $(CHECK_DIR)/fbc_core_p4_bumps.toml && echo "feed points: committed list equals the power grid's: PASS"

# straps that miss the bump columns must stop the feed-point list
p4-bumps-case:
	$(call expect_failure,bump_sources_off_strap,$(BUMP_SOURCES) --def tests/cases/bump_sources_off_strap/layout.def \
	  --out $(CHECK_DIR)/cases/bump_sources_off_strap.toml)
