# synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# placement and routing
PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit

# hand-off timing models
VIEWS_HOOKS = tools/views_hooks.tcl

# chip-level trial
TRIAL_SYNTH_RUN = $(SYNTH) tools/trial_synth.tcl
TRIAL_HOOKS = tools/trial_hooks.tcl

# simulation
SIM ?= poppy
simulate_model = mkdir -p $(dir $(3)) && printf '%s\n' $(1) > $(3).f && $(SIM) sim -f $(3).f --top $(2) --seed 1
