# tool commands, the only place that names them
SIM          ?= poppy
SIM_RUN      ?= $(SIM) sim
SIM_VERILATE ?= $(SIM) verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

# synthesis: settings come from the environment, see tools/synth.tcl
SYNTH_RUN    ?= $(SYNTH) tools/synth.tcl
SYNTH_REF    ?= $(SYNTH) ref

# place and route: the flow's make runs the router in place of openroad
PNR_EXE      ?= $(shell command -v $(PNR))
PNR_RUN      ?= $(PNR) -no_init -no_splash -exit
FLOW_MAKE    ?= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)

# the router's tree builder makes pin latencies, set before the tree, into skew
PNR_TREE_ARGS ?= -latency_as_skew

# setup repair after the tree rebuilds no cones of logic (with buffering
# skipped, rebuilding took 767 new cells where sizing closed the ends)
PNR_SETUP_ARGS ?= -skip_remap

# the router's timer uses an extraction only when told to, and its hold repair
# pads only the ends that miss the margin when told to (the ECO rounds)
PNR_EXTRACT_ARGS  ?= -for_timing
PNR_HOLD_AIM_ARGS ?= -hold_missed_only

# equivalence: writes its job file and runs the checker
EQUIV_RUN    ?= tools/equiv.sh

# a stage log of the router, checked for constraints that named nothing
FLOW_LOG_CHECK ?= tools/check_flow_log.sh

# simulator options of the unit benches
SIM_THREADS_FLAG   ?= --threads
SIM_THREADS        ?= $(SIM_THREADS_FLAG) 2
SIM_TOP_FLAG       ?= --top
SIM_SEED_FLAG      ?= --seed
SIM_TIMESCALE_FLAG ?= --timescale
SIM_RANDOM_STATE_FLAG ?= --two-state=random:
SIM_STATE_MODULE_FLAG ?= --two-state-module
SIM_RANDOM_START   ?= $(SIM_RANDOM_STATE_FLAG)4 $(SIM_STATE_MODULE_FLAG)
