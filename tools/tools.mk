# tool commands, the only place that names them
SIM          ?= poppy
SIM_RUN      ?= $(SIM) sim
SIM_VERILATE ?= $(SIM) verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck
