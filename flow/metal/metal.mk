.PHONY: metal metal-src metal-synth metal-route metal-final metal-views metal-equiv metal-top metal-top-views \
        metal-p4-top metal-p4-views metal-masks metal-tops-unchanged metal-picture

# Metal-only ECO of the deskew error counters on the released partition after the trim ECO. Its base layers and
# the masks from V4 up stay as released. The sources are the trim ECO's with the new patches on top, the edit
# is a script on the released routed database, and both products' tops keep their layouts and take the new
# partition's views and GDS.
METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PORT_DIR = $(METAL_DIR)/fbc_port
METAL_CORE_DIR = $(METAL_DIR)/fbc_core
METAL_P4_DIR = $(METAL_DIR)/fbc_core_p4
METAL_PORT_FINAL_DIR = $(METAL_PORT_DIR)/final
METAL_CORE_FINAL_DIR = $(METAL_CORE_DIR)/final
METAL_P4_FINAL_DIR = $(METAL_P4_DIR)/final
METAL_PATCHES = $(ECO_PATCHES) eco/prbs_training_rtl.patch eco/prbs_training_tb.patch
METAL_PORT_RTL = $(addprefix $(METAL_SRC)/,$(PORT_RTL))

metal: metal-views metal-top metal-top-views metal-p4-top metal-p4-views

metal-src: $(METAL_DIR)/src.done
$(METAL_DIR)/src.key: $(ECO_COPIED) $(METAL_PATCHES) FORCE
	$(update_key)
$(METAL_DIR)/src.done: $(METAL_DIR)/src.key
	$(call patched_sources,$(METAL_SRC),$(METAL_PATCHES))
	touch $@
$(METAL_PORT_RTL): $(METAL_DIR)/src.done ;

# the patched RTL through the frozen design's own synthesis rule, for the equivalence checks
metal-synth: $(METAL_PORT_DIR)/1_synth.v
$(METAL_PORT_DIR)/1_synth.key: $(METAL_PORT_RTL) tools/synth.tcl tools/tools.mk constraints/fbc_port_func.sdc FORCE
	$(update_key)
$(METAL_PORT_DIR)/1_synth.v: $(METAL_PORT_DIR)/1_synth.key
	@mkdir -p $(METAL_PORT_DIR)/logs
	DESIGN_TOP=fbc_port RTL_FILES="$(METAL_PORT_RTL)" SDC_FILE=constraints/fbc_port_func.sdc OUT_DIR=$(METAL_PORT_DIR) \
	  $(SYNTH) 2>&1 | tee $(METAL_PORT_DIR)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# partition: the edit on the released routed database, then its final files and views as the frozen flow writes them.
# Where the router cannot make the edit cleanly with the nearest spare and the nearest load pin of train_2 (a
# marker left, or another net's wires moved), the edit starts again from the released database with the next
# load pin, then the next spare, three of each at most.
METAL_PORT_ENV = LEVEL=fbc_port BUILD_DIR=$(METAL_PORT_DIR) SDC_FILE=constraints/fbc_port_func.sdc

metal-route: $(METAL_PORT_DIR)/10_route.odb
$(METAL_PORT_DIR)/10_route.key: $(ECO_PORT_DIR)/11_final.key flow/metal/edit.tcl $(PORT_FLOW_COMMON) FORCE
	$(update_key)
$(METAL_PORT_DIR)/10_route.odb: $(METAL_PORT_DIR)/10_route.key $(ECO_PORT_DIR)/11_final.odb
	@mkdir -p $(METAL_PORT_DIR)/logs
	ln -sfn ../../eco/fbc_port/11_final.odb $(METAL_PORT_DIR)/released.odb
	for spare in 0 1 2; do for anchor in 0 1 2; do \
	  $(METAL_PORT_ENV) STAGE=10_route PREVIOUS=released METAL_SPARE_RANK=$$spare METAL_ANCHOR_RANK=$$anchor \
	    $(PNR) flow/metal/edit.tcl 2>&1 | tee $(METAL_PORT_DIR)/logs/10_route.log; \
	  test $${PIPESTATUS[0]} -eq 0 && break 2; \
	  grep -qE 'routing markers left after the branch was joined|the router moved the wires of other nets' \
	    $(METAL_PORT_DIR)/logs/10_route.log || exit 1; \
	done; done; grep -q '^metal: nets with new wires' $(METAL_PORT_DIR)/logs/10_route.log
	$(PNR_LOG_GATE) $(METAL_PORT_DIR)/logs/10_route.log

metal-final: $(METAL_PORT_DIR)/11_final.odb
$(METAL_PORT_DIR)/11_final.key: $(METAL_PORT_DIR)/10_route.key flow/final.tcl $(PORT_FLOW_COMMON) FORCE
	$(update_key)
$(METAL_PORT_DIR)/11_final.odb: $(METAL_PORT_DIR)/11_final.key $(METAL_PORT_DIR)/10_route.odb
	$(METAL_PORT_ENV) STAGE=11_final PREVIOUS=10_route $(PNR) flow/final.tcl 2>&1 | \
	  tee $(METAL_PORT_DIR)/logs/11_final.log; test $${PIPESTATUS[0]} -eq 0
	$(PNR_LOG_GATE) $(METAL_PORT_DIR)/logs/11_final.log
METAL_PORT_FINAL_FILES = $(addprefix $(METAL_PORT_FINAL_DIR)/fbc_port,.odb .def .gds .v .spef)
$(METAL_PORT_FINAL_FILES): $(METAL_PORT_DIR)/11_final.odb

metal-views: $(METAL_PORT_FINAL_DIR)/fbc_port.lef $(METAL_PORT_FINAL_DIR)/fbc_port.sdc \
             $(foreach corner,$(PORT_VIEW_CORNERS),$(METAL_PORT_FINAL_DIR)/fbc_port_$(corner).lib)
$(eval $(call partition_views,$(METAL_PORT_DIR),$(METAL_PORT_ENV)))
$(foreach corner,$(PORT_VIEW_CORNERS),$(eval $(call partition_view_corner,$(METAL_PORT_DIR),$(METAL_PORT_ENV),$(corner))))

# the edited partition's final netlist, scan chains included, proved equal to the patched RTL with scan_en held at 0
$(METAL_PORT_DIR)/11_final.v: $(METAL_PORT_DIR)/11_final.odb flow/checks/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) flow/checks/write_netlist.tcl 2>&1 | tee $(METAL_PORT_DIR)/logs/11_netlist.log; \
	  test $${PIPESTATUS[0]} -eq 0

metal-equiv: $(METAL_PORT_DIR)/11_final.v $(METAL_DIR)/src.done
	$(call port_equiv_proof,$(METAL_PORT_RTL),$(METAL_PORT_DIR)/equiv)

# a top that keeps the released database of folder (2) and takes the edited partition's views and GDS, in folder (1)
metal_top_env = LEVEL=fbc_core BUILD_DIR=$(1) SDC_FILE=$(1)/fbc_core_flow.sdc \
                PORT_LEF=$(METAL_PORT_FINAL_DIR)/fbc_port.lef PORT_LIB=$(METAL_PORT_FINAL_DIR)/fbc_port_slow.lib \
                PORT_VIEW_DIR=$(METAL_PORT_FINAL_DIR) PORT_GDS=$(METAL_PORT_FINAL_DIR)/fbc_port.gds

define metal_top
$(1)/fbc_core_flow.sdc: constraints/fbc_core_func.sdc flow/fbc_core/view_boundary.sdc
	@mkdir -p $$(dir $$@)
	cat $$^ > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/11_final.key: $(2)/11_final.key $(METAL_PORT_FINAL_DIR)/views.key $(METAL_PORT_DIR)/11_final.key \
                   flow/final.tcl $(TOP_FLOW_SCRIPTS) FORCE
	$$(update_key)
$(1)/11_final.odb: $(1)/11_final.key $(2)/11_final.odb $(1)/fbc_core_flow.sdc \
                   $(METAL_PORT_FINAL_DIR)/fbc_port.lef $(METAL_PORT_FINAL_DIR)/fbc_port_slow.lib \
                   $(METAL_PORT_FINAL_DIR)/fbc_port_fast.lib $(METAL_PORT_FINAL_DIR)/fbc_port.gds
	@mkdir -p $(1)/logs
	ln -sfn $(3)/11_final.odb $(1)/released.odb
	ln -sfn $(3)/1_synth.v $(1)/1_synth.v
	$$(call metal_top_env,$(1)) STAGE=11_final PREVIOUS=released $$(PNR) flow/final.tcl 2>&1 | \
	  tee $(1)/logs/11_final.log; test $$$${PIPESTATUS[0]} -eq 0
$(addprefix $(1)/final/fbc_core,.odb .def .gds .v .spef): $(1)/11_final.odb

$$(eval $$(call top_views,$(1)))
$$(foreach corner,$$(VIEW_CORNERS),$$(eval $$(call top_view_corner,$(1),$(METAL_PORT_FINAL_DIR),$$(corner))))
endef

$(eval $(call metal_top,$(METAL_CORE_DIR),$(CORE_DIR),../../fbc_core))
$(eval $(call metal_top,$(METAL_P4_DIR),$(P4_CORE_DIR),../../p4/fbc_core))

metal-top: $(METAL_CORE_DIR)/11_final.odb
metal-p4-top: $(METAL_P4_DIR)/11_final.odb
METAL_CORE_VIEW_FILES = $(METAL_CORE_FINAL_DIR)/fbc_core.lef $(foreach corner,$(VIEW_CORNERS),$(METAL_CORE_FINAL_DIR)/fbc_core_$(corner).lib)
METAL_P4_VIEW_FILES = $(METAL_P4_FINAL_DIR)/fbc_core.lef $(foreach corner,$(VIEW_CORNERS),$(METAL_P4_FINAL_DIR)/fbc_core_$(corner).lib)
metal-top-views: $(METAL_CORE_VIEW_FILES)
metal-p4-views: $(METAL_P4_VIEW_FILES)

# the edited area, with the nets that have new wires and the spare highlighted; selection needs the viewer
metal-picture: $(METAL_PORT_DIR)/11_final.odb
	DEF_FILE=$(METAL_PORT_FINAL_DIR)/fbc_port.def REPORT_DIR=$(METAL_PORT_DIR)/reports \
	  IMAGE_FILE=$(abspath $(METAL_PORT_FINAL_DIR))/metal_change.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash flow/metal/picture.tcl

# Masks, layer by layer, of each configuration's GDS against the released one: the partition against the trim
# ECO's, each top against its released top. The partition holds V4 and every mask above it, the tops every
# mask above the partition's changes.
METAL_REPORT_DIR = $(METAL_DIR)/reports
GDS_LAYERS = python3 scripts/gds_layers.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt
METAL_HELD = V4,M5,V5,M6
METAL_TOP_HELD = $(METAL_HELD),V6,M7,V7,M8,V8,M9
METAL_MASK_REPORTS = $(addprefix $(METAL_REPORT_DIR)/masks_,fbc_port.txt fbc_core.txt fbc_core_p4.txt)

metal-masks: $(METAL_MASK_REPORTS)
$(METAL_REPORT_DIR)/masks_fbc_port.txt: $(METAL_PORT_FINAL_DIR)/fbc_port.gds $(ECO_PORT_FINAL_DIR)/fbc_port.gds scripts/gds_layers.py
	@mkdir -p $(dir $@)
	$(GDS_LAYERS) --released $(ECO_PORT_FINAL_DIR)/fbc_port.gds --new $< --held $(METAL_HELD) \
	  --title "fbc_port-metal against the released fbc_port-eco" --report $@.new && mv $@.new $@
$(METAL_REPORT_DIR)/masks_fbc_core.txt: $(METAL_CORE_FINAL_DIR)/fbc_core.gds $(ECO_CORE_FINAL_DIR)/fbc_core.gds scripts/gds_layers.py
	@mkdir -p $(dir $@)
	$(GDS_LAYERS) --released $(ECO_CORE_FINAL_DIR)/fbc_core.gds --new $< --held $(METAL_TOP_HELD) \
	  --title "fbc_core-metal against the released fbc_core-eco" --report $@.new && mv $@.new $@
$(METAL_REPORT_DIR)/masks_fbc_core_p4.txt: $(METAL_P4_FINAL_DIR)/fbc_core.gds $(P4_FINAL_DIR)/fbc_core.gds scripts/gds_layers.py
	@mkdir -p $(dir $@)
	$(GDS_LAYERS) --released $(P4_FINAL_DIR)/fbc_core.gds --new $< --held $(METAL_TOP_HELD) \
	  --title "fbc_core-p4-metal against the released fbc_core-p4" --report $@.new && mv $@.new $@

# an M5 shape moved by one track pitch in a copy of the released partition must fail the held masks
METAL_CASE_DIR = build/own_checks_metal/cases
.PHONY: metal-masks-case
metal-masks-case: $(ECO_PORT_FINAL_DIR)/fbc_port.gds
	@mkdir -p $(METAL_CASE_DIR)
	python3 tests/cases/gds_layers_moved_m5/move_shape.py $< $(METAL_CASE_DIR)/fbc_port_moved_m5.gds
	$(call expect_failure,gds_layers_moved_m5,$(GDS_LAYERS) --released $< --new $(METAL_CASE_DIR)/fbc_port_moved_m5.gds \
	  --held $(METAL_HELD) --report $(METAL_CASE_DIR)/gds_layers_moved_m5.txt)

# Both tops keep their released layouts, and the partition its abstract, byte for byte.
metal-tops-unchanged: $(METAL_CORE_FINAL_DIR)/fbc_core.def $(METAL_P4_FINAL_DIR)/fbc_core.def \
                      $(METAL_PORT_FINAL_DIR)/fbc_port.lef
	cmp $(CORE_FINAL_DIR)/fbc_core.def $(METAL_CORE_FINAL_DIR)/fbc_core.def && echo "eight-port top: DEF equal to the released one: PASS"
	cmp $(P4_FINAL_DIR)/fbc_core.def $(METAL_P4_FINAL_DIR)/fbc_core.def && echo "four-port top: DEF equal to the released one: PASS"
	cmp $(ECO_PORT_FINAL_DIR)/fbc_port.lef $(METAL_PORT_FINAL_DIR)/fbc_port.lef && echo "partition: LEF equal to the released one: PASS"

# the change list: cells, spares, nets and scan links against the released partition, and the three mask reports
METAL_CHANGE_LIST = $(METAL_REPORT_DIR)/metal_change_list.txt
.PHONY: metal-change-list
metal-change-list: $(METAL_MASK_REPORTS) $(METAL_PORT_FINAL_DIR)/fbc_port.def scripts/eco_change_list.py \
                   build/signoff/fbc_port-metal/report.json
	python3 scripts/eco_change_list.py --title "metal ECO" --start-label Released \
	  --frozen-def $(ECO_PORT_FINAL_DIR)/fbc_port.def --eco-def $(METAL_PORT_FINAL_DIR)/fbc_port.def \
	  --frozen-netlist $(ECO_PORT_FINAL_DIR)/fbc_port.v --eco-netlist $(METAL_PORT_FINAL_DIR)/fbc_port.v \
	  --frozen-chains $(ECO_PORT_DIR)/reports/scan_chains.txt --eco-chains $(METAL_PORT_DIR)/reports/scan_chains.txt \
	  --serves "$$(cat $(METAL_PORT_DIR)/reports/spares.txt)" \
	  --signoff-report build/signoff/fbc_port-metal/report.json \
	  $(addprefix --masks ,$(METAL_MASK_REPORTS)) --output $(METAL_CHANGE_LIST)

# The own checks that the change can reach, on both tops: scan shift through every chain, flat timing across
# both levels with the sign-off runs' parasitics, the top with the PHY views attached, and the clock slew at every
# tree pin of the partition and of each top.
METAL_CHECK_DIR = build/own_checks_metal
METAL_P4_CHECK_DIR = build/own_checks_metal_p4
metal_checks = CHECK_DIR=$(1) PORT_CHECK_DEF=$(METAL_PORT_FINAL_DIR)/fbc_port.def \
               CORE_CHECK_DEF=$(2)/final/fbc_core.def PORT_CHECK_LEF=$(METAL_PORT_FINAL_DIR)/fbc_port.lef \
               PORT_CHAINS=$(METAL_PORT_DIR)/reports/scan_chains.txt CORE_CHAINS=$(3)/reports/scan_chains.txt \
               SCAN_PORTS=$(4) \
               FLAT_CORE_NETLIST=build/signoff/$(5)/layout/final.v \
               FLAT_PORT_NETLIST=build/signoff/fbc_port-metal/layout/final.v \
               FLAT_CORE_SPEF=build/signoff/$(5)/parasitics/%s.spef \
               FLAT_PORT_SPEF=build/signoff/fbc_port-metal/parasitics/%s.spef \
               FLAT_PORT_LIBS="$(METAL_PORT_FINAL_DIR)/fbc_port_slow.lib $(METAL_PORT_FINAL_DIR)/fbc_port_fast.lib" \
               PHY_TIMING_DIR=$(1)/phy_timing PHY_CORE_NETLIST=$(2)/final/fbc_core.v \
               PHY_CORE_SPEF=$(2)/final/fbc_core.spef PHY_PORT_VIEWS=$(METAL_PORT_FINAL_DIR)
METAL_CHECKS = $(call metal_checks,$(METAL_CHECK_DIR),$(METAL_CORE_DIR),$(CORE_DIR),8,fbc_core-metal)
METAL_P4_CHECKS = $(call metal_checks,$(METAL_P4_CHECK_DIR),$(METAL_P4_DIR),$(P4_CORE_DIR),$(P4_PORTS),fbc_core-p4-metal)

.PHONY: metal-own-checks metal-clock-slew
metal-clock-slew: $(METAL_PORT_DIR)/11_final.odb $(METAL_CORE_DIR)/11_final.odb $(METAL_P4_DIR)/11_final.odb
	$(CLOCK_SLEW_ENV) LAYOUT_DB=$(METAL_PORT_FINAL_DIR)/fbc_port.odb LAYOUT_SPEF=$(METAL_PORT_FINAL_DIR)/fbc_port.spef \
	  $(PNR) flow/checks/clock_slew.tcl
	$(CORE_CLOCK_SLEW_ENV) LAYOUT_DB=$(METAL_CORE_FINAL_DIR)/fbc_core.odb LAYOUT_SPEF=$(METAL_CORE_FINAL_DIR)/fbc_core.spef \
	  $(PNR) flow/checks/clock_slew.tcl
	$(CORE_CLOCK_SLEW_ENV) LAYOUT_DB=$(METAL_P4_FINAL_DIR)/fbc_core.odb LAYOUT_SPEF=$(METAL_P4_FINAL_DIR)/fbc_core.spef \
	  $(PNR) flow/checks/clock_slew.tcl

metal-own-checks:
	@status=0; \
	$(MAKE) -k $(METAL_CHECKS) scan-shift flat-timing phy-timing || status=1; \
	$(MAKE) -k $(METAL_P4_CHECKS) scan-shift flat-timing phy-timing || status=1; \
	$(MAKE) metal-clock-slew || status=1; \
	$(MAKE) metal-tops-unchanged || status=1; \
	$(MAKE) metal-masks || status=1; \
	exit $$status

# The directed test in the four-state simulator at eight and at four ports: on the edited partition's routed
# netlist it must pass, on the released RTL and the released routed netlist it must fail. The released sources
# are the trim ECO's with the new testbench patch alone. The other runs of the bench go through the sign-off's
# gate simulation, since from an unknown start the gate-level netlist gives them unknown data in four states.
METAL_RELEASED_SRC = $(METAL_DIR)/released_src
$(METAL_DIR)/released_src.key: $(ECO_COPIED) $(ECO_PATCHES) eco/prbs_training_tb.patch FORCE
	$(update_key)
$(METAL_DIR)/released_src.done: $(METAL_DIR)/released_src.key
	$(call patched_sources,$(METAL_RELEASED_SRC),$(ECO_PATCHES) eco/prbs_training_tb.patch)
	touch $@

METAL_BENCH = $(SIM_ENV) scripts/bench_run.sh
METAL_BENCH_DIR = $(METAL_DIR)/bench
METAL_BENCH_PORTS = 8 $(P4_PORTS)
METAL_TEST = prbs_count_training

.PHONY: metal-bench-rtl metal-bench-netlist metal-bench-released-case
metal-bench-rtl: $(METAL_DIR)/src.done scripts/bench_run.sh
	@failed=0; \
	for ports in $(METAL_BENCH_PORTS); do \
	  $(METAL_BENCH) $(METAL_SRC) rtl $(METAL_TEST) $$ports $(METAL_BENCH_DIR)/rtl_$$ports || failed=1; \
	done; \
	exit $$failed

metal-bench-netlist: $(METAL_DIR)/src.done $(METAL_PORT_FINAL_DIR)/fbc_port.v scripts/bench_run.sh
	@failed=0; \
	for ports in $(METAL_BENCH_PORTS); do \
	  $(METAL_BENCH) $(METAL_SRC) $(METAL_PORT_FINAL_DIR)/fbc_port.v $(METAL_TEST) $$ports \
	    $(METAL_BENCH_DIR)/netlist_$$ports || failed=1; \
	done; \
	exit $$failed

metal-bench-released-case: $(METAL_DIR)/released_src.done $(ECO_PORT_FINAL_DIR)/fbc_port.v scripts/bench_run.sh
	$(call expect_failure,metal_bench_released_rtl,$(METAL_BENCH) $(METAL_RELEASED_SRC) rtl $(METAL_TEST) 8 \
	  $(METAL_BENCH_DIR)/released_rtl_8)
	$(call expect_failure,metal_bench_released_rtl,$(METAL_BENCH) $(METAL_RELEASED_SRC) rtl $(METAL_TEST) $(P4_PORTS) \
	  $(METAL_BENCH_DIR)/released_rtl_$(P4_PORTS))
	$(call expect_failure,metal_bench_released_netlist,$(METAL_BENCH) $(METAL_RELEASED_SRC) \
	  $(ECO_PORT_FINAL_DIR)/fbc_port.v $(METAL_TEST) 8 $(METAL_BENCH_DIR)/released_netlist_8)
	$(call expect_failure,metal_bench_released_netlist,$(METAL_BENCH) $(METAL_RELEASED_SRC) \
	  $(ECO_PORT_FINAL_DIR)/fbc_port.v $(METAL_TEST) $(P4_PORTS) $(METAL_BENCH_DIR)/released_netlist_$(P4_PORTS))

# Hand-off views of the three configurations in folders of their own beside the releases' folders, with the
# patches, the change list and the mask reports, read back, and the manifest written again over every folder.
# The partition's abstract must equal the released one.
METAL_HANDOFF_FOLDERS = fbc_port_metal fbc_core_metal fbc_core_p4_metal
HANDOFF_RUNS += fbc_port_metal=fbc_port-metal fbc_core_metal=fbc_core-metal fbc_core_p4_metal=fbc_core-p4-metal
METAL_HANDOFF = $(call level_files,$(METAL_PORT_FINAL_DIR),fbc_port) $(METAL_PORT_FINAL_DIR)/fbc_port.spef \
                $(call level_files,$(METAL_CORE_FINAL_DIR),fbc_core) $(METAL_CORE_FINAL_DIR)/fbc_core.spef \
                $(call level_files,$(METAL_P4_FINAL_DIR),fbc_core) $(METAL_P4_FINAL_DIR)/fbc_core.spef \
                $(METAL_PATCHES) $(METAL_MASK_REPORTS)
.PHONY: handoff-metal
handoff-metal: $(METAL_HANDOFF) $(foreach folder,$(METAL_HANDOFF_FOLDERS),build/signoff/$(call handoff_run,$(folder))/report.json) \
               scripts/handoff_sdc.tcl scripts/handoff_manifest.py scripts/fixed_dates.py scripts/partition_budget.tcl
	@test -n "$(HANDOFF_DATE)" || { echo "make handoff-metal: no HANDOFF_DATE, and this checkout has no git history"; exit 1; }
	test -f $(METAL_CHANGE_LIST)
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(METAL_HANDOFF_FOLDERS))
	mkdir -p $(HANDOFF_LOG_DIR)
	$(call handoff_level,fbc_port_metal,fbc_port,$(METAL_PORT_FINAL_DIR),$(METAL_PATCHES) $(METAL_CHANGE_LIST) $(METAL_MASK_REPORTS),)
	$(call handoff_level,fbc_core_metal,fbc_core,$(METAL_CORE_FINAL_DIR),,$(METAL_PORT_FINAL_DIR))
	$(call handoff_level,fbc_core_p4_metal,fbc_core,$(METAL_P4_FINAL_DIR),,$(METAL_PORT_FINAL_DIR))
	$(call partition_budget,$(METAL_PORT_FINAL_DIR),$(HANDOFF_DIR)/fbc_port_metal)
	cmp $(HANDOFF_DIR)/fbc_port_eco/fbc_port.lef $(HANDOFF_DIR)/fbc_port_metal/fbc_port.lef
	$(MAKE) handoff-check \
	  HANDOFF_LEVELS="fbc_port_metal:fbc_port: fbc_core_metal:fbc_core:fbc_port_metal fbc_core_p4_metal:fbc_core:fbc_port_metal"
	@configs=""; \
	for entry in $(HANDOFF_RUNS); do \
	  folder=$${entry%%=*}; run=$${entry#*=}; \
	  if [ -d $(HANDOFF_DIR)/$$folder ]; then configs="$$configs --config $$folder=$$run:build/signoff/$$run/report.json"; fi; \
	done; \
	echo "manifest over:$$configs"; \
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --output $(HANDOFF_DIR)/manifest.tsv --date "$(HANDOFF_DATE)" \
	  $(HANDOFF_NOTES) $$configs
	cd $(HANDOFF_DIR) && sha256sum */* > manifest.sha256

# Sign-off of the metal ECO: the released layouts as make signoff and make signoff-p4 build them (nothing is
# built again if those ran before), the edit and both tops, the sign-off command on the three configurations,
# the equivalence proof, the own checks, the directed test on the released design, the change list and the
# hand-off views, whose manifest covers every folder in the hand-off. RELEASE=1 applies the release bars.
METAL_SIGNOFF = fbc_port-metal:fbc_port_metal fbc_core-metal:fbc_core_metal fbc_core-p4-metal:fbc_core_p4_metal
.PHONY: signoff-metal
signoff-metal:
	rm -rf $(METAL_DIR) $(METAL_CHECK_DIR) $(METAL_P4_CHECK_DIR) $(foreach entry,$(METAL_SIGNOFF),build/signoff/$(firstword $(subst :, ,$(entry))))
	$(MAKE) port-views
	$(MAKE) PORT_VIEWS=routed core-final
	$(MAKE) PORT_VIEWS=routed eco
	$(MAKE) p4-final p4-views
	$(MAKE) metal metal-synth
	@status=0; \
	$(foreach entry,$(METAL_SIGNOFF),signoff run signoff/$(lastword $(subst :, ,$(entry))).toml $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(firstword $(subst :, ,$(entry))) || status=1;) \
	$(MAKE) metal-equiv || status=1; \
	$(MAKE) -k metal-own-checks || status=1; \
	$(MAKE) -k metal-bench-netlist metal-bench-released-case metal-masks-case || status=1; \
	$(MAKE) metal-change-list || status=1; \
	$(MAKE) handoff-metal || status=1; \
	$(MAKE) handoff-compare handoff-compare-case || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff-metal: a sign-off run or check failed, see above"; fi; \
	exit $$status

# landing check: the metal ECO's sources and testbench, with its directed test in the four-state simulator
# at eight and at four ports
.PHONY: ci-metal-function
ci-metal-function: $(METAL_DIR)/src.done
	signoff run signoff/fbc_core_metal.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/ci_fbc_core_metal
	$(MAKE) metal-bench-rtl
