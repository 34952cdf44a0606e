.PHONY: port-cts port-grt port-route port-final port-final-picture port-views port-clock-slew port-clock-slew-case \
        port-slack

PORT_FINAL_DIR = $(PORT_DIR)/final
PORT_TYPICAL_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(call lib_name,$(group),$(vt),TT)))
export PORT_TYPICAL_LIBS

# partition: clock tree, routing and the final layout, each stage reading the database of the one before
$(eval $(call port_stage,cts,8_cts,7_detail_place,flow/cts.tcl))
$(eval $(call port_stage,grt,9_grt,8_cts,flow/route.tcl))
$(eval $(call port_stage,route,10_route,9_grt,flow/route.tcl))
$(eval $(call port_stage,final,11_final,10_route,flow/final.tcl))

PORT_FINAL_FILES = $(addprefix $(PORT_FINAL_DIR)/fbc_port,.odb .def .gds .v .spef)
$(PORT_FINAL_FILES): $(PORT_DIR)/11_final.odb

port-final-picture: $(PORT_DIR)/11_final.odb
	DEF_FILE=$(PORT_FINAL_DIR)/fbc_port.def IMAGE_FILE=$(abspath $(PORT_FINAL_DIR))/fbc_port.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/picture.tcl

# views for the top: abstract, one Liberty file a corner (each in a session of its own), constraints
PORT_VIEW_CORNERS = slow typical fast
port_corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(PORT_TYPICAL_LIBS)))

port-views: $(PORT_FINAL_DIR)/fbc_port.lef $(PORT_FINAL_DIR)/fbc_port.sdc \
            $(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_FINAL_DIR)/fbc_port_$(corner).lib)

# the views of a routed partition build folder (1) with its flow environment (2)
define partition_views
$(1)/final/views.key: $(1)/11_final.key flow/views.tcl flow/latency_free_arcs.tcl $(PORT_FLOW_COMMON) FORCE
	$$(update_key)
$(1)/final/fbc_port.sdc: $(1)/final/views.key
	cp constraints/fbc_port_func.sdc $$@
$(1)/final/fbc_port_views.sdc: $(1)/final/views.key
	grep -v '^set_driving_cell' constraints/fbc_port_func.sdc > $$@
$(1)/final/fbc_port.lef: $(1)/final/fbc_port_typical.lib
endef

define partition_view_corner
$(1)/final/fbc_port_$(3).lib: $(1)/final/views.key $(1)/final/fbc_port_views.sdc $(1)/11_final.odb
	@mkdir -p $(1)/logs
	$(2) STAGE=views_$(3) CORNER=$(3) CORNER_LIBS="$(call port_corner_libs,$(3))" \
	  VIEW_SDC=$(1)/final/fbc_port_views.sdc $$(PNR) flow/views.tcl 2>&1 | \
	  tee $(1)/logs/views_$(3).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call partition_views,$(PORT_DIR),$(PORT_ENV)))
$(foreach corner,$(PORT_VIEW_CORNERS),$(eval $(call partition_view_corner,$(PORT_DIR),$(PORT_ENV),$(corner))))

# slew at every pin of the clock trees, at each corner and mode, after the tree and on the final layout
CLOCK_SLEW_ENV = LEVEL=fbc_port SETTINGS=flow/fbc_port/settings.tcl MODE_SDCS="func constraints/fbc_port_func.sdc shift constraints/fbc_port_shift.sdc"
port-clock-slew: $(PORT_DIR)/8_cts.odb $(PORT_DIR)/11_final.odb
	$(CLOCK_SLEW_ENV) LAYOUT_DB=$(PORT_DIR)/8_cts.odb $(PNR) flow/checks/clock_slew.tcl
	$(CLOCK_SLEW_ENV) LAYOUT_DB=$(PORT_FINAL_DIR)/fbc_port.odb LAYOUT_SPEF=$(PORT_FINAL_DIR)/fbc_port.spef \
	  $(PNR) flow/checks/clock_slew.tcl

# each bad case must fail, and with the message that it was made for
port-clock-slew-case: $(PORT_DIR)/8_cts.odb
	@mkdir -p build/checks
	@for case in tests/cases/clock_slew_*; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case/expect); \
	  output=build/checks/$$(basename $$case).out; \
	  if $(CLOCK_SLEW_ENV) SETTINGS=$$case/settings.tcl LAYOUT_DB=$(PORT_DIR)/8_cts.odb \
	       $(PNR) flow/checks/clock_slew.tcl > $$output 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  grep -q "$$expected" $$output || { echo "$$case: failed without '$$expected'"; tail $$output; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done

# sign-off timing, clocks and electrical checks of the final layout
port-slack: $(PORT_FINAL_FILES)
	signoff run signoff/fbc_port.toml --only slack,clocks,electrical --out build/signoff/port_slack
