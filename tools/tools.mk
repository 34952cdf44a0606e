# synthesis, layout, simulation and equivalence commands

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQUIV_THREADS ?= 4

# commands that the flow needs on the machine
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# synthesis: the script reads DESIGN_TOP, RTL_FILES, SDC_FILE, BLACKBOXES, DEFINES and OUT_DIR from the environment
SYNTH = THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# one layout session per stage script, OpenROAD's Tcl
PNR = THREADS=$(PNR_THREADS) laypnr -exit

# four-state simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck --config

# the job in folder $(1), run where it lies, since the checker refuses a path through a symbolic link
equiv_run = cd "$$(realpath $(1))" && $(EQUIV) job.yaml > run.log 2>&1; status=$$?; \
            grep -i -E 'verdict|error|refused' run.log; exit $$status

# equivalence reference of top $(1) in file $(2), without the outputs $(3), from the sources $(4)
equiv_reference = gatesyn ref --threads $(EQUIV_THREADS) --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
                  $(addprefix --remove-port ,$(3)) --findings $(2).findings -o $(2) $(4)

# a copy of a netlist in which the output $(1) is a plain wire, as in the reference
without_output = sed -E -e '/^module /,/\);/{/^[[:space:]]*$(1),?$$/d}' \
                 -e 's/^([[:space:]]*)output ((\[[0-9]+:0\] )?$(1);)/\1wire \2/'

# job for top $(1) on the clocks $(2), written to $(3)
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call quoted_list,$(2))|" \
                -e "s|@LIBERTY@|$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
                tools/equiv_job.yaml > $(3)

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# a layout stage also fails when its log shows a constraint, filter or object list that matched nothing
PNR_LOG_GATE = ! grep -E '\[WARNING STA-(03(49|51|61|63|66)|047[1-3]|3486|9730)\]'

# simulator for the own checks' benches: cell timing checks off, ending in the option that takes the top's name
SIM_BENCH = $(SIM) -nospecify --top
