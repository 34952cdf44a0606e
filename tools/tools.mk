# synthesis, layout, simulation and equivalence commands

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

# synthesis: the script reads DESIGN_TOP, RTL_FILES, SDC_FILE, BLACKBOXES and OUT_DIR from the environment
SYNTH = THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# one layout session per stage script, OpenROAD's Tcl
PNR = THREADS=$(PNR_THREADS) laypnr -exit

# four-state simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck --config

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# a layout stage also fails when its log shows a constraint that matched no port, pin, cell, net or clock
PNR_LOG_GATE = ! grep -E '\[WARNING STA-03(49|51|61|63|66)\]'
