include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
OPENROAD ?= openroad

TOP := txpm
FLOW_DIR ?= build/flow
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
FUNC_SDC := constraints/txpm_func.sdc
SHIFT_SDC := constraints/txpm_shift.sdc
MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64
VIEWS := $(foreach macro,$(MACROS),$(FLOW_DIR)/views/$(macro)_ss.lib $(FLOW_DIR)/views/$(macro)_ff.lib)
STAMPS := $(FLOW_DIR)/stamps

.PHONY: synth floorplan place ci-flow flow-check check-floorplan check-floorplan-case FORCE
.DELETE_ON_ERROR:
.SECONDARY:

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_3_scan_swap.odb
place: $(FLOW_DIR)/3_4_place_detail.odb
ci-flow: flow-check check-floorplan check-floorplan-case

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
stage_inputs = $(call stamp,flow/$(1).tcl $(SETUP)) $(STAMPS)/constraints.sha256 $(VIEWS)

define pnr
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(3)"
	@FLOW_INPUT=$(if $(2),$(FLOW_DIR)/$(2).odb) FLOW_NETLIST=$(FLOW_DIR)/1_synth.v FLOW_SDC=$(FUNC_SDC) \
	  FLOW_VIEWS=$(FLOW_DIR)/views FLOW_OUTPUT=$(FLOW_DIR)/$(3) \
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

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# checks of the placed design
# constraints that match nothing, unconstrained endpoints, illegal macros and
# unconnected supplies fail the flow
flow-check: $(FLOW_DIR)/3_2_scan_stitch.odb
	@FLOW_INPUT=$< FLOW_VIEWS=$(FLOW_DIR)/views FLOW_MODES="func $(FUNC_SDC) shift $(SHIFT_SDC)" \
	  $(PNR_RUN) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1; status=$$?; \
	  grep '^check:' $(FLOW_DIR)/checks.log; exit $$status

CHECK_DEF ?= $(FLOW_DIR)/3_2_scan_stitch.def
check_floorplan = CHECK_DEF=$(CHECK_DEF) CHECK_EDIT=$(1) $(OPENROAD) -exit scripts/check_floorplan.tcl

check-floorplan: $(CHECK_DEF)
	@$(call check_floorplan,) > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep '^check_floorplan:' $(FLOW_DIR)/check_floorplan.log || tail -20 $(FLOW_DIR)/check_floorplan.log; exit $$status

# the case moves one stream pin to the wrong edge, and the check must fail on it
check-floorplan-case: $(CHECK_DEF)
	@if $(call check_floorplan,tests/cases/floorplan_pin_wrong_edge.tcl) > $(FLOW_DIR)/check_case.log 2>&1; then \
	  echo "check-floorplan-case: the check passed a pin on the wrong edge"; exit 1; fi
	@grep -q 'FAIL.*m_axis_tvalid on west' $(FLOW_DIR)/check_case.log || { tail -20 $(FLOW_DIR)/check_case.log; exit 1; }
	@echo "check-floorplan-case: fails as it must"
