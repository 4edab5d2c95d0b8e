# equivalence
EQUIVALENCE ?= eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL ?= 900
EQUIVALENCE_DIR ?= $(FLOW_DIR)/equivalence

# $(1) database, $(2) working folder, $(3) script that edits the netlist or nothing
equivalence_run = TXPM_TOP=$(TOP) TXPM_FILES="$(RTL_FILES)" TXPM_MACROS="$(MACROS)" \
  TXPM_ODB=$(1) TXPM_STAGES=$(FLOW_DIR)/synth/stages TXPM_WORK=$(2) TXPM_EDIT=$(3) \
  SYNTH=$(SYNTH) PNR=$(PNR) EQUIVALENCE=$(EQUIVALENCE) \
  EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL=$(EQUIVALENCE_WALL) \
  tools/equivalence.sh

# the case turns the inverter before m_axis_tvalid into a buffer, and the
# check must prove a difference there: no answer (exit 2) fails the case too
.PHONY: equivalence-case
equivalence-case: $(FLOW_DIR)/3_2_scan_stitch.odb
	@status=0; $(call equivalence_run,$<,$(EQUIVALENCE_DIR)_case,tests/cases/equivalence_output_inverted.tcl) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "equivalence-case: exit $$status where a difference (exit 1) was due"; exit 1; fi
	@grep -q 'differ at m_axis_tvalid' $(EQUIVALENCE_DIR)_case/report.json \
	  || { tail -5 $(EQUIVALENCE_DIR)_case/run.log; exit 1; }
	@echo "equivalence-case: fails as it must"
