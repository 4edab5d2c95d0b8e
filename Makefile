include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
OPENROAD ?= openroad
KLAYOUT ?= klayout

TOP := txpm
FLOW_DIR ?= build/flow
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := constraints/txpm_func.sdc
SHIFT_SDC := constraints/txpm_shift.sdc
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
VIEWS := $(foreach macro,$(MACROS),$(FLOW_DIR)/views/$(macro)_ss.lib $(FLOW_DIR)/views/$(macro)_ff.lib)
STAMPS := $(FLOW_DIR)/stamps

.PHONY: synth floorplan place cts route gds final image signoff ci-flow flow-check check-floorplan check-floorplan-case \
  check-floorplan-lockup-case check-floorplan-first-stage-case check-floorplan-lockup-first-stage-case \
  check-floorplan-pclk-end-case check-floorplan-final FORCE
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_3_scan_swap.odb
place: $(FLOW_DIR)/3_4_place_detail.odb
cts: $(FLOW_DIR)/4_1_cts.odb
route: $(FLOW_DIR)/5_2_route.odb
gds: $(FLOW_DIR)/6_final.gds
final: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final_report.log
image: $(FLOW_DIR)/layout_doc.png
ci-flow: flow-check check-floorplan check-floorplan-case check-floorplan-lockup-case check-floorplan-first-stage-case \
  check-floorplan-lockup-first-stage-case check-floorplan-pclk-end-case

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns only when what it reads has changed, not when it was merely touched
hash = @mkdir -p $(@D); sha256sum $(1) | cmp -s - $@ 2>/dev/null || sha256sum $(1) > $@

$(STAMPS)/rtl.sha256: FORCE
	$(call hash,$(RTL_FILES))

$(STAMPS)/constraints.sha256: FORCE
	$(call hash,$(wildcard constraints/*.sdc))

$(STAMPS)/%.sha256: % FORCE
	$(call hash,$<)

stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

# synthesis
$(FLOW_DIR)/1_synth.v: $(STAMPS)/rtl.sha256 $(STAMPS)/constraints.sha256 $(call stamp,tools/synth.tcl)
	@mkdir -p $(FLOW_DIR)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	TXPM_TOP=$(TOP) TXPM_FILES="$(RTL_FILES)" TXPM_SDC=$(FUNC_SDC) TXPM_NETLIST=$@ \
	  TXPM_REPORTS=$(FLOW_DIR)/synth TXPM_STAGES=$(FLOW_DIR)/synth/stages $(SYNTH_RUN) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@cat $(FLOW_DIR)/synth/synth_mix.txt

# memory views
# the memories have one typical view; each corner reads a copy under its own
# library name
$(FLOW_DIR)/views/%_ss.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ss)/' $< > $@

$(FLOW_DIR)/views/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ff)/' $< > $@

# layout stages
# each stage reads the database of the one before it and writes its own
# database, DEF and netlist; the next stage depends on the DEF's content
SETUP := flow/setup.tcl flow/settings.tcl
MODES := func $(FUNC_SDC) shift $(SHIFT_SDC)
stage_inputs = $(call stamp,flow/$(1).tcl $(SETUP)) $(STAMPS)/constraints.sha256 $(VIEWS)

define pnr
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(3)"
	@FLOW_INPUT=$(if $(2),$(FLOW_DIR)/$(2).odb) FLOW_NETLIST=$(FLOW_DIR)/1_synth.v FLOW_SDC=$(FUNC_SDC) \
	  FLOW_MODES="$(MODES)" FLOW_VIEWS=$(FLOW_DIR)/views FLOW_OUTPUT=$(FLOW_DIR)/$(3) $(4) \
	  $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(3).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/$(3).log; exit 1; }
endef

$(FLOW_DIR)/2_1_floorplan.odb: $(call stamp,$(FLOW_DIR)/1_synth.v) $(call stage_inputs,floorplan)
	$(call pnr,floorplan,,2_1_floorplan)

$(FLOW_DIR)/2_2_pdn.odb: $(call stamp,$(FLOW_DIR)/2_1_floorplan.def) $(call stage_inputs,pdn)
	$(call pnr,pdn,2_1_floorplan,2_2_pdn)

$(FLOW_DIR)/2_3_scan_swap.odb: $(call stamp,$(FLOW_DIR)/2_2_pdn.def) $(call stage_inputs,scan_swap)
	$(call pnr,scan_swap,2_2_pdn,2_3_scan_swap)

$(FLOW_DIR)/3_1_place_global.odb: $(call stamp,$(FLOW_DIR)/2_3_scan_swap.def) $(call stage_inputs,place_global)
	$(call pnr,place_global,2_3_scan_swap,3_1_place_global)

$(FLOW_DIR)/3_2_scan_stitch.odb: $(call stamp,$(FLOW_DIR)/3_1_place_global.def) $(call stage_inputs,scan_stitch)
	$(call pnr,scan_stitch,3_1_place_global,3_2_scan_stitch)

$(FLOW_DIR)/3_3_place_repair.odb: $(call stamp,$(FLOW_DIR)/3_2_scan_stitch.def) $(call stage_inputs,place_repair)
	$(call pnr,place_repair,3_2_scan_stitch,3_3_place_repair)

$(FLOW_DIR)/3_4_place_detail.odb: $(call stamp,$(FLOW_DIR)/3_3_place_repair.def) $(call stage_inputs,place_detail)
	$(call pnr,place_detail,3_3_place_repair,3_4_place_detail)

# clock tree, routing and fill
# from the tree on, stages read both modes and their own reports
timed_inputs = $(call stage_inputs,$(1)) $(call stamp,flow/reports.tcl)

$(FLOW_DIR)/4_1_cts.odb: $(call stamp,$(FLOW_DIR)/3_4_place_detail.def) $(call timed_inputs,cts)
	$(call pnr,cts,3_4_place_detail,4_1_cts)

$(FLOW_DIR)/5_1_grt.odb: $(call stamp,$(FLOW_DIR)/4_1_cts.def) $(call timed_inputs,global_route)
	$(call pnr,global_route,4_1_cts,5_1_grt)

$(FLOW_DIR)/5_2_route.odb: $(call stamp,$(FLOW_DIR)/5_1_grt.def) $(call timed_inputs,detail_route)
	$(call pnr,detail_route,5_1_grt,5_2_route)

$(FLOW_DIR)/5_3_fill.odb: $(call stamp,$(FLOW_DIR)/5_2_route.def) $(call stage_inputs,fill)
	$(call pnr,fill,5_2_route,5_3_fill)

# extraction
# the open extractor reads the DEF with the kit's cut resistances, as the
# sign-off's extraction does; the router's own extraction read hold about
# 1.4 ps more optimistic on the same layout
define extract
	@echo "flow: $(notdir $(2))"
	@EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2).part $(OPENROAD) -threads 4 -exit flow/extract.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
	@mv $(2).part $(2)
endef

# eco
# the routed layout is extracted in a session of its own, and the eco round
# repairs what that timing shows
$(FLOW_DIR)/5_4_extract.spef: $(call stamp,$(FLOW_DIR)/5_3_fill.def flow/extract.tcl flow/settings.tcl)
	$(call extract,$(FLOW_DIR)/5_3_fill.def,$@)

$(FLOW_DIR)/6_1_eco.odb: $(call stamp,$(FLOW_DIR)/5_3_fill.def $(FLOW_DIR)/5_4_extract.spef) $(call timed_inputs,eco)
	$(call pnr,eco,5_3_fill,6_1_eco,FLOW_PARASITICS=$(FLOW_DIR)/5_4_extract.spef)

# budget reference buffers, read in one open-timer session a corner
REFERENCE_STA ?= sta -threads 4 -exit
REFERENCES := $(foreach corner,ss ff,$(FLOW_DIR)/6_1_reference_$(corner).tsv)

$(REFERENCES): $(FLOW_DIR)/6_1_reference_%.tsv: $(call stamp,$(FLOW_DIR)/6_1_eco.def $(FLOW_DIR)/5_4_extract.spef \
  flow/reference.tcl flow/settings.tcl) $(STAMPS)/constraints.sha256 $(VIEWS)
	@REFERENCE_CORNER=$* REFERENCE_NETLIST=$(FLOW_DIR)/6_1_eco.v REFERENCE_SPEF=$(FLOW_DIR)/5_4_extract.spef \
	  REFERENCE_SDC=$(FUNC_SDC) FLOW_VIEWS=$(FLOW_DIR)/views REFERENCE_OUTPUT=$@.part \
	  $(REFERENCE_STA) flow/reference.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@mv $@.part $@

# final layout
$(FLOW_DIR)/6_final.odb: $(call stamp,$(FLOW_DIR)/6_1_eco.def $(REFERENCES)) $(call timed_inputs,final)
	$(call pnr,final,6_1_eco,6_final,FLOW_REFERENCES="$(REFERENCES)")

$(FLOW_DIR)/6_final.spef: $(call stamp,$(FLOW_DIR)/6_final.def flow/extract.tcl flow/settings.tcl)
	$(call extract,$(FLOW_DIR)/6_final.def,$@)

$(FLOW_DIR)/6_final_report.log: $(call stamp,$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef) $(call timed_inputs,report)
	$(call pnr,report,6_final,6_final_report,FLOW_PARASITICS=$(FLOW_DIR)/6_final.spef)
	@grep '^final: ' $@

# the memories have no drawn layout and stay empty cells, as black boxes
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/6_final.gds: $(call stamp,$(FLOW_DIR)/6_final.def flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP) -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty="fake.*" > $(FLOW_DIR)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(FLOW_DIR)/6_final_gds.log

$(FLOW_DIR)/layout_doc.png: $(call stamp,$(FLOW_DIR)/6_final.def flow/image.tcl flow/image_draw.py flow/palette.py)
	IMAGE_DEF=$(FLOW_DIR)/6_final.def IMAGE_FLOORPLAN=$(FLOW_DIR)/layout.tsv \
	  $(OPENROAD) -exit flow/image.tcl > $(FLOW_DIR)/layout.log 2>&1 || { tail -20 $(FLOW_DIR)/layout.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_FLOORPLAN=$(FLOW_DIR)/layout.tsv IMAGE_WIDTH=800 IMAGE_FILE=$(FLOW_DIR)/layout.png \
	  $(KLAYOUT) -z -nc -rx -r flow/image_draw.py >> $(FLOW_DIR)/layout.log 2>&1 || { tail -20 $(FLOW_DIR)/layout.log; exit 1; }
	$(KLAYOUT) -zz -r flow/palette.py -rd source=$(FLOW_DIR)/layout.png -rd target=$@

# sign-off
# every step runs even where an earlier one failed, and the run ends with the
# list of failed steps. The hand-off views come before the sign-off run, since
# it compares them with the committed ones; a sign-off run takes about 50
# minutes and up to 36 GB, so nothing else heavy should run beside it.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := layout views signoff trial own-checks power trial-flat

.PHONY: signoff $(SIGNOFF_STEPS:%=signoff-%)

signoff:
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$step"; \
	  $(MAKE) --no-print-directory signoff-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-layout: final image

signoff-views:
	$(MAKE) views FLOW_DIR=$(FLOW_DIR)

signoff-signoff:
	signoff run signoff/txpm.toml -D flow_dir=$(FLOW_DIR) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-trial:
	$(MAKE) trial trial-case FLOW_DIR=$(FLOW_DIR)

signoff-own-checks:
	$(MAKE) own-checks FLOW_DIR=$(FLOW_DIR)

signoff-power:
	$(MAKE) power-report FLOW_DIR=$(FLOW_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT)

signoff-trial-flat:
	$(MAKE) trial-flat FLOW_DIR=$(FLOW_DIR)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# checks of the placed design
# constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies fail the flow
flow-check: $(FLOW_DIR)/3_2_scan_stitch.odb
	@FLOW_INPUT=$< FLOW_VIEWS=$(FLOW_DIR)/views FLOW_MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
	  $(PNR_RUN) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1; status=$$?; \
	  grep '^check:' $(FLOW_DIR)/checks.log; exit $$status

CHECK_DEF ?= $(FLOW_DIR)/3_2_scan_stitch.def
CHECK_STAGE ?= floorplan
CHECK_LOG_DIR ?= $(FLOW_DIR)
check_floorplan = CHECK_DEF=$(or $(2),$(CHECK_DEF)) CHECK_STAGE=$(or $(3),$(CHECK_STAGE)) CHECK_EDIT=$(1) \
  $(OPENROAD) -exit scripts/check_floorplan.tcl

check-floorplan: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@$(call check_floorplan,) > $(CHECK_LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep '^check_floorplan:' $(CHECK_LOG_DIR)/check_floorplan.log || tail -20 $(CHECK_LOG_DIR)/check_floorplan.log; exit $$status

# the case moves one stream pin to the wrong edge, and the check must fail on it
check-floorplan-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@if $(call check_floorplan,tests/cases/floorplan_pin_wrong_edge.tcl) > $(CHECK_LOG_DIR)/check_case.log 2>&1; then \
	  echo "check-floorplan-case: the check passed a pin on the wrong edge"; exit 1; fi
	@grep -q 'FAIL.*m_axis_tvalid on west' $(CHECK_LOG_DIR)/check_case.log || { tail -20 $(CHECK_LOG_DIR)/check_case.log; exit 1; }
	@echo "check-floorplan-case: fails as it must"

# the chain cases must fail on their planted fault and on no other check
check-floorplan-lockup-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@if $(call check_floorplan,tests/cases/floorplan_lockup_removed.tcl) > $(CHECK_LOG_DIR)/check_lockup_case.log 2>&1; then \
	  echo "$@: the check passed a chain without its lockup latch"; exit 1; fi
	@grep -q 'FAIL.*chain [0-7]: no lockup latch between' $(CHECK_LOG_DIR)/check_lockup_case.log \
	  && grep -q '^check_floorplan: 1 failed' $(CHECK_LOG_DIR)/check_lockup_case.log \
	  || { grep '^check_floorplan: FAIL' $(CHECK_LOG_DIR)/check_lockup_case.log || tail -20 $(CHECK_LOG_DIR)/check_lockup_case.log; exit 1; }
	@echo "$@: fails as it must"

check-floorplan-first-stage-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@if $(call check_floorplan,tests/cases/floorplan_chain_ends_on_first_stage.tcl) > $(CHECK_LOG_DIR)/check_first_stage_case.log 2>&1; then \
	  echo "$@: the check passed a chain that ends on a first stage"; exit 1; fi
	@grep -q 'FAIL.*chain [0-7] ends on the first stage' $(CHECK_LOG_DIR)/check_first_stage_case.log \
	  && grep -q '^check_floorplan: 1 failed' $(CHECK_LOG_DIR)/check_first_stage_case.log \
	  || { grep '^check_floorplan: FAIL' $(CHECK_LOG_DIR)/check_first_stage_case.log || tail -20 $(CHECK_LOG_DIR)/check_first_stage_case.log; exit 1; }
	@echo "$@: fails as it must"

# a pclk flop moved to a chain's end also adds a change of clock tree with no
# lockup latch, so the case asks for its own failure, not for that one alone
check-floorplan-pclk-end-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@if $(call check_floorplan,tests/cases/floorplan_chain_ends_on_pclk.tcl) > $(CHECK_LOG_DIR)/check_pclk_end_case.log 2>&1; then \
	  echo "$@: the check passed a chain that ends on a pclk flop"; exit 1; fi
	@grep -q 'FAIL  every chain ends on a flop of the clk tree chain [0-7] ends on' $(CHECK_LOG_DIR)/check_pclk_end_case.log \
	  || { grep '^check_floorplan: FAIL' $(CHECK_LOG_DIR)/check_pclk_end_case.log || tail -20 $(CHECK_LOG_DIR)/check_pclk_end_case.log; exit 1; }
	@echo "$@: fails as it must"

check-floorplan-lockup-first-stage-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_LOG_DIR)
	@if $(call check_floorplan,tests/cases/floorplan_first_stage_before_lockup.tcl) > $(CHECK_LOG_DIR)/check_lockup_first_stage_case.log 2>&1; then \
	  echo "$@: the check passed a first stage ahead of a lockup latch"; exit 1; fi
	@grep -q 'FAIL.*chain [0-7]: the first stage .* feeds the lockup latch' $(CHECK_LOG_DIR)/check_lockup_first_stage_case.log \
	  && grep -q '^check_floorplan: 1 failed' $(CHECK_LOG_DIR)/check_lockup_first_stage_case.log \
	  || { grep '^check_floorplan: FAIL' $(CHECK_LOG_DIR)/check_lockup_first_stage_case.log || tail -20 $(CHECK_LOG_DIR)/check_lockup_first_stage_case.log; exit 1; }
	@echo "$@: fails as it must"

# the same checks on the final layout, where the chain order is the one that
# shifts; the script names what it leaves out at this stage
check-floorplan-final: $(FLOW_DIR)/6_final.def
	@mkdir -p $(CHECK_LOG_DIR)
	@$(call check_floorplan,,$<,final) > $(CHECK_LOG_DIR)/check_floorplan_final.log 2>&1; status=$$?; \
	  grep '^check_floorplan:' $(CHECK_LOG_DIR)/check_floorplan_final.log || tail -20 $(CHECK_LOG_DIR)/check_floorplan_final.log; \
	  if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status

# simulation
# the model's self-test and the testbench runs, outside the sign-off command
SIM_DIR ?= build/sim
BENCH_RUNS := workload rate reset transfer histogram lookahead lanes apb

.PHONY: model-test bench ci signoff-function

model-test:
	@mkdir -p $(SIM_DIR)
	$(call simulate_model,model/txpm_model_pkg.sv model/txpm_model_selftest.sv,txpm_model_selftest,$(SIM_DIR)/model) > $(SIM_DIR)/model.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/model.log; exit 1; }
	@grep -q '^SELFTEST PASS' $(SIM_DIR)/model.log || { tail -20 $(SIM_DIR)/model.log; exit 1; }
	@echo "model-test: SELFTEST PASS"

# landing checks
ci:
	CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) scripts/ci.sh

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# equivalence
include tools/equivalence.mk

.PHONY: equivalence
equivalence: $(FLOW_DIR)/3_2_scan_stitch.odb
	@$(call equivalence_run,$<,$(EQUIVALENCE_DIR),)

include scripts/own_checks.mk
include eco/eco.mk
include eco/own_checks.mk

# pin table of the integration notes
doc/integration_pins.rst: $(call stamp,$(FLOW_DIR)/6_final.def scripts/pin_table.py)
	python3 scripts/pin_table.py $(FLOW_DIR)/6_final.def $@

# windows that a sign-off run's DRC deck judged
DRC_RUNS ?= $(SIGNOFF_OUT)
.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FLOW_DIR)/6_final.def $(DRC_RUNS)

# hand-off views, closure and power reports
-include scripts/views.mk
-include scripts/closure.mk
-include scripts/hold_census.mk
-include scripts/power.mk
-include trial/trial.mk

# committed documents
# every target above writes under build/ alone; this one renews the committed
# picture and tables from the finished layout and sign-off run
.PHONY: docs
docs: image power-report doc/integration_pins.rst $(TRIAL_DIR)/trial_doc.png
	cp $(FLOW_DIR)/layout_doc.png doc/layout.png
	cp $(POWER_DIR)/tables.rst doc/power_tables.rst
	cp $(TRIAL_DIR)/trial_doc.png doc/trial.png
