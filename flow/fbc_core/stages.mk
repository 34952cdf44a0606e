.PHONY: core-views core-floorplan core-pdn core-scan-swap core-global-place core-scan-stitch core-place \
        core-picture core-early

VIEW_DIR = build/fbc_port_views
PORT_PLACED_DB = $(PORT_DIR)/7_detail_place.odb
TYPICAL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(call lib_name,$(group),$(vt),TT)))
VIEW_CORNERS = slow typical fast
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

# partition views from its placed database, one corner per session
core-views: $(VIEW_DIR)/fbc_port.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/fbc_port_$(corner).lib)
$(VIEW_DIR)/views.key: $(PORT_DIR)/7_detail_place.key flow/fbc_core/partition_view.tcl flow/fbc_core/partition_view.sdc \
                       constraints/fbc_port_func.sdc FORCE
	$(update_key)
$(VIEW_DIR)/fbc_port_views.sdc: $(VIEW_DIR)/views.key
	grep -v '^set_driving_cell' constraints/fbc_port_func.sdc > $@

define view_corner
$(VIEW_DIR)/fbc_port_$(1).lib: $(VIEW_DIR)/views.key $(VIEW_DIR)/fbc_port_views.sdc $(PORT_PLACED_DB)
	@mkdir -p $(VIEW_DIR)/logs
	VIEW_DIR=$(VIEW_DIR) CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1))" PARTITION_DB=$(PORT_PLACED_DB) \
	  VIEW_SDC=$(VIEW_DIR)/fbc_port_views.sdc $$(PNR) flow/fbc_core/partition_view.tcl 2>&1 | \
	  tee $(VIEW_DIR)/logs/view_$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
$(VIEW_DIR)/fbc_port.lef: $(VIEW_DIR)/fbc_port_slow.lib

# top: layout stages on the synthesized netlist, with the partitions placed from their views
CORE_FLOW_COMMON = flow/setup.tcl flow/fbc_core/timing_report.tcl flow/fbc_core/settings.tcl flow/fbc_core/regions.tcl \
                   constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc $(VIEW_DIR)/views.key
CORE_FLOW_SDC = $(CORE_DIR)/fbc_core_flow.sdc
CORE_ENV = LEVEL=fbc_core BUILD_DIR=$(CORE_DIR) SDC_FILE=$(CORE_FLOW_SDC) \
           PORT_LEF=$(VIEW_DIR)/fbc_port.lef PORT_LIB=$(VIEW_DIR)/fbc_port_slow.lib

# the functional constraints, and the boundary of the partitions' views while the top is timed by them
$(CORE_FLOW_SDC): constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

define core_stage
core-$(1): $(CORE_DIR)/$(2).odb
$(CORE_DIR)/$(2).key: $(CORE_DIR)/$(3).key $(4) $(CORE_FLOW_COMMON) FORCE
	$$(update_key)
$(CORE_DIR)/$(2).odb: $(CORE_DIR)/$(2).key $(CORE_DIR)/$(3).$(if $(filter 1_synth,$(3)),v,odb) \
                      $(VIEW_DIR)/fbc_port.lef $(VIEW_DIR)/fbc_port_slow.lib $(CORE_FLOW_SDC)
	@mkdir -p $(CORE_DIR)/logs
	$(CORE_ENV) STAGE=$(2) PREVIOUS=$(3) $$(PNR) $(4) 2>&1 | tee $(CORE_DIR)/logs/$(2).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call core_stage,floorplan,2_floorplan,1_synth,flow/fbc_core/floorplan.tcl))
$(eval $(call core_stage,pdn,3_power_grid,2_floorplan,flow/fbc_core/power_grid.tcl))
$(eval $(call core_stage,scan-swap,4_scan_swap,3_power_grid,flow/scan_swap.tcl))
$(eval $(call core_stage,global-place,5_global_place,4_scan_swap,flow/fbc_core/global_place.tcl))
$(eval $(call core_stage,scan-stitch,6_scan_stitch,5_global_place,flow/scan_stitch.tcl))
$(eval $(call core_stage,place,7_detail_place,6_scan_stitch,flow/fbc_core/detail_place.tcl))

# picture and early constraint check of the placed top
CORE_PLACED_DEF = $(CORE_DIR)/7_detail_place.def
core-picture: $(CORE_DIR)/7_detail_place.odb
	DEF_FILE=$(CORE_PLACED_DEF) IMAGE_FILE=$(abspath $(CORE_DIR))/7_detail_place.png QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MACRO_LEFS) $(VIEW_DIR)/fbc_port.lef" openroad -exit -no_init -no_splash flow/picture.tcl

core-early: $(CORE_DIR)/7_detail_place.odb
	signoff run signoff/fbc_core.toml --early $(CORE_PLACED_DEF)
