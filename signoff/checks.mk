.PHONY: own-checks own-check-cases scan-shift scan-shift-case reset-x reset-x-case read-latency read-latency-case \
        layout-targets layout-targets-case flat-timing flat-timing-case flat-timing-placed

CHECK_DIR = build/own_checks
OPENROAD_BATCH = openroad -exit -no_init -no_splash -threads 4

SIM_ENV = SIM_BENCH="$(SIM_BENCH)"

own-checks: scan-shift reset-x read-latency layout-targets flat-timing phy-timing scan-enable-timing reset-crossings \
            reset-split
own-check-cases: scan-shift-case reset-x-case read-latency-case layout-targets-case flat-timing-case phy-timing-case scan-enable-timing-case \
                 bench-throughput-case reset-crossings-case reset-split-case

# the final layout of each level once it exists, else the placed one
PORT_CHECK_DEF ?= $(firstword $(wildcard $(PORT_DIR)/final/fbc_port.def) $(PORT_DIR)/7_detail_place.def)
CORE_CHECK_DEF ?= $(firstword $(wildcard $(CORE_DIR)/final/fbc_core.def) $(CORE_DIR)/7_detail_place.def)
PORT_CHECK_LEF ?= $(firstword $(wildcard $(PORT_DIR)/final/fbc_port.lef) $(VIEW_DIR)/fbc_port.lef)
CHECK_CELL_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# a bad case must fail, and with the line that its expect file names
define expect_failure
	@mkdir -p $(CHECK_DIR)/cases
	@if $(2) > $(CHECK_DIR)/cases/$(1).out 2>&1; then \
	  cat $(CHECK_DIR)/cases/$(1).out; echo "$(1): passed, but must fail"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/$(1)/expect); \
	  grep -qF -- "$$expected" $(CHECK_DIR)/cases/$(1).out || \
	  { cat $(CHECK_DIR)/cases/$(1).out; echo "$(1): failed without '$$expected'"; exit 1; }; \
	  echo "$(1): fails as expected ($$expected)"
endef

# netlists written from the layouts, scan chains included
$(CHECK_DIR)/fbc_port.v: $(PORT_CHECK_DEF)
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< NETLIST=$@ $(OPENROAD_BATCH) scripts/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(CHECK_DIR)/fbc_core.v: $(CORE_CHECK_DEF)
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< NETLIST=$@ MACRO_LEFS="$(MACRO_LEFS) $(PORT_CHECK_LEF)" \
	  $(OPENROAD_BATCH) scripts/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# scan shift through the partition's four chains and the top's 4P + 2
PORT_CHAINS = $(PORT_DIR)/reports/scan_chains.txt
CORE_CHAINS = $(CORE_DIR)/reports/scan_chains.txt
SCAN_PORTS = 8

scan-shift: $(CHECK_DIR)/fbc_port.v $(CHECK_DIR)/fbc_core.v
	$(SIM_ENV) python3 scripts/scan_shift.py --level fbc_port --netlist $(CHECK_DIR)/fbc_port.v \
	  --report $(PORT_CHAINS) --work $(CHECK_DIR)/scan_fbc_port
	$(SIM_ENV) python3 scripts/scan_shift.py --level fbc_core --netlist $(CHECK_DIR)/fbc_core.v --ports $(SCAN_PORTS) \
	  --netlist $(CHECK_DIR)/fbc_port.v --report $(CORE_CHAINS) --report $(PORT_CHAINS) --work $(CHECK_DIR)/scan_fbc_core

$(CHECK_DIR)/cases/scan_swapped_links.v: $(PORT_CHECK_DEF) tests/cases/scan_swapped_links/swap_links.tcl
	@mkdir -p $(dir $@)
	LAYOUT_DEF=$< NETLIST=$@ EDIT_SCRIPT=tests/cases/scan_swapped_links/swap_links.tcl \
	  $(OPENROAD_BATCH) scripts/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

scan-shift-case: $(CHECK_DIR)/cases/scan_swapped_links.v
	$(call expect_failure,scan_swapped_links,$(SIM_ENV) python3 scripts/scan_shift.py --level fbc_port \
	  --netlist $< --report $(PORT_CHAINS) --work $(CHECK_DIR)/cases/scan_swapped_links)

# four-state simulation of the RTL from unknown registers and SRAM words through each reset
reset-x:
	$(SIM_ENV) CHECK_DEFINES="$(CHECK_DEFINES)" scripts/rtl_check.sh reset_x_tb $(CHECK_DIR)/reset_x

reset-x-case:
	$(call expect_failure,reset_x_missing_reset,$(SIM_ENV) CHECK_DEFINES="$(CHECK_DEFINES)" \
	  scripts/rtl_check.sh reset_x_tb \
	  $(CHECK_DIR)/cases/reset_x_missing_reset tests/cases/reset_x_missing_reset/no_pd_code_reset.patch)

# Reset synchronizer outputs that reach, through logic, a register or memory write that the same reset does not
# clear: the partition, and the top with the partition as a black box at eight and four ports. RESET_CROSSING_RTL
# may name another copy of rtl/.
.PHONY: reset-crossings reset-crossings-case
RESET_CROSSING_RTL ?= rtl
RESET_CROSSING_DIR ?= $(CHECK_DIR)/reset_crossings
RESET_CROSSING_PORT = $(sort $(wildcard $(RESET_CROSSING_RTL)/lib/*.sv $(RESET_CROSSING_RTL)/port/*.sv))
RESET_CROSSING_CORE = $(sort $(wildcard $(RESET_CROSSING_RTL)/core/*.sv)) $(RESET_CROSSING_PORT)
RESET_CROSSINGS = python3 scripts/reset_crossings.py $(addprefix --lib ,$(call lib_name,SEQ,RVT,SS) $(MACRO_LIBS))

reset-crossings:
	@status=0; \
	$(RESET_CROSSINGS) --top fbc_port --work $(RESET_CROSSING_DIR)/fbc_port $(RESET_CROSSING_PORT) || status=1; \
	$(RESET_CROSSINGS) --top fbc_core --blackbox fbc_port --work $(RESET_CROSSING_DIR)/fbc_core \
	  $(RESET_CROSSING_CORE) || status=1; \
	$(RESET_CROSSINGS) --top fbc_core --label fbc_core-p4 --define FBC_NUM_PORTS=$(P4_PORTS) --blackbox fbc_port \
	  --work $(RESET_CROSSING_DIR)/fbc_core_p4 $(RESET_CROSSING_CORE) || status=1; \
	exit $$status

reset-crossings-case:
	$(call expect_failure,reset_crossing_accept,$(RESET_CROSSINGS) --top reset_crossing_accept \
	  --work $(CHECK_DIR)/cases/reset_crossing_accept rtl/lib/fbc_reset_sync.sv \
	  tests/cases/reset_crossing_accept/reset_crossing_accept.sv)

# a core reset whose assertion reaches the sequencer's registers on either side of a port clock edge
.PHONY: reset-split reset-split-case
reset-split:
	$(SIM_ENV) scripts/rtl_check.sh reset_split_tb $(CHECK_DIR)/reset_split

reset-split-case:
	$(call expect_failure,reset_split_direct_terms,$(SIM_ENV) scripts/rtl_check.sh reset_split_tb \
	  $(CHECK_DIR)/cases/reset_split_direct_terms tests/cases/reset_split_direct_terms/direct_core_reset.patch)

# FIFO read to the host PHY pins, for every port
read-latency:
	$(SIM_ENV) CHECK_DEFINES="$(CHECK_DEFINES)" scripts/rtl_check.sh read_latency_tb $(CHECK_DIR)/read_latency

read-latency-case:
	$(call expect_failure,read_latency_extra_stages,$(SIM_ENV) CHECK_DEFINES="$(CHECK_DEFINES)" \
	  scripts/rtl_check.sh read_latency_tb \
	  $(CHECK_DIR)/cases/read_latency_extra_stages tests/cases/read_latency_extra_stages/three_read_stages.patch)

# the partition's floorplan check on the layout judged here, then the targets that it and the sign-off run leave out
LAYOUT_TARGETS = CELL_LEFS="$(CHECK_CELL_LEFS)" $(OPENROAD_BATCH) scripts/layout_targets.tcl
layout_result = grep -E '^(pass|FAIL|PASS|      )' $(1)

layout-targets:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	LAYOUT_DEF=$(PORT_CHECK_DEF) SETTINGS=flow/fbc_port/settings.tcl $(OPENROAD_BATCH) flow/checks/floorplan_check.tcl \
	  > $(CHECK_DIR)/floorplan_fbc_port.log 2>&1 || status=1; \
	$(call layout_result,$(CHECK_DIR)/floorplan_fbc_port.log) || status=1; \
	LAYOUT_DEF=$(PORT_CHECK_DEF) SETTINGS=flow/fbc_port/settings.tcl $(LAYOUT_TARGETS) \
	  > $(CHECK_DIR)/layout_fbc_port.log 2>&1 || status=1; \
	$(call layout_result,$(CHECK_DIR)/layout_fbc_port.log) || status=1; \
	LAYOUT_DEF=$(CORE_CHECK_DEF) SETTINGS=flow/fbc_core/settings.tcl MACRO_LEFS="$(MACRO_LEFS) $(PORT_CHECK_LEF)" \
	  $(LAYOUT_TARGETS) > $(CHECK_DIR)/layout_fbc_core.log 2>&1 || status=1; \
	$(call layout_result,$(CHECK_DIR)/layout_fbc_core.log) || status=1; \
	exit $$status

layout-targets-case:
	$(call expect_failure,layout_wide_channel,env LAYOUT_DEF=tests/cases/layout_wide_channel/layout.def \
	  SETTINGS=flow/fbc_core/settings.tcl MACRO_LEFS="$(MACRO_LEFS) $(PORT_CHECK_LEF)" $(LAYOUT_TARGETS))
	$(call expect_failure,layout_slvt_share,env LAYOUT_DEF=tests/cases/layout_slvt_share/layout.def \
	  SETTINGS=flow/fbc_port/settings.tcl $(LAYOUT_TARGETS))

# scan_en in shift from its port to every scan flop's and clock gate's SE pin, slow corner, routed parasitics.
# The partition's timing view has no check on scan_en, so the top's figure ends at the partitions' pins.
.PHONY: scan-enable-timing scan-enable-timing-case
SCAN_ENABLE_TIMING = sta -no_init -no_splash -threads 4 -exit scripts/scan_enable_timing.tcl
PORT_SCAN_ENABLE = LEVEL=fbc_port NETLIST=$(PORT_DIR)/final/fbc_port.v SPEF=$(PORT_DIR)/final/fbc_port.spef \
  LIBS="$(SLOW_LIBS) $(MACRO_LIBS)"
CORE_SCAN_ENABLE = LEVEL=fbc_core NETLIST=$(CORE_DIR)/final/fbc_core.v SPEF=$(CORE_DIR)/final/fbc_core.spef \
  LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(PORT_DIR)/final/fbc_port_slow.lib"
scan_enable_result = grep -E '^(fbc_|worst|setup|hold|partition|FAIL|PASS|Error)' $(1)

scan-enable-timing:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(PORT_SCAN_ENABLE) MODE_SDC=constraints/fbc_port_shift.sdc $(SCAN_ENABLE_TIMING) \
	  > $(CHECK_DIR)/scan_enable_fbc_port.log 2>&1 || status=1; \
	$(call scan_enable_result,$(CHECK_DIR)/scan_enable_fbc_port.log) || status=1; \
	$(CORE_SCAN_ENABLE) MODE_SDC=constraints/fbc_core_shift.sdc $(SCAN_ENABLE_TIMING) \
	  > $(CHECK_DIR)/scan_enable_fbc_core.log 2>&1 || status=1; \
	$(call scan_enable_result,$(CHECK_DIR)/scan_enable_fbc_core.log) || status=1; \
	exit $$status

scan-enable-timing-case:
	$(call expect_failure,scan_enable_held,env $(PORT_SCAN_ENABLE) \
	  MODE_SDC=tests/cases/scan_enable_held/constraints.sdc $(SCAN_ENABLE_TIMING))

# Flat timing of both levels, each partition instance with its own parasitics, beside the top timed with the
# partition's views. The defaults are the sign-off run's exports of the routed levels, corners SS and FF.
FLAT_CORE_NETLIST ?= build/signoff/fbc_core/layout/final.v
FLAT_PORT_NETLIST ?= build/signoff/fbc_port/layout/final.v
FLAT_CORE_SPEF ?= build/signoff/fbc_core/parasitics/%s.spef
FLAT_PORT_SPEF ?= build/signoff/fbc_port/parasitics/%s.spef
FLAT_PORT_LIBS ?= $(PORT_DIR)/final/fbc_port_slow.lib $(PORT_DIR)/final/fbc_port_fast.lib
FLAT_CLOCKS ?= propagated
FLAT_DIR ?= $(CHECK_DIR)/flat_timing
FLAT_MODES = func shift

flat_session = VIEW=$(1) MODE=$(2) MODE_SDC=constraints/fbc_core_$(2).sdc RESULT=$(FLAT_DIR)/$(1)_$(2).txt \
  CORE_NETLIST=$(FLAT_CORE_NETLIST) PORT_NETLIST=$(FLAT_PORT_NETLIST) CORE_SPEF=$(FLAT_CORE_SPEF) \
  PORT_SPEF=$(FLAT_PORT_SPEF) PORT_LIB_SLOW=$(word 1,$(FLAT_PORT_LIBS)) PORT_LIB_FAST=$(word 2,$(FLAT_PORT_LIBS)) \
  CLOCKS=$(FLAT_CLOCKS) sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }

define run_flat_timing
	@mkdir -p $(FLAT_DIR)
	$(foreach mode,$(FLAT_MODES),$(call flat_session,flat,$(mode)); $(call flat_session,abstract,$(mode));)
	python3 scripts/timing_compare.py $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/flat_$(mode).txt $(FLAT_DIR)/abstract_$(mode).txt)
endef

flat-timing:
	$(run_flat_timing)

flat-timing-case:
	$(call expect_failure,flat_port_spef_missing,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func \
	  FLAT_DIR=$(CHECK_DIR)/cases/flat_port_spef_missing FLAT_PORT_SPEF=tests/cases/flat_port_spef_missing/only_reset_net.spef)

# The routed top with its eight die PHYs and the host PHY attached, timed from the PHYs' clocks with the
# partition's views, a session per corner. The top's other ports are left out.
.PHONY: phy-timing phy-timing-case
PHY_TIMING_DIR ?= $(CHECK_DIR)/phy_timing
PHY_CORE_NETLIST ?= $(CORE_DIR)/final/fbc_core.v
PHY_CORE_SPEF ?= $(CORE_DIR)/final/fbc_core.spef
PHY_PORT_VIEWS ?= $(PORT_DIR)/final
PHY_CORNERS ?= SS FF
DIE_PHY_LIB ?= views/phy/die_phy.lib

phy_session = CORNER=$(1) CELL_LIBS="$(if $(filter SS,$(1)),$(SLOW_LIBS),$(FAST_LIBS))" \
  PORT_LIB=$(PHY_PORT_VIEWS)/fbc_port_$(if $(filter SS,$(1)),slow,fast).lib DIE_PHY_LIB=$(DIE_PHY_LIB) \
  HOST_PHY_LIB=views/phy/host_phy.lib DIE_PHY_VERILOG=views/phy/die_phy.v HOST_PHY_VERILOG=views/phy/host_phy.v \
  CORE_NETLIST=$(PHY_CORE_NETLIST) CORE_SPEF=$(PHY_CORE_SPEF) WORK_DIR=$(PHY_TIMING_DIR) RESULT=$(PHY_TIMING_DIR)/$(1).txt \
  sta -no_init -no_splash -threads 4 -exit scripts/phy_timing.tcl > $(PHY_TIMING_DIR)/$(1).log 2>&1
phy_result = grep -E '^(SS |FF |parasitics|core_clk|FAIL|phy timing)' $(PHY_TIMING_DIR)/$(1).log || tail -5 $(PHY_TIMING_DIR)/$(1).log

phy-timing:
	@mkdir -p $(PHY_TIMING_DIR)
	@status=0; \
	$(foreach corner,$(PHY_CORNERS),$(call phy_session,$(corner)) || status=1; $(call phy_result,$(corner));) \
	exit $$status

phy-timing-case:
	@mkdir -p $(CHECK_DIR)/cases/phy_timing_late_clock
	sed -f tests/cases/phy_timing_late_clock/late_clock.sed views/phy/die_phy.lib \
	  > $(CHECK_DIR)/cases/phy_timing_late_clock/die_phy.lib
	$(call expect_failure,phy_timing_late_clock,$(MAKE) --no-print-directory phy-timing PHY_CORNERS=SS \
	  PHY_TIMING_DIR=$(CHECK_DIR)/cases/phy_timing_late_clock DIE_PHY_LIB=$(CHECK_DIR)/cases/phy_timing_late_clock/die_phy.lib)

# a trial before routing: the placed netlists with estimated parasitics and ideal clocks
$(CHECK_DIR)/fbc_port_estimated.spef: $(PORT_CHECK_DEF)
	LAYOUT_DEF=$< SPEF=$@ $(OPENROAD_BATCH) scripts/estimate_parasitics.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(CHECK_DIR)/fbc_core_estimated.spef: $(CORE_CHECK_DEF)
	LAYOUT_DEF=$< SPEF=$@ MACRO_LEFS="$(MACRO_LEFS) $(PORT_CHECK_LEF)" MACRO_LIBS="$(MACRO_LIBS) $(VIEW_DIR)/fbc_port_slow.lib" \
	  $(OPENROAD_BATCH) scripts/estimate_parasitics.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# clock insertion at every register of the routed core, timed flat a corner a session, for the integration notes
CLOCK_INSERTION_DIR = $(CHECK_DIR)/clock_insertion
.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(CLOCK_INSERTION_DIR)
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs="$(SLOW_LIBS)";; TT) libs="$(TYPICAL_LIBS)";; FF) libs="$(FAST_LIBS)";; esac; \
	  CORNER=$$corner LIBS="$$libs $(MACRO_LIBS)" CORE_NETLIST=$(FLAT_CORE_NETLIST) PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	    CORE_SPEF=$(FLAT_CORE_SPEF) PORT_SPEF=$(FLAT_PORT_SPEF) \
	    sta -no_init -no_splash -threads 4 -exit scripts/clock_insertion.tcl > $(CLOCK_INSERTION_DIR)/$$corner.log 2>&1 || \
	    { tail -5 $(CLOCK_INSERTION_DIR)/$$corner.log; exit 1; }; \
	  grep -E '^(SS|TT|FF) ' $(CLOCK_INSERTION_DIR)/$$corner.log | grep -v 'partition [0-9] registers'; \
	done

# the station side's need on every spine pin of the routed top, slow corner for max and fast for min
SPINE_BUDGET_DIR = $(CHECK_DIR)/spine_budget
.PHONY: spine-budget
spine-budget:
	@mkdir -p $(SPINE_BUDGET_DIR)
	@for corner in slow fast; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  CORNER=$$corner LIBS="$$libs $(MACRO_LIBS)" CORE_FINAL=$(CORE_DIR)/final PORT_VIEWS=$(VIEW_DIR) \
	    sta -no_init -no_splash -threads 4 -exit scripts/spine_budget.tcl > $(SPINE_BUDGET_DIR)/$$corner.log 2>&1 || \
	    { tail -5 $(SPINE_BUDGET_DIR)/$$corner.log; exit 1; }; \
	  grep -E '^worst ' $(SPINE_BUDGET_DIR)/$$corner.log; \
	done

flat-timing-placed: FLAT_CLOCKS = ideal
flat-timing-placed: FLAT_DIR = $(CHECK_DIR)/flat_timing_placed
flat-timing-placed: FLAT_CORE_NETLIST = $(CHECK_DIR)/fbc_core.v
flat-timing-placed: FLAT_PORT_NETLIST = $(CHECK_DIR)/fbc_port.v
flat-timing-placed: FLAT_CORE_SPEF = $(CHECK_DIR)/fbc_core_estimated.spef
flat-timing-placed: FLAT_PORT_SPEF = $(CHECK_DIR)/fbc_port_estimated.spef
flat-timing-placed: FLAT_PORT_LIBS = $(VIEW_DIR)/fbc_port_slow.lib $(VIEW_DIR)/fbc_port_fast.lib
flat-timing-placed: $(CHECK_DIR)/fbc_port.v $(CHECK_DIR)/fbc_core.v $(CHECK_DIR)/fbc_port_estimated.spef \
                    $(CHECK_DIR)/fbc_core_estimated.spef
	$(run_flat_timing)

# the workload with one port streaming gives half the host bus rate, at the core clock of the release and at 1.2 GHz
.PHONY: bench-throughput-case
BENCH_CASE_DIR = $(CHECK_DIR)/cases/bench_one_port_stream
bench-throughput-case: scripts/bench_run.sh
	$(call expect_failure,bench_one_port_stream,$(SIM_ENV) scripts/bench_run.sh . rtl workload 8 \
	  $(BENCH_CASE_DIR)/period_1000 "+workload_ports=1 +period_ns=1.0")
	$(call expect_failure,bench_one_port_stream,$(SIM_ENV) scripts/bench_run.sh . rtl workload 8 \
	  $(BENCH_CASE_DIR)/period_0833 "+workload_ports=1 +period_ns=0.8333")
