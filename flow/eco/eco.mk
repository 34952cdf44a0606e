.PHONY: eco-src eco-synth eco-cones eco-route eco-final eco-views eco-top eco-top-views eco-equiv eco

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PORT_DIR = $(ECO_DIR)/fbc_port
ECO_CORE_DIR = $(ECO_DIR)/fbc_core
ECO_PORT_FINAL_DIR = $(ECO_PORT_DIR)/final
ECO_CORE_FINAL_DIR = $(ECO_CORE_DIR)/final

eco: eco-views eco-top eco-top-views

# sources: a copy of the frozen RTL, testbench and models, with the trim ECO's patches applied
ECO_PATCHES ?= eco/trim_idle_rtl.patch eco/trim_idle_tb.patch
ECO_COPIED = $(sort $(wildcard rtl/*/*.sv tb/* models/*))
ECO_PORT_RTL = $(addprefix $(ECO_SRC)/,$(PORT_RTL))
ECO_CORE_RTL = $(addprefix $(ECO_SRC)/,$(CORE_RTL))

# copy of the frozen sources in folder (1), with the patches (2) applied in order
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r --parents $(ECO_COPIED) $(1)/
	for patch in $(2); do \
	  test -f $$patch || { echo "no patch $$patch"; exit 1; }; \
	  patch -p1 -d $(1) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if find $(1) -name '*.rej' | grep -q .; then echo "rejected hunks in $(1)"; exit 1; fi
endef

eco-src: $(ECO_DIR)/src.done
$(ECO_DIR)/src.key: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(update_key)
$(ECO_DIR)/src.done: $(ECO_DIR)/src.key
	$(call patched_sources,$(ECO_SRC),$(ECO_PATCHES))
	touch $@
$(ECO_PORT_RTL) $(ECO_CORE_RTL): $(ECO_DIR)/src.done ;

# partition: the patched RTL through the frozen design's own synthesis rule
eco-synth: $(ECO_PORT_DIR)/1_synth.v
$(ECO_PORT_DIR)/1_synth.key: $(ECO_PORT_RTL) tools/synth.tcl tools/tools.mk constraints/fbc_port_func.sdc FORCE
	$(update_key)
$(ECO_PORT_DIR)/1_synth.v: $(ECO_PORT_DIR)/1_synth.key
	@mkdir -p $(ECO_PORT_DIR)/logs
	DESIGN_TOP=fbc_port RTL_FILES="$(ECO_PORT_RTL)" SDC_FILE=constraints/fbc_port_func.sdc OUT_DIR=$(ECO_PORT_DIR) \
	  $(SYNTH) 2>&1 | tee $(ECO_PORT_DIR)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# the functional patch, worked out from the frozen and the patched netlist against the routed database
ECO_CONES = $(ECO_PORT_DIR)/eco_patch.tcl
eco-cones: $(ECO_CONES)
$(ECO_PORT_DIR)/eco_patch.key: $(PORT_DIR)/1_synth.key $(PORT_DIR)/11_final.key $(ECO_PORT_DIR)/1_synth.key \
                               scripts/eco_cones.py FORCE
	$(update_key)
$(ECO_CONES): $(ECO_PORT_DIR)/eco_patch.key $(PORT_DIR)/1_synth.v $(ECO_PORT_DIR)/1_synth.v $(PORT_FINAL_DIR)/fbc_port.v
	@mkdir -p $(ECO_PORT_DIR)/reports
	python3 scripts/eco_cones.py --frozen $(PORT_DIR)/1_synth.v --patched $(ECO_PORT_DIR)/1_synth.v \
	  --layout $(PORT_FINAL_DIR)/fbc_port.v --def $(PORT_FINAL_DIR)/fbc_port.def --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
	  --tcl $@ --report $(ECO_PORT_DIR)/reports/eco_cones.txt

# partition: the patch on the frozen routed database, then its final files and views as the frozen flow writes them
ECO_PORT_ENV = LEVEL=fbc_port BUILD_DIR=$(ECO_PORT_DIR) SDC_FILE=constraints/fbc_port_func.sdc

eco-route: $(ECO_PORT_DIR)/10_route.odb
$(ECO_PORT_DIR)/10_route.key: $(ECO_PORT_DIR)/eco_patch.key flow/eco/route.tcl flow/eco/edit.tcl $(PORT_FLOW_COMMON) FORCE
	$(update_key)
$(ECO_PORT_DIR)/10_route.odb: $(ECO_PORT_DIR)/10_route.key $(ECO_CONES) $(PORT_DIR)/11_final.odb
	@mkdir -p $(ECO_PORT_DIR)/logs
	ln -sfn ../../fbc_port/11_final.odb $(ECO_PORT_DIR)/frozen.odb
	$(ECO_PORT_ENV) STAGE=10_route PREVIOUS=frozen ECO_PATCH=$(ECO_CONES) $(PNR) flow/eco/route.tcl 2>&1 | \
	  tee $(ECO_PORT_DIR)/logs/10_route.log; test $${PIPESTATUS[0]} -eq 0
	$(PNR_LOG_GATE) $(ECO_PORT_DIR)/logs/10_route.log

eco-final: $(ECO_PORT_DIR)/11_final.odb
$(ECO_PORT_DIR)/11_final.key: $(ECO_PORT_DIR)/10_route.key flow/final.tcl $(PORT_FLOW_COMMON) FORCE
	$(update_key)
$(ECO_PORT_DIR)/11_final.odb: $(ECO_PORT_DIR)/11_final.key $(ECO_PORT_DIR)/10_route.odb
	$(ECO_PORT_ENV) STAGE=11_final PREVIOUS=10_route $(PNR) flow/final.tcl 2>&1 | \
	  tee $(ECO_PORT_DIR)/logs/11_final.log; test $${PIPESTATUS[0]} -eq 0
	$(PNR_LOG_GATE) $(ECO_PORT_DIR)/logs/11_final.log
ECO_PORT_FINAL_FILES = $(addprefix $(ECO_PORT_FINAL_DIR)/fbc_port,.odb .def .gds .v .spef)
$(ECO_PORT_FINAL_FILES): $(ECO_PORT_DIR)/11_final.odb

eco-views: $(ECO_PORT_FINAL_DIR)/fbc_port.lef $(ECO_PORT_FINAL_DIR)/fbc_port.sdc \
           $(foreach corner,$(PORT_VIEW_CORNERS),$(ECO_PORT_FINAL_DIR)/fbc_port_$(corner).lib)
$(eval $(call partition_views,$(ECO_PORT_DIR),$(ECO_PORT_ENV)))
$(foreach corner,$(PORT_VIEW_CORNERS),$(eval $(call partition_view_corner,$(ECO_PORT_DIR),$(ECO_PORT_ENV),$(corner))))

# the patched partition's final netlist, scan chains included, proved equal to the patched RTL with scan_en held at 0
ECO_EQUIV_DIR = $(ECO_PORT_DIR)/equiv
$(ECO_PORT_DIR)/11_final.v: $(ECO_PORT_DIR)/11_final.odb flow/checks/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) flow/checks/write_netlist.tcl 2>&1 | tee $(ECO_PORT_DIR)/logs/11_netlist.log; \
	  test $${PIPESTATUS[0]} -eq 0

eco-equiv: $(ECO_PORT_DIR)/11_final.v
	$(call port_equiv_proof,$(ECO_PORT_RTL),$(ECO_EQUIV_DIR))

# The top keeps its frozen database, since the partition keeps its outline and pins. It is timed with the patched
# partition's views, and its GDS is merged anew with the patched partition's GDS.
ECO_CORE_FLOW_SDC = $(ECO_CORE_DIR)/fbc_core_flow.sdc
ECO_CORE_ENV = LEVEL=fbc_core BUILD_DIR=$(ECO_CORE_DIR) SDC_FILE=$(ECO_CORE_FLOW_SDC) \
               PORT_LEF=$(ECO_PORT_FINAL_DIR)/fbc_port.lef PORT_LIB=$(ECO_PORT_FINAL_DIR)/fbc_port_slow.lib \
               PORT_VIEW_DIR=$(ECO_PORT_FINAL_DIR) PORT_GDS=$(ECO_PORT_FINAL_DIR)/fbc_port.gds

$(ECO_CORE_FLOW_SDC): constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-top: $(ECO_CORE_DIR)/11_final.odb
$(ECO_CORE_DIR)/11_final.key: $(CORE_DIR)/11_final.key $(ECO_PORT_FINAL_DIR)/views.key $(ECO_PORT_DIR)/11_final.key \
                              flow/final.tcl $(filter-out $(VIEW_DIR)/views.key,$(CORE_FLOW_COMMON)) FORCE
	$(update_key)
$(ECO_CORE_DIR)/11_final.odb: $(ECO_CORE_DIR)/11_final.key $(CORE_DIR)/11_final.odb $(ECO_CORE_FLOW_SDC) \
                              $(ECO_PORT_FINAL_DIR)/fbc_port.lef $(ECO_PORT_FINAL_DIR)/fbc_port_slow.lib \
                              $(ECO_PORT_FINAL_DIR)/fbc_port_fast.lib $(ECO_PORT_FINAL_DIR)/fbc_port.gds
	@mkdir -p $(ECO_CORE_DIR)/logs
	ln -sfn ../../fbc_core/11_final.odb $(ECO_CORE_DIR)/frozen.odb
	ln -sfn ../../fbc_core/1_synth.v $(ECO_CORE_DIR)/1_synth.v
	$(ECO_CORE_ENV) STAGE=11_final PREVIOUS=frozen $(PNR) flow/final.tcl 2>&1 | \
	  tee $(ECO_CORE_DIR)/logs/11_final.log; test $${PIPESTATUS[0]} -eq 0
ECO_CORE_FINAL_FILES = $(addprefix $(ECO_CORE_FINAL_DIR)/fbc_core,.odb .def .gds .v .spef)
$(ECO_CORE_FINAL_FILES): $(ECO_CORE_DIR)/11_final.odb

# the reassembled top's own views, written as the frozen top's are but through the patched partition's views
ECO_CORE_VIEW_FILES = $(ECO_CORE_FINAL_DIR)/fbc_core.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_CORE_FINAL_DIR)/fbc_core_$(corner).lib)
eco-top-views: $(ECO_CORE_VIEW_FILES)
$(eval $(call top_views,$(ECO_CORE_DIR)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view_corner,$(ECO_CORE_DIR),$(ECO_PORT_FINAL_DIR),$(corner))))

# the own checks of the layouts on the patched partition and the reassembled top: scan shift, layout targets and
# flat timing, each level's netlist and parasitics as the ECO's sign-off runs export them
ECO_CHECKS = CHECK_DIR=build/own_checks_eco PORT_CHECK_DEF=$(ECO_PORT_FINAL_DIR)/fbc_port.def \
             CORE_CHECK_DEF=$(ECO_CORE_FINAL_DIR)/fbc_core.def PORT_CHECK_LEF=$(ECO_PORT_FINAL_DIR)/fbc_port.lef \
             PORT_CHAINS=$(ECO_PORT_DIR)/reports/scan_chains.txt \
             FLAT_CORE_NETLIST=build/signoff/fbc_core-eco/layout/final.v \
             FLAT_PORT_NETLIST=build/signoff/fbc_port-eco/layout/final.v \
             FLAT_CORE_SPEF=build/signoff/fbc_core-eco/parasitics/%s.spef \
             FLAT_PORT_SPEF=build/signoff/fbc_port-eco/parasitics/%s.spef \
             FLAT_PORT_LIBS="$(ECO_PORT_FINAL_DIR)/fbc_port_slow.lib $(ECO_PORT_FINAL_DIR)/fbc_port_fast.lib"
.PHONY: eco-own-checks
eco-own-checks:
	@status=0; \
	$(MAKE) -k $(ECO_CHECKS) scan-shift layout-targets flat-timing || status=1; \
	$(MAKE) eco-top-unchanged || status=1; \
	exit $$status

# The reassembled top must keep the frozen top's layout exactly: its DEF, written from the same database, is
# compared byte for byte, since the sign-off command does not take an identical DEF as a frozen start.
ECO_TOP_COMPARE = cmp $(CORE_FINAL_DIR)/fbc_core.def
.PHONY: eco-top-unchanged eco-top-unchanged-case
eco-top-unchanged: $(ECO_CORE_FINAL_DIR)/fbc_core.def
	$(ECO_TOP_COMPARE) $< && echo "reassembled top: DEF equal to the frozen top's: PASS"

ECO_CASE_DEF = build/own_checks_eco/cases/eco_top_moved_cell.def
$(ECO_CASE_DEF): $(CORE_FINAL_DIR)/fbc_core.def tests/cases/eco_top_moved_cell/move_cell.sed
	@mkdir -p $(dir $@)
	sed -f tests/cases/eco_top_moved_cell/move_cell.sed $< > $@

eco-top-unchanged-case: $(ECO_CASE_DEF)
	$(call expect_failure,eco_top_moved_cell,$(ECO_TOP_COMPARE) $<)

# the ECO's testbench in the four-state simulator, every run of the top's bench on the patched RTL, and one run on
# the frozen RTL, which must fail
ECO_BENCH_DIR = $(ECO_DIR)/four_state
ECO_DESIGN = designs/fbc_core_eco.json
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
eco_bench_files = python3 -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))"
eco_bench_runs = python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))"

.PHONY: eco-bench-four-state eco-bench-four-state-case
eco-bench-four-state: $(ECO_DIR)/src.done
	@mkdir -p $(ECO_BENCH_DIR); failed=0; files=$$($(eco_bench_files)); \
	for run in $$($(eco_bench_runs)); do \
	  name=$${run#+test=}; log=$(ECO_BENCH_DIR)/$$name.log; \
	  if $(SIM_BENCH) fbc_tb $(CLOCK_GATE_MODEL) $(ECO_SRC)/models/*.sv $$files $$run +seed=1 > $$log 2>&1 && \
	     grep -q '^BENCH PASS' $$log; then echo "$$name: PASS"; else echo "$$name: FAIL, see $$log"; failed=1; fi; \
	done; exit $$failed

eco-bench-four-state-case: $(ECO_DIR)/src.done
	@mkdir -p $(ECO_BENCH_DIR)
	$(call expect_failure,eco_bench_frozen_rtl,$(SIM_BENCH) fbc_tb $(CLOCK_GATE_MODEL) models/*.sv \
	  $$($(eco_bench_files) | sed 's|$(ECO_SRC)/rtl/|rtl/|g') +test=trim_mid_burst +seed=1)
