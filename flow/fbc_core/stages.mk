.PHONY: core-views core-floorplan core-pdn core-scan-swap core-global-place core-scan-stitch core-place \
        core-picture core-early core-cts core-grt core-route core-final core-final-picture core-clock-slew core-slack \
        core-handoff-views

# partition views: the routed partition's where they exist, else views written from its placed database
PLACED_VIEW_DIR = build/fbc_port_views
ROUTED_VIEW_DIR = $(PORT_DIR)/final
PORT_VIEWS ?= $(if $(wildcard $(ROUTED_VIEW_DIR)/fbc_port_slow.lib),routed,placed)
VIEW_DIR = $(if $(filter routed,$(PORT_VIEWS)),$(ROUTED_VIEW_DIR),$(PLACED_VIEW_DIR))
PORT_PLACED_DB = $(PORT_DIR)/7_detail_place.odb
TYPICAL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(call lib_name,$(group),$(vt),TT)))
VIEW_CORNERS = slow typical fast
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# partition views from its placed database, one corner per session
core-views: $(PLACED_VIEW_DIR)/fbc_port.lef $(foreach corner,$(VIEW_CORNERS),$(PLACED_VIEW_DIR)/fbc_port_$(corner).lib)
$(PLACED_VIEW_DIR)/views.key: $(PORT_DIR)/7_detail_place.key flow/fbc_core/partition_view.tcl flow/fbc_core/partition_view.sdc \
                       flow/latency_free_arcs.tcl \
                       constraints/fbc_port_func.sdc FORCE
	$(update_key)
$(PLACED_VIEW_DIR)/fbc_port_views.sdc: $(PLACED_VIEW_DIR)/views.key
	grep -v '^set_driving_cell' constraints/fbc_port_func.sdc > $@

define view_corner
$(PLACED_VIEW_DIR)/fbc_port_$(1).lib: $(PLACED_VIEW_DIR)/views.key $(PLACED_VIEW_DIR)/fbc_port_views.sdc $(PORT_PLACED_DB)
	@mkdir -p $(PLACED_VIEW_DIR)/logs
	VIEW_DIR=$(PLACED_VIEW_DIR) CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1))" PARTITION_DB=$(PORT_PLACED_DB) \
	  VIEW_SDC=$(PLACED_VIEW_DIR)/fbc_port_views.sdc $$(PNR) flow/fbc_core/partition_view.tcl 2>&1 | \
	  tee $(PLACED_VIEW_DIR)/logs/view_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
$(PLACED_VIEW_DIR)/fbc_port.lef: $(PLACED_VIEW_DIR)/fbc_port_slow.lib

# top: layout stages on the synthesized netlist, with the partitions placed from their views
TOP_FLOW_SCRIPTS = flow/setup.tcl flow/timing_report.tcl flow/fbc_core/timing_report.tcl flow/fbc_core/settings.tcl \
                   flow/fbc_core/regions.tcl flow/fbc_core/straps.tcl \
                   flow/fbc_core/corners.tcl flow/fbc_core/clock_groups.tcl \
                   constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc
CORE_FLOW_COMMON = $(TOP_FLOW_SCRIPTS) $(VIEW_DIR)/views.key
CORE_FLOW_SDC = $(CORE_DIR)/fbc_core_flow.sdc
CORE_ENV = LEVEL=fbc_core BUILD_DIR=$(CORE_DIR) SDC_FILE=$(CORE_FLOW_SDC) \
           PORT_LEF=$(VIEW_DIR)/fbc_port.lef PORT_LIB=$(VIEW_DIR)/fbc_port_slow.lib PORT_VIEW_DIR=$(VIEW_DIR) \
           PORT_GDS=$(ROUTED_VIEW_DIR)/fbc_port.gds

# the functional constraints, and the boundary of the partitions' views while the top is timed by them, rewritten
# only when their content changes, so that a fresh checkout does not lay out the top again
$(CORE_FLOW_SDC): constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a top stage for targets named (1), in build folder (2), with the environment in variable (3) and the partition
# views in folder (4): stage (6) from (7) by script (8), as target (1)(5)
define top_stage
$(1)$(5): $(2)/$(6).odb
$(2)/$(6).key: $(2)/$(7).key $(8) $(TOP_FLOW_SCRIPTS) $(4)/views.key FORCE
	$$(update_key)
$(2)/$(6).odb: $(2)/$(6).key $(2)/$(7).$(if $(filter 1_synth,$(7)),v,odb) \
                      $(4)/fbc_port.lef $(4)/fbc_port_slow.lib $(2)/fbc_core_flow.sdc
	@mkdir -p $(2)/logs
	$$($(3)) STAGE=$(6) PREVIOUS=$(7) $$(PNR) $(8) 2>&1 | tee $(2)/logs/$(6).log; test $$$${PIPESTATUS[0]} -eq 0
endef

# the top's stages in build folder (2), as the frozen top's targets core-NAME take them
define top_stages
$(eval $(call top_stage,$(1),$(2),$(3),$(4),floorplan,2_floorplan,1_synth,flow/fbc_core/floorplan.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),pdn,3_power_grid,2_floorplan,flow/fbc_core/power_grid.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),scan-swap,4_scan_swap,3_power_grid,flow/scan_swap.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),global-place,5_global_place,4_scan_swap,flow/fbc_core/global_place.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),scan-stitch,6_scan_stitch,5_global_place,flow/scan_stitch.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),place,7_detail_place,6_scan_stitch,flow/detail_place.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),cts,8_cts,7_detail_place,flow/fbc_core/cts.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),grt,9_grt,8_cts,flow/route.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),route,10_route,9_grt,flow/route.tcl))
$(eval $(call top_stage,$(1),$(2),$(3),$(4),final,11_final,10_route,flow/final.tcl))
endef

$(eval $(call top_stages,core-,$(CORE_DIR),CORE_ENV,$(VIEW_DIR)))

# picture and early constraint check of the placed top
CORE_PLACED_DEF = $(CORE_DIR)/7_detail_place.def
core-picture: $(CORE_DIR)/7_detail_place.odb
	DEF_FILE=$(CORE_PLACED_DEF) IMAGE_FILE=$(abspath $(CORE_DIR))/7_detail_place.png QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MACRO_LEFS) $(VIEW_DIR)/fbc_port.lef" openroad -exit -no_init -no_splash flow/picture.tcl

core-early: $(CORE_DIR)/7_detail_place.odb
	signoff run signoff/fbc_core.toml --early $(CORE_PLACED_DEF)

# final layout: picture, clock slew at every tree pin, and the sign-off timing, clock and electrical checks
CORE_FINAL_DIR = $(CORE_DIR)/final
CORE_FINAL_FILES = $(addprefix $(CORE_FINAL_DIR)/fbc_core,.odb .def .gds .v .spef)
$(CORE_FINAL_FILES): $(CORE_DIR)/11_final.odb

core-final-picture: $(CORE_DIR)/11_final.odb
	DEF_FILE=$(CORE_FINAL_DIR)/fbc_core.def IMAGE_FILE=$(abspath $(CORE_FINAL_DIR))/fbc_core.png QT_QPA_PLATFORM=offscreen \
	  PORT_LEF=$(VIEW_DIR)/fbc_port.lef $(OPENROAD) flow/fbc_core/picture.tcl

CORE_CLOCK_SLEW_ENV = LEVEL=fbc_core SETTINGS=flow/fbc_core/settings.tcl PORT_TYPICAL_LIBS="$(TYPICAL_LIBS)" \
                      MODE_SDCS="func constraints/fbc_core_func.sdc shift constraints/fbc_core_shift.sdc"
core-clock-slew: $(CORE_DIR)/11_final.odb
	$(CORE_CLOCK_SLEW_ENV) LAYOUT_DB=$(CORE_FINAL_DIR)/fbc_core.odb LAYOUT_SPEF=$(CORE_FINAL_DIR)/fbc_core.spef \
	  $(PNR) flow/checks/clock_slew.tcl

core-slack: $(CORE_FINAL_FILES)
	signoff run signoff/fbc_core.toml -j $(SIGNOFF_THREADS) --only slack,clocks,electrical --out build/signoff/core_slack

# hand-off views of the top: abstract and one Liberty file a corner, each corner in a session of its own, for the top
# build folder (1) timed through the partition views in (2)
define top_views
$(1)/final/views.key: $(1)/11_final.key flow/views.tcl flow/latency_free_arcs.tcl constraints/fbc_core_func.sdc FORCE
	$$(update_key)
$(1)/final/fbc_core_views.sdc: $(1)/final/views.key
	grep -v '^set_driving_cell' constraints/fbc_core_func.sdc > $$@
$(1)/final/fbc_core.lef: $(1)/final/fbc_core_typical.lib
endef

define top_view_corner
$(1)/final/fbc_core_$(3).lib: $(1)/final/views.key $(1)/final/fbc_core_views.sdc $(1)/11_final.odb $(2)/fbc_port_$(3).lib
	@mkdir -p $(1)/logs
	LEVEL=fbc_core BUILD_DIR=$(1) STAGE=views_$(3) CORNER=$(3) \
	  CORNER_LIBS="$$(call corner_libs,$(3)) $(2)/fbc_port_$(3).lib" VIEW_SDC=$(1)/final/fbc_core_views.sdc \
	  $$(PNR) flow/views.tcl 2>&1 | tee $(1)/logs/views_$(3).log; test $$$${PIPESTATUS[0]} -eq 0
endef

CORE_VIEW_FILES = $(CORE_FINAL_DIR)/fbc_core.lef $(foreach corner,$(VIEW_CORNERS),$(CORE_FINAL_DIR)/fbc_core_$(corner).lib)
core-handoff-views: $(CORE_VIEW_FILES)
$(eval $(call top_views,$(CORE_DIR)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_corner,$(CORE_DIR),$(VIEW_DIR),$(corner))))
