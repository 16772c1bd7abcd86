# synthesis, by the Tcl script beside this file; its settings come from the environment
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# place and route, which runs OpenROAD's commands and Tcl
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# four-state simulation; the sources and plusargs follow
SIM = poppy sim
SIM_TOP ?= smlc_tb
SIM_SEED ?= 1
SIM_RUN = $(SIM) --top $(SIM_TOP) --seed $(SIM_SEED)

# equivalence check; a job file follows
EQUIV = eqcheck --config
