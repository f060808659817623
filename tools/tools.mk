# Synthesis runs in gatesyn, floorplan and placement in laypnr. The versions
# go into every stage's content stamp, so a new release reruns the stages.

SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr --version 2>&1)

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
FLOW_HOOKS = tools/hooks
