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

# for the equivalence check in EQUIV_DIR: the reference, less the outputs that only the netlist has, and
# the synthesis again with its inner stages kept as the check's hints; equiv.py fills the job and runs it
EQUIV_REF = $(SYNTH) ref --top $(DESIGN) -G OT_ENTRIES=$(OT_ENTRIES) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
            $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v
EQUIV_SYNTH = $(SYNTH) tools/equiv.tcl
EQUIV_JOB = python3 tools/equiv.py --template tools/equiv.yaml --liberty $(SLOW_LIBS) $(MACRO_LIBS) --run "$(EQUIV)"
