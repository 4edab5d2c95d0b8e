CLOSURE_DIR ?= build/closure
CLOSURE_LAYOUT ?= $(FLOW_DIR)/6_final.def
CLOSURE_VIEWS ?= $(FLOW_DIR)/views
CLOSURE_SPEF_DIR ?=
CLOSURE_SIGNOFF ?= $(if $(CLOSURE_SPEF_DIR),$(CLOSURE_SPEF_DIR)/../report.json)
CLOSURE_LABEL ?= $(CLOSURE_LAYOUT)
CLOSURE_THREADS ?= 4
CLOSURE_TIMEOUT ?= 1800
CLOSURE_FREE_GB ?= 10

# one session for each mode and corner, setup at SS and hold at FF
CLOSURE_SESSIONS := func_ss func_ff shift_ss shift_ff

# parasitics of a corner, the sign-off's own extraction when its folder is
# given and else the flow's, which serves both corners
closure_spef = $(if $(CLOSURE_SPEF_DIR),$(CLOSURE_SPEF_DIR)/$(1).spef,$(basename $(CLOSURE_LAYOUT)).spef)

# sequential libraries
# OpenSTA passes no rising edge through a clock gate whose clock arc keeps
# its condition once scan_en is held at 1, which leaves every gated register
# untimed in shift, so the run-time copies drop that condition
CLOSURE_LIBERTY := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,\
  $(CLOSURE_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CLOSURE_DIR)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	@! grep -q 'when : "(ENA)' $@.part || { echo "closure: $(notdir $<) keeps its clock-gate conditions"; exit 1; }
	@mv $@.part $@

.PHONY: closure

# the sessions run in OpenROAD, as the sign-off's timing does, because the
# router's timer counts an output delay from its reference register
# differently (13 ps apart at FF on the alarms)
# they run one after another, each after a wait for free memory, since a
# whole sign-off run beside them can take 36 GB
closure: $(CLOSURE_LIBERTY)
	@for file in $(CLOSURE_LAYOUT) $(call closure_spef,SS) $(call closure_spef,FF) \
	  $(foreach macro,$(MACROS),$(CLOSURE_VIEWS)/$(macro)_ss.lib $(CLOSURE_VIEWS)/$(macro)_ff.lib); do \
	  test -f $$file || { echo "closure: FAIL cannot read $$file"; exit 1; }; \
	done
	@for session in $(CLOSURE_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  until [ $$(free -g | awk '/^Mem:/ {print $$7}') -ge $(CLOSURE_FREE_GB) ]; do sleep 30; done; \
	  rm -rf $(CLOSURE_DIR)/$$session; \
	  echo "closure: $$session"; \
	  spef=$(call closure_spef,SS); test $$corner = ss || spef=$(call closure_spef,FF); \
	  earlier=; test $$session != shift_ff || earlier=$(CLOSURE_DIR)/func_ff/rows.tsv; \
	  CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner CLOSURE_SDC=constraints/txpm_$$mode.sdc \
	    CLOSURE_LAYOUT=$(CLOSURE_LAYOUT) CLOSURE_VIEWS=$(CLOSURE_VIEWS) CLOSURE_LIBERTY=$(CLOSURE_DIR)/liberty \
	    CLOSURE_SPEF=$$spef CLOSURE_HOLD_CELLS=$$earlier CLOSURE_OUTPUT=$(CLOSURE_DIR)/$$session \
	    timeout $(CLOSURE_TIMEOUT) $(OPENROAD) -threads $(CLOSURE_THREADS) -exit scripts/closure_paths.tcl \
	    > $(CLOSURE_DIR)/$$session.log 2>&1 \
	    || { tail -5 $(CLOSURE_DIR)/$$session.log; echo "closure: FAIL $$session ended early, see $(CLOSURE_DIR)/$$session.log"; exit 1; }; \
	done
	@python3 scripts/closure_report.py --label "$(CLOSURE_LABEL)" $(if $(CLOSURE_SIGNOFF),--signoff $(CLOSURE_SIGNOFF)) \
	  $(foreach session,$(CLOSURE_SESSIONS),$(CLOSURE_DIR)/$(session)) --macros $(MACROS) > $(CLOSURE_DIR)/closure.txt; \
	  status=$$?; cat $(CLOSURE_DIR)/closure.txt; exit $$status
