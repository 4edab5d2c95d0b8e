CENSUS_LAYOUT ?= $(FLOW_DIR)/6_final.def
CENSUS_SPEF ?= $(basename $(CENSUS_LAYOUT)).spef
CENSUS_SYNTH ?= $(FLOW_DIR)/1_synth.v
CENSUS_VIEWS ?= $(FLOW_DIR)/views
CENSUS_DIR ?= build/hold-census
CENSUS_THREADS ?= 4
CENSUS_TIMEOUT ?= 1800
# the log of a change in metal, whose change table names the spares it uses
CENSUS_USED ?=
# half of release 1.1's census: 4,964 cells on its final layout (commit
# 0986b07), counted by this census with the flow's own extraction
HOLD_CENSUS_LIMIT ?= 2482

.PHONY: hold-census hold-census-case

# sequential libraries at FF, without the clock-gate condition that leaves
# the gated registers untimed in shift (see closure.mk)
CENSUS_LIBERTY := $(foreach vt,LVT SLVT,$(CENSUS_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

$(CENSUS_DIR)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.part
	@! grep -q 'when : "(ENA)' $@.part || { echo "hold-census: $(notdir $<) keeps its clock-gate conditions"; exit 1; }
	@mv $@.part $@

# one hold session at FF for each mode, then the report
# $(1) layout, $(2) parasitics, $(3) folder
define census_run
for file in $(1) $(2) $(CENSUS_SYNTH) $(foreach macro,$(MACROS),$(CENSUS_VIEWS)/$(macro)_ff.lib); do \
  test -f $$file || { echo "hold-census: FAIL cannot read $$file"; exit 1; }; \
done; \
mkdir -p $(3); \
for mode in func shift; do \
  rm -f $(3)/$$mode.tsv; \
  earlier=; test $$mode = func || earlier=$(3)/func.tsv; \
  echo "hold-census: $$mode at FF"; \
  CENSUS_MODE=$$mode CENSUS_SDC=constraints/txpm_$$mode.sdc CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) \
    CENSUS_SYNTH=$(CENSUS_SYNTH) CENSUS_VIEWS=$(CENSUS_VIEWS) CENSUS_LIBERTY=$(CENSUS_DIR)/liberty \
    CENSUS_EARLIER=$$earlier CENSUS_OUTPUT=$(3)/$$mode.tsv \
    timeout $(CENSUS_TIMEOUT) $(OPENROAD) -threads $(CENSUS_THREADS) -exit scripts/hold_census.tcl > $(3)/$$mode.log 2>&1; \
  status=$$?; \
  test $$status -ne 124 || { echo "hold-census: FAIL the $$mode session timed out after $(CENSUS_TIMEOUT) s"; exit 1; }; \
  test $$status -eq 0 || { tail -5 $(3)/$$mode.log; echo "hold-census: FAIL the $$mode session ended early, see $(3)/$$mode.log"; exit 1; }; \
done; \
python3 scripts/hold_census.py $(3)/func.tsv $(3)/shift.tsv --macros $(MACROS) --limit "$(HOLD_CENSUS_LIMIT)" \
  --cells $(3)/cells.tsv $(if $(CENSUS_USED),--used $(CENSUS_USED)) > $(3)/census.txt; \
status=$$?; cat $(3)/census.txt; exit $$status
endef

hold-census: $(CENSUS_LIBERTY)
	@$(call census_run,$(CENSUS_LAYOUT),$(CENSUS_SPEF),$(CENSUS_DIR))

# the case plants delay cells under names that synthesis could have given
# on scan links of a copy of the layout, enough to pass the limit by one
# cell, and counts from the census of the unedited layout in CENSUS_DIR,
# which it runs first when that is missing or older than the layout; only
# the delay cells and latches of that census set the number, because an
# added buffer can stop counting once a planted cell lengthens its path
CENSUS_CASE_DIR := $(CENSUS_DIR)/case

hold-census-case: $(CENSUS_LIBERTY)
	@test -n "$(HOLD_CENSUS_LIMIT)" || { echo "$@: FAIL no limit set"; exit 1; }
	@test $(CENSUS_DIR)/cells.tsv -nt $(CENSUS_LAYOUT) && grep -qxF 'layout: $(CENSUS_LAYOUT)' $(CENSUS_DIR)/census.txt \
	  || $(MAKE) --no-print-directory hold-census || true
	@grep -qxF 'layout: $(CENSUS_LAYOUT)' $(CENSUS_DIR)/census.txt 2>/dev/null && test -f $(CENSUS_DIR)/cells.tsv \
	  || { echo "$@: FAIL no census of $(CENSUS_LAYOUT) to count from"; exit 1; }
	@mkdir -p $(CENSUS_CASE_DIR)
	@total=$$(awk -F '\t' 'NR > 1 && ($$4 == "delay cell" || $$4 == "lockup latch")' $(CENSUS_DIR)/cells.tsv | wc -l); \
	  planted=$$(($(HOLD_CENSUS_LIMIT) + 1 - total)); test $$planted -ge 1 || planted=1; \
	  echo "$@: $$total delay cells and latches in the census of the layout, limit $(HOLD_CENSUS_LIMIT), delay cells to plant: $$planted"; \
	  CASE_LAYOUT=$(CENSUS_LAYOUT) CASE_OUTPUT=$(CENSUS_CASE_DIR)/renamed.def CASE_NAMES=$(CENSUS_CASE_DIR)/planted.txt \
	  CASE_COUNT=$$planted $(OPENROAD) -threads $(CENSUS_THREADS) -exit tests/cases/hold_census_renamed_cells.tcl > $(CENSUS_CASE_DIR)/edit.log 2>&1 \
	  || { tail -5 $(CENSUS_CASE_DIR)/edit.log; echo "$@: FAIL cannot plant the cells"; exit 1; }
	@$(call expect_failure,( $(call census_run,$(CENSUS_CASE_DIR)/renamed.def,$(CENSUS_SPEF),$(CENSUS_CASE_DIR)) ),\
	  $(CENSUS_CASE_DIR).log,'hold-census: FAIL .* over the limit')
	@missing=0; while read name; do \
	  awk -F '\t' -v name="$$name" '$$1 == name && $$4 == "delay cell" {found = 1} END {exit !found}' \
	    $(CENSUS_CASE_DIR)/cells.tsv || { echo "$@: $$name is not counted"; missing=$$((missing + 1)); }; \
	done < $(CENSUS_CASE_DIR)/planted.txt; \
	test $$missing -eq 0 || { echo "$@: FAIL $$missing planted cells not counted"; exit 1; }; \
	echo "$@: PASS every planted cell counted as a delay cell ($$(wc -l < $(CENSUS_CASE_DIR)/planted.txt))"
