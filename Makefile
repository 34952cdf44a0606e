SHELL := /bin/bash

# sign-off groups of every landing, and the cores for sign-off and the layout checks
CI_GROUPS ?= lock,design,bench,coverage,mutants
SIGNOFF_THREADS ?= 4
CHECK_THREADS ?= 4

include tools/tools.mk

# ASAP7 kit, slow corner for synthesis and placement
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = RVT LVT
CELL_GROUPS = AO INVBUF OA SIMPLE SEQ
lib_name = $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_$(if $(filter SEQ,$(1)),220123.lib,$(if $(filter INVBUF,$(1)),220122.lib.gz,211120.lib.gz))
export SLOW_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(call lib_name,$(group),$(vt),SS)))
export FAST_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,$(CELL_GROUPS),$(call lib_name,$(group),$(vt),FF)))
MACROS = fakeram_256x64 fakeregfile_64x64 fakeram7_64x28
export MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export PLATFORM_DIR

PORT_DIR = build/fbc_port
CORE_DIR = build/fbc_core
PORT_RTL = $(sort $(wildcard rtl/lib/*.sv rtl/port/*.sv))
CORE_RTL = $(sort $(wildcard rtl/core/*.sv))

.DELETE_ON_ERROR:
.PHONY: FORCE port-synth port-floorplan port-pdn port-scan-swap port-global-place port-scan-stitch port-place \
        port-picture port-check port-check-case port-gates port-gate-case port-equiv core-synth versions \
        ci-install ci-port-function ci-core-function ci-port-place ci-port-equiv ci-port-early ci-core-early \
        ci-floorplan-check

# A key holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so stages follow content and not the dates of a fresh checkout.
define update_key
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# partition: synthesis
port-synth: $(PORT_DIR)/1_synth.v
$(PORT_DIR)/1_synth.key: $(PORT_RTL) tools/synth.tcl tools/tools.mk constraints/fbc_port_func.sdc FORCE
	$(update_key)
$(PORT_DIR)/1_synth.v: $(PORT_DIR)/1_synth.key
	@mkdir -p $(PORT_DIR)/logs
	DESIGN_TOP=fbc_port RTL_FILES="$(PORT_RTL)" SDC_FILE=constraints/fbc_port_func.sdc OUT_DIR=$(PORT_DIR) \
	  $(SYNTH) 2>&1 | tee $(PORT_DIR)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# partition: layout stages, each reading the database of the one before
PORT_FLOW_COMMON = flow/setup.tcl flow/timing_report.tcl flow/fbc_port/settings.tcl flow/fbc_port/corners.tcl \
                   constraints/fbc_port_func.sdc
PORT_ENV = LEVEL=fbc_port BUILD_DIR=$(PORT_DIR) SDC_FILE=constraints/fbc_port_func.sdc

define port_stage
port-$(1): $(PORT_DIR)/$(2).odb
$(PORT_DIR)/$(2).key: $(PORT_DIR)/$(3).key $(4) $(PORT_FLOW_COMMON) FORCE
	$$(update_key)
$(PORT_DIR)/$(2).odb: $(PORT_DIR)/$(2).key $(PORT_DIR)/$(3).$(if $(filter 1_synth,$(3)),v,odb)
	@mkdir -p $(PORT_DIR)/logs
	$(PORT_ENV) STAGE=$(2) PREVIOUS=$(3) $$(PNR) $(4) 2>&1 | tee $(PORT_DIR)/logs/$(2).log; test $$$${PIPESTATUS[0]} -eq 0
	$$(PNR_LOG_GATE) $(PORT_DIR)/logs/$(2).log
endef

$(eval $(call port_stage,floorplan,2_floorplan,1_synth,flow/fbc_port/floorplan.tcl))
$(eval $(call port_stage,pdn,3_power_grid,2_floorplan,flow/fbc_port/power_grid.tcl))
$(eval $(call port_stage,scan-swap,4_scan_swap,3_power_grid,flow/scan_swap.tcl))
$(eval $(call port_stage,global-place,5_global_place,4_scan_swap,flow/global_place.tcl))
$(eval $(call port_stage,scan-stitch,6_scan_stitch,5_global_place,flow/scan_stitch.tcl))
$(eval $(call port_stage,place,7_detail_place,6_scan_stitch,flow/detail_place.tcl))

# partition: picture and floorplan check of the placed layout
OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
PORT_PLACED_DEF = $(PORT_DIR)/7_detail_place.def
port-picture: $(PORT_DIR)/7_detail_place.odb
	DEF_FILE=$(PORT_PLACED_DEF) IMAGE_FILE=$(abspath $(PORT_DIR))/7_detail_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl

port-check: $(PORT_DIR)/7_detail_place.odb
	LAYOUT_DEF=$(PORT_PLACED_DEF) SETTINGS=flow/fbc_port/settings.tcl $(OPENROAD) flow/checks/floorplan_check.tcl

# each bad case must fail, and on the item that it was made for
port-check-case:
	@mkdir -p build/checks
	@for case in tests/cases/floorplan_*; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case/expect); \
	  output=build/checks/$$(basename $$case).out; \
	  if LAYOUT_DEF=$$case/layout.def SETTINGS=$$case/settings.tcl $(OPENROAD) \
	       flow/checks/floorplan_check.tcl > $$output 2>&1; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  grep -q "$$expected" $$output || { echo "$$case: failed without '$$expected'"; cat $$output; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done

# partition: gates on the placed layout, which stop the landing
# The session's own log also goes through the log gate, so that a constraint that matches nothing fails here too.
port-gates: $(PORT_DIR)/7_detail_place.odb
	LAYOUT_DEF=$(PORT_PLACED_DEF) SDC_FILE=constraints/fbc_port_func.sdc $(OPENROAD) flow/checks/placement_gates.tcl 2>&1 | \
	  tee $(PORT_DIR)/logs/gates.log; test $${PIPESTATUS[0]} -eq 0
	$(PNR_LOG_GATE) $(PORT_DIR)/logs/gates.log

# each bad layout or constraint must stop the gates, on the item that it was made for
port-gate-case:
	@mkdir -p build/checks
	@for case in tests/cases/gate_*; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case/expect); \
	  output=build/checks/$$(basename $$case).out; \
	  if LAYOUT_DEF=$$case/layout.def SDC_FILE=$$case/constraints.sdc $(OPENROAD) \
	       flow/checks/placement_gates.tcl > $$output 2>&1 && $(PNR_LOG_GATE) $$output > /dev/null; then \
	    echo "$$case: passed, but must fail"; exit 1; fi; \
	  grep -q "$$expected" $$output || { echo "$$case: failed without '$$expected'"; cat $$output; exit 1; }; \
	  echo "$$case: fails as expected ($$expected)"; \
	done

# partition: the placed netlist, scan chains included, proved equal to the RTL with scan_en held at 0
PORT_EQUIV_DIR = $(PORT_DIR)/equiv
$(PORT_DIR)/7_detail_place.v: $(PORT_DIR)/7_detail_place.odb flow/checks/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) flow/checks/write_netlist.tcl 2>&1 | tee $(PORT_DIR)/logs/7_netlist.log; \
	  test $${PIPESTATUS[0]} -eq 0

# a partition netlist ($<) against RTL files (1), in a folder of its own (2)
define port_equiv_proof
	rm -rf $(2)
	mkdir -p $(2)/inputs
	$(call equiv_reference,fbc_port,$(2)/inputs/reference.v,scan_out,$(1))
	$(call without_output,scan_out) $< > $(2)/inputs/netlist.v
	$(call equiv_job,fbc_port,core_clk dp_clk,$(2)/job.yaml)
	$(call equiv_run,$(2))
endef

port-equiv: $(PORT_DIR)/7_detail_place.v
	$(call port_equiv_proof,$(PORT_RTL),$(PORT_EQUIV_DIR))

# top: synthesis with the partition as a black box
core-synth: $(CORE_DIR)/1_synth.v
$(CORE_DIR)/1_synth.key: $(CORE_RTL) $(PORT_RTL) tools/synth.tcl tools/tools.mk constraints/fbc_core_func.sdc FORCE
	$(update_key)
$(CORE_DIR)/1_synth.v: $(CORE_DIR)/1_synth.key
	@mkdir -p $(CORE_DIR)/logs
	DESIGN_TOP=fbc_core RTL_FILES="$(CORE_RTL) $(PORT_RTL)" BLACKBOXES=fbc_port SDC_FILE=constraints/fbc_core_func.sdc \
	  OUT_DIR=$(CORE_DIR) $(SYNTH) 2>&1 | tee $(CORE_DIR)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

versions:
	@$(TOOL_VERSIONS)

# landing checks, as the CI script calls them
# Commands of the machine's image are only looked for. Others come from Debian, and only when missing.
CI_IMAGE_COMMANDS = signoff openroad yosys $(TOOL_COMMANDS)
CI_PACKAGES = verilator:verilator python3:python3 realpath:coreutils sha256sum:coreutils sed:sed git:git
ci-install:
	@missing=$$(for command in $(CI_IMAGE_COMMANDS); do command -v $$command > /dev/null || echo $$command; done); \
	  if [ -n "$$missing" ]; then echo "not on this machine's image:" $$missing; exit 1; fi
	@test -f $(TECH_LEF) || { echo "ASAP7 platform not found in $(PLATFORM_DIR)"; exit 1; }
	@packages=$$(for pair in $(CI_PACKAGES); do command -v $${pair%%:*} > /dev/null || echo $${pair#*:}; done | sort -u); \
	  if [ -n "$$packages" ]; then \
	    apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y --no-install-recommends $$packages < /dev/null; \
	  fi

ci-port-function:
	signoff run signoff/fbc_port.toml -j $(SIGNOFF_THREADS) --only $(CI_GROUPS) --out build/signoff/ci_fbc_port

ci-core-function:
	signoff run signoff/fbc_core.toml -j $(SIGNOFF_THREADS) --only $(CI_GROUPS) --out build/signoff/ci_fbc_core

ci-port-place: port-place port-gates

ci-port-equiv: port-equiv

ci-port-early: $(PORT_DIR)/7_detail_place.odb
	signoff run signoff/fbc_port.toml -j $(SIGNOFF_THREADS) --early $(PORT_PLACED_DEF) --out build/signoff/ci_fbc_port.early

# the top is placed in under a minute, so its early run reads the placed DEF rather than the synthesized netlist
ci-core-early: $(CORE_DIR)/7_detail_place.odb
	signoff run signoff/fbc_core.toml -j $(SIGNOFF_THREADS) --early $(CORE_DIR)/7_detail_place.def --out build/signoff/ci_fbc_core.early

ci-floorplan-check: port-check port-check-case port-gate-case

# top: layout stages
include flow/fbc_core/stages.mk

# partition: clock trees, routing, final layout and views
include flow/fbc_port/backend.mk

# trim ECO on the frozen partition database, and the top reassembled from it
include flow/eco/eco.mk

# own sign-off scripts
include signoff/checks.mk

# hand-off views of both levels, frozen and after the trim ECO
include flow/handoff.mk

# four-port derivative of the top on the partition after the trim ECO
include flow/fbc_core/p4.mk

# metal-only ECO of the deskew error counters on the released partition, in both products
include flow/metal/metal.mk

.PHONY: signoff clean-levels

# Every folder that the levels' builds, sign-off runs and own checks write, all inside build/. The build/ link
# itself and the folders of other targets stay.
LEVEL_FOLDERS = $(PORT_DIR) $(CORE_DIR) $(PLACED_VIEW_DIR) $(CHECK_DIR) $(HANDOFF_DIR) $(HANDOFF_LOG_DIR) $(HANDOFF_CHECK_DIR) \
                $(ECO_DIR) build/own_checks_eco \
                build/signoff/fbc_port build/signoff/fbc_core build/signoff/fbc_port-eco build/signoff/fbc_core-eco \
                $(P4_DIR) $(P4_CHECK_DIR) build/signoff/fbc_core-p4 \
                $(METAL_DIR) $(METAL_CHECK_DIR) $(METAL_P4_CHECK_DIR) \
                build/signoff/fbc_port-metal build/signoff/fbc_core-metal build/signoff/fbc_core-p4-metal
clean-levels:
	rm -rf $(LEVEL_FOLDERS)

# Sign-off from nothing: both levels rebuilt to GDS, the partition first, since the top reads its views. The
# sign-off command then runs in full on the partition and on the top, whose levels check reads the partition's
# run in build/signoff/fbc_port. The trim ECO is then made on the new partition database and signed off at both
# levels in the same way. The own checks, the clock slew at every tree pin and the hand-off views follow.
# A failed build stops at once. A failed check does not stop the others, but the target fails at the end.
# RELEASE=1 applies the release bars to all four runs.
SIGNOFF_FLAGS = -j $(SIGNOFF_THREADS) $(if $(filter 1,$(RELEASE)),--release)
signoff: clean-levels
	$(MAKE) port-views
	$(MAKE) PORT_VIEWS=routed core-final
	$(MAKE) PORT_VIEWS=routed eco
	@status=0; \
	signoff run signoff/fbc_port.toml $(SIGNOFF_FLAGS) --out build/signoff/fbc_port || status=1; \
	signoff run signoff/fbc_core.toml $(SIGNOFF_FLAGS) --out build/signoff/fbc_core || status=1; \
	signoff run signoff/fbc_port_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/fbc_port-eco || status=1; \
	signoff run signoff/fbc_core_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/fbc_core-eco || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) clock-insertion || status=1; \
	$(MAKE) PORT_VIEWS=routed spine-budget || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) PORT_VIEWS=routed eco-own-checks || status=1; \
	$(MAKE) port-clock-slew || status=1; \
	$(MAKE) PORT_VIEWS=routed core-clock-slew || status=1; \
	$(MAKE) PORT_VIEWS=routed handoff || status=1; \
	$(MAKE) handoff-check-case handoff-dates-case eco-change-list-case pin-map-case || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a sign-off run or check failed, see above"; fi; \
	exit $$status
