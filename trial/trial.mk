# chip-level trial
# a column of instances with their neighbours, placed, routed and timed from
# the committed views alone
TRIAL_DIR ?= build/trial
TRIAL_INSTANCES ?= 4
TRIAL_VIEWS ?= views
TRIAL_LEF ?= $(TRIAL_VIEWS)/txpm.lef
TRIAL_TIMEOUT ?= 900
TRIAL_STA ?= sta -threads 4 -exit
TRIAL_RTL := trial/txpm_trial_bank.sv trial/txpm_trial_apb.sv trial/txpm_trial_scan_fanout.sv trial/txpm_trial.sv
TRIAL_SYNTH := $(TRIAL_DIR)/synth-$(TRIAL_INSTANCES)/txpm_trial.v
TRIAL_MACROS := $(TRIAL_DIR)/macros
TRIAL_MACRO_VIEWS := $(foreach macro,$(MACROS),$(TRIAL_MACROS)/$(macro)_ss.lib $(TRIAL_MACROS)/$(macro)_ff.lib)

.PHONY: trial trial-case trial-flat

# synthesis of the top around the block's model
$(TRIAL_SYNTH): $(TRIAL_RTL) trial/txpm_trial_func.sdc $(TRIAL_VIEWS)/txpm_ss.lib tools/trial_synth.tcl
	@mkdir -p $(@D)
	TRIAL_FILES="$(TRIAL_RTL)" TRIAL_INSTANCES=$(TRIAL_INSTANCES) TRIAL_SDC=trial/txpm_trial_func.sdc \
	  TRIAL_MODEL=$(TRIAL_VIEWS)/txpm_ss.lib TRIAL_NETLIST=$@.part TRIAL_REPORTS=$(@D) \
	  timeout $(TRIAL_TIMEOUT) $(TRIAL_SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@mv $@.part $@

# the memories' derates in the block's constraints name their cells
$(TRIAL_MACROS)/%_ss.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ss)/' $< > $@

$(TRIAL_MACROS)/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ff)/' $< > $@

# one session, its log beside its output; $(1) folder, $(2) name, $(3) environment, $(4) command
define trial_session
	start=$$(date +%s); $(3) timeout $(TRIAL_TIMEOUT) $(4) > $(1)/$(2).log 2>&1 \
	  || { tail -20 $(1)/$(2).log; echo "trial: $(2) failed, see $(1)/$(2).log"; exit 1; }; \
	  echo "trial: $(2) in $$(($$(date +%s) - start)) s"
endef

# layout, timing of the top in each mode and corner, the model alone, and the
# judgement; $(1) folder, $(2) LEF, $(3) what follows the judgement
define trial_run
	@rm -rf $(1) && mkdir -p $(1)
	@$(call trial_session,$(1),layout,TRIAL_INSTANCES=$(TRIAL_INSTANCES) TRIAL_OUTPUT=$(1)/txpm_trial TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_HOOKS=$(TRIAL_HOOKS) \
	  TRIAL_LEF=$(2) TRIAL_NETLIST=$(TRIAL_SYNTH) TRIAL_SDC=trial/txpm_trial_func.sdc,$(PNR_RUN) trial/layout.tcl)
	@for corner in ss ff; do for mode in func shift; do \
	  $(call trial_session,$(1),top_$${mode}_$$corner,TRIAL_CORNER=$$corner TRIAL_MODE=$$mode \
	    TRIAL_SDC=trial/txpm_trial_$$mode.sdc TRIAL_NETLIST=$(1)/txpm_trial.v TRIAL_SPEF=$(1)/txpm_trial.spef \
	    TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_OUTPUT=$(1)/top_$${mode}_$$corner.tsv,$(TRIAL_STA) trial/timing.tcl); done; done
	@python3 -B trial/trial_report.py wrapper $(TRIAL_VIEWS)/txpm_ss.lib $(1)/txpm_model.v
	@for corner in ss ff; do \
	  $(call trial_session,$(1),model_$$corner,CHECK_RUN=model CHECK_CORNER=$$corner CHECK_MODEL=$(TRIAL_VIEWS)/txpm_$$corner.lib \
	    CHECK_MACROS=$(TRIAL_MACROS) CHECK_NETLIST=$(1)/txpm_model.v CHECK_TOP=txpm_top CHECK_SDC=$(FUNC_SDC) \
	    CHECK_OUTPUT=$(1)/model_$$corner.tsv,$(TRIAL_STA) scripts/check_views.tcl); done
	@python3 -B trial/trial_report.py report --work $(1) --settings trial/settings.tcl $(3)
endef

trial: $(TRIAL_SYNTH) $(TRIAL_MACRO_VIEWS)
	$(call trial_run,$(TRIAL_DIR)/run,$(TRIAL_LEF))

# the case moves one stream pin off the die's edge into the obstruction, and
# the trial must fail on that pin alone, at every instance
TRIAL_CASE := $(TRIAL_DIR)-case

trial-case: $(TRIAL_SYNTH) $(TRIAL_MACRO_VIEWS)
	@mkdir -p $(TRIAL_CASE)
	@python3 -B tests/cases/trial_pin_off_edge.py $(TRIAL_LEF) $(TRIAL_CASE)/txpm.lef
	$(call trial_run,$(TRIAL_CASE)/run,$(TRIAL_CASE)/txpm.lef,> $(TRIAL_CASE)/report.log; \
	  status=$$?; grep '^trial: FAIL' $(TRIAL_CASE)/report.log; \
	  if [ $$status -eq 0 ]; then echo "$@: FAIL the trial passed a pin off the edge"; exit 1; fi)
	@grep -q '^trial: FAIL u_txpm_0/s_axis_tvalid is not reached' $(TRIAL_CASE)/report.log \
	  && ! grep '^trial: FAIL' $(TRIAL_CASE)/report.log | grep -v -e 's_axis_tvalid is not reached' \
	    -e '^trial: FAIL [0-9]* faults' \
	  || { echo "$@: FAIL the trial failed, but not on the moved pin alone"; exit 1; }
	@echo "$@: PASS the trial fails on the pin off the edge"

# the routed top timed once more in mode func with each instance flat, from
# the block's final netlist and extraction, against the Liberty-based timing
# of the same layout; it needs the views of make views and the layout of
# make trial, and both must come from the layout of the committed views. Both
# sides are timed in the router's timer, which joins each instance's
# extraction to the top's at the instance pins: the open timer left those
# nets partly unannotated and read the flat top up to 100 ps off the models
# on the same layout
TRIAL_BLOCK_NETLIST ?= $(VIEWS_DIR)/txpm.v
TRIAL_BLOCK_SPEF ?= $(VIEWS_DIR)/txpm.spef

trial-flat: $(TRIAL_MACRO_VIEWS)
	@for file in $(TRIAL_BLOCK_NETLIST) $(TRIAL_BLOCK_SPEF) $(TRIAL_DIR)/run/txpm_trial.v $(TRIAL_DIR)/run/txpm_trial.spef; do \
	  test -s $$file || { echo "trial-flat: FAIL $$file is missing"; exit 1; }; done
	@for corner in ss ff; do for mode in func; do \
	  $(call trial_session,$(TRIAL_DIR)/run,model_in_router_$${mode}_$$corner,TRIAL_CORNER=$$corner TRIAL_MODE=$$mode \
	    TRIAL_SDC=trial/txpm_trial_$$mode.sdc TRIAL_NETLIST=$(TRIAL_DIR)/run/txpm_trial.v \
	    TRIAL_SPEF=$(TRIAL_DIR)/run/txpm_trial.spef TRIAL_VIEWS=$(TRIAL_VIEWS) \
	    TRIAL_HOOKS=$(TRIAL_HOOKS) TRIAL_OUTPUT=$(TRIAL_DIR)/run/model_in_router_$${mode}_$$corner.tsv,$(PNR_RUN) trial/timing.tcl); \
	  $(call trial_session,$(TRIAL_DIR)/run,flat_$${mode}_$$corner,TRIAL_CORNER=$$corner TRIAL_MODE=$$mode \
	    TRIAL_SDC=trial/txpm_trial_$$mode.sdc TRIAL_NETLIST=$(TRIAL_DIR)/run/txpm_trial.v \
	    TRIAL_SPEF=$(TRIAL_DIR)/run/txpm_trial.spef TRIAL_MACROS=$(TRIAL_MACROS) \
	    TRIAL_BLOCK_NETLIST=$(TRIAL_BLOCK_NETLIST) TRIAL_BLOCK_SPEF=$(TRIAL_BLOCK_SPEF) \
	    TRIAL_HOOKS=$(TRIAL_HOOKS) TRIAL_OUTPUT=$(TRIAL_DIR)/run/flat_$${mode}_$$corner.tsv,$(PNR_RUN) trial/timing.tcl); done; done
	@python3 -B trial/trial_report.py report --work $(TRIAL_DIR)/run --settings trial/settings.tcl --flat

# picture of the trial's layout
$(TRIAL_DIR)/trial_doc.png: $(TRIAL_DIR)/run/txpm_trial.def trial/image.tcl trial/image_draw.py
	@mkdir -p $(TRIAL_DIR)/image
	IMAGE_LEF=$(TRIAL_LEF) IMAGE_DEF=$< IMAGE_LISTING=$(TRIAL_DIR)/image/trial.tsv \
	  $(OPENROAD) -exit trial/image.tcl > $(TRIAL_DIR)/image/image.log 2>&1 || { tail -20 $(TRIAL_DIR)/image/image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_LISTING=$(TRIAL_DIR)/image/trial.tsv IMAGE_WIDTH=360 \
	  IMAGE_FILE=$(TRIAL_DIR)/image/trial.png $(KLAYOUT) -zz -r trial/image_draw.py
	$(KLAYOUT) -zz -r flow/palette.py -rd source=$(TRIAL_DIR)/image/trial.png -rd target=$@
