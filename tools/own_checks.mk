# simulator for the project's own checks; {files} is a file list and {top}
# the bench's top module
OWN_SIM ?= poppy sim --threads 4 -f {files} --top {top}
OWN_SIM_GATES ?= $(OWN_SIM) -nospecify

# a start from random register values in the design, seed $(1)
own_sim_random_start = --two-state=random:$(1) --two-state-module txpm

# activity of the design during a run, as SAIF: {saif} is the file, {scope}
# the design's instance and {from_ps} the time from which toggles count, in ps
OWN_SIM_ACTIVITY ?= --activity {saif} --activity-scope {scope} --activity-from {from_ps}
