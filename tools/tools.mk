# synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# placement and routing
PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -threads $(PNR_THREADS) -exit
