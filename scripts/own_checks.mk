include tools/own_checks.mk

OWN_DIR ?= build/own-checks
OWN_LAYOUT ?= $(lastword $(sort $(wildcard $(FLOW_DIR)/[3-6]_*.odb)))
OWN_NETLIST ?= $(basename $(OWN_LAYOUT)).v
# the chain record of the final order, written by the clock-tree stage
OWN_CHAINS ?= $(FLOW_DIR)/4_1_cts.chains
OWN_SYNTH ?= $(FLOW_DIR)/1_synth.v
OWN_TIMEOUT ?= 900

OWN_CHECKS := scan-shift reset-x reset-x-netlist slvt-share sidechain-depth lookahead-planted copy-order clock-tree \
  smoother-slack scan-enable check-views check-floorplan-final lane-figures hold-census spare-cells
OWN_CASES := scan-shift-case reset-x-case macro-enable-case slvt-share-case sidechain-depth-case lookahead-planted-case \
  copy-order-case clock-tree-case smoother-slack-case scan-enable-case check-views-case lane-figures-case hold-census-case \
  spare-cells-case

.PHONY: own-checks spare-table $(OWN_CHECKS) $(OWN_CASES)

# every check and case runs, one at a time, and the summary counts them
own-checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS) $(OWN_CASES); do \
	  if $(MAKE) --no-print-directory $$target OWN_LAYOUT=$(OWN_LAYOUT); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$target failed"; fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a case passes when its check fails and says why
expect_failure = mkdir -p $(dir $(2)); \
	if $(1) > $(2) 2>&1; then cat $(2); echo "$@: FAIL the check passed a bad input"; exit 1; fi; \
	cat $(2); \
	grep -q $(3) $(2) || { echo "$@: FAIL the check failed, but not on the planted fault"; exit 1; }; \
	echo "$@: PASS the check fails on the bad input"

# scan shift through every chain
scan_shift = python3 scripts/scan_shift.py --chains $(OWN_CHAINS) --bench tests/scan/txpm_scan_tb.sv \
	--simulator "$(OWN_SIM_GATES)" --timeout $(OWN_TIMEOUT)

scan-shift:
	@$(scan_shift) --netlist $(OWN_NETLIST) --work $(OWN_DIR)/scan-shift

scan-shift-case:
	@mkdir -p $(OWN_DIR)/scan-shift-case
	@python3 tests/cases/scan_links_swapped.py $(OWN_NETLIST) $(OWN_CHAINS) $(OWN_DIR)/scan-shift-case/swapped.v
	@$(call expect_failure,$(scan_shift) --netlist $(OWN_DIR)/scan-shift-case/swapped.v \
	  --work $(OWN_DIR)/scan-shift-case,$(OWN_DIR)/scan-shift-case.log,'chain 5: FAIL')

# a copy of the checkout (design.json and rtl/) whose RTL the benches take in
# place of the checkout's own
OWN_SOURCE ?=
own_source = $(if $(OWN_SOURCE),--source $(OWN_SOURCE))

# control outputs after the shortest resets
reset_bench = python3 scripts/sim_bench.py --bench tests/reset/txpm_reset_tb.sv --top txpm_reset_tb --timeout $(OWN_TIMEOUT) \
	$(own_source)
RESET_CASE_PATCH ?= tests/cases/reset_alarm_unreset.patch
reset_starts = $(foreach seed,1 2 3 4,"--run=R1-start$(seed)=+case=R1 $(call own_sim_random_start,$(seed))")

reset-x:
	@$(reset_bench) --name $@ --simulator "$(OWN_SIM)" --work $(OWN_DIR)/$@ \
	  --run=R1=+case=R1 --run=R2=+case=R2 --run=R3=+case=R3 --run=R4=+case=R4 $(reset_starts)

reset-x-netlist:
	@$(reset_bench) --name $@ --simulator "$(OWN_SIM_GATES)" --work $(OWN_DIR)/$@ --netlist $(OWN_SYNTH) \
	  --run=R1=+case=R1 --run=R2=+case=R2 --run=R3=+case=R3 --run=R4=+case=R4

reset-x-case:
	@$(call expect_failure,$(reset_bench) --name reset-x --simulator "$(OWN_SIM)" --work $(OWN_DIR)/$@ \
	  --patch $(RESET_CASE_PATCH) --run=R1=+case=R1 $(reset_starts),$(OWN_DIR)/$@.log,'alarm_overpower [01]*1')

# the same bench holds every memory enable low in a core reset; the case
# leaves the delay line's read enable on
macro-enable-case:
	@$(call expect_failure,$(reset_bench) --name reset-x --simulator "$(OWN_SIM)" --work $(OWN_DIR)/$@ \
	  --patch tests/cases/delay_read_in_reset.patch --run=R1=+case=R1,$(OWN_DIR)/$@.log,'memory enables high in a core reset')

# threshold voltage mix
slvt-share:
	@python3 scripts/vt_mix.py $(OWN_NETLIST)

slvt-share-case:
	@$(call expect_failure,python3 scripts/vt_mix.py tests/cases/slvt_heavy.v,$(OWN_DIR)/$@.log,'SLVT 50.0%')

# side-chain depth
sidechain_bench = python3 scripts/sim_bench.py --name sidechain-depth --bench tests/sidechain/txpm_sidechain_tb.sv \
	--top txpm_sidechain_tb --simulator "$(OWN_SIM)" --timeout $(OWN_TIMEOUT) $(own_source)

sidechain-depth:
	@$(sidechain_bench) --work $(OWN_DIR)/$@

sidechain-depth-case:
	@$(call expect_failure,$(sidechain_bench) --work $(OWN_DIR)/$@ --patch tests/cases/sidechain_extra_stage.patch,\
	  $(OWN_DIR)/$@.log,'depth of lanes 0 to 3: 21 21 21 21')

# look-ahead minimum beside a copy with a planted change, on the same stimulus
# the copy is renamed, so that both modules stand in one simulation
lookahead_rtl = $(or $(OWN_SOURCE),.)/rtl/txpm_lookahead_min.sv
lookahead_runs = $(foreach seed,1 2 3 4,--run=seed$(seed)=+seed=$(seed))

lookahead_pair = rm -rf $(1)/source $(1)/planted && mkdir -p $(1)/source/rtl $(1)/planted/rtl && \
	cp $(lookahead_rtl) $(1)/source/rtl/ && cp $(lookahead_rtl) $(1)/planted/rtl/ && \
	patch -p1 --batch --quiet -d $(1)/planted < $(2) && \
	sed 's/^module txpm_lookahead_min\b/module txpm_lookahead_min_planted/' $(1)/planted/rtl/txpm_lookahead_min.sv \
	  > $(1)/source/rtl/txpm_lookahead_min_planted.sv && \
	grep -q '^module txpm_lookahead_min_planted\b' $(1)/source/rtl/txpm_lookahead_min_planted.sv && \
	echo '{"files": ["rtl/txpm_lookahead_min.sv", "rtl/txpm_lookahead_min_planted.sv"]}' > $(1)/source/design.json \
	|| { echo "lookahead-planted: FAIL cannot run, no planted copy from $(2)"; exit 1; }

lookahead_bench = python3 scripts/sim_bench.py --name lookahead-planted --bench tests/lookahead/txpm_lookahead_min_tb.sv \
	--top txpm_lookahead_min_tb --simulator "$(OWN_SIM)" --timeout $(OWN_TIMEOUT) --work $(1) --source $(1)/source \
	$(lookahead_runs)

lookahead-planted:
	@$(call lookahead_pair,$(OWN_DIR)/$@,tests/cases/lookahead_min_part_unreset.patch)
	@$(call lookahead_bench,$(OWN_DIR)/$@)

# call splits its arguments at commas, so the pattern stands in a variable
lookahead_case_failure = 'minimum differs in cycle [0-9]*, .*: 0, planted copy -[0-9]'

lookahead-planted-case:
	@$(call lookahead_pair,$(OWN_DIR)/$@,tests/cases/lookahead_min_active_set.patch)
	@$(call expect_failure,$(call lookahead_bench,$(OWN_DIR)/$@),$(OWN_DIR)/$@.log,$(lookahead_case_failure))

# register writes through the configuration copy, with a crossing model in
# place of every synchronizer; one run has ideal crossings
copy_runs = "--run=ideal=+seed=1 +ideal" $(foreach seed,1 2 3 4 5 6 7 8,--run=seed$(seed)=+seed=$(seed))
copy_bench = python3 scripts/copy_order.py --name copy-order --bench tests/copy/txpm_copy_tb.sv --top txpm_copy_tb \
	--crossing tests/copy/txpm_sync_crossing.sv --simulator "$(OWN_SIM)" --timeout $(OWN_TIMEOUT) $(own_source) \
	$(copy_runs)

copy-order:
	@$(copy_bench) --work $(OWN_DIR)/$@

copy-order-case:
	@$(call expect_failure,$(copy_bench) --work $(OWN_DIR)/$@ --patch tests/cases/copy_folded_writes.patch,\
	  $(OWN_DIR)/$@.log,'write [0-9]* (.*) never loaded')

# clock tree, utilization and smoother slack, from one session for each mode
# and corner; the memories' typical views stand in at every corner
OWN_SCENES := func_ss func_tt func_ff shift_ss shift_tt shift_ff
OWN_VIEWS := $(foreach macro,$(MACROS),$(foreach corner,ss tt ff,$(OWN_DIR)/views/$(macro)_$(corner).lib))
layout_name = $(notdir $(basename $(OWN_LAYOUT)))
rows_in = $(foreach scene,$(OWN_SCENES),$(OWN_DIR)/$(1)/$(scene).tsv)
clock_report = python3 scripts/clock_report.py $(1) $(call rows_in,$(2)) --label $(layout_name)

$(OWN_DIR)/views/%_ss.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ss)/' $< > $@

$(OWN_DIR)/views/%_tt.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_tt)/' $< > $@

$(OWN_DIR)/views/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ff)/' $< > $@

ROWS := $(call rows_in,clock/$(layout_name))
CLOCK_CASE_ROWS := $(call rows_in,clock-tree-case/$(layout_name))
SMOOTHER_CASE_ROWS := $(call rows_in,smoother-slack-case/$(layout_name))
SCAN_CASE_ROWS := $(call rows_in,scan-enable-case/$(layout_name))
$(CLOCK_CASE_ROWS): OWN_EDIT = tests/cases/clock_port_register_late.tcl
$(SMOOTHER_CASE_ROWS): OWN_EDIT = tests/cases/smoother_slow_loop.tcl
$(SCAN_CASE_ROWS): OWN_EDIT = tests/cases/scan_enable_one_net.tcl

$(ROWS) $(CLOCK_CASE_ROWS) $(SMOOTHER_CASE_ROWS) $(SCAN_CASE_ROWS): $(OWN_LAYOUT) scripts/clock_tree.tcl constraints/txpm_func.sdc \
  constraints/txpm_shift.sdc constraints/txpm_common.sdc flow/settings.tcl $(OWN_VIEWS)
	@test -n "$(OWN_LAYOUT)" || { echo "$(notdir $@): no layout database under $(FLOW_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@scene=$(basename $(notdir $@)); \
	OWN_INPUT=$(OWN_LAYOUT) OWN_CORNER=$${scene##*_} OWN_SDC=constraints/txpm_$${scene%_*}.sdc \
	  OWN_VIEWS=$(OWN_DIR)/views OWN_EDIT=$(OWN_EDIT) OWN_REPORT=$@.part \
	  timeout $(OWN_TIMEOUT) $(PNR_RUN) scripts/clock_tree.tcl > $(basename $@).log 2>&1 \
	  || { tail -5 $(basename $@).log; echo "$$scene: the session ended early, see $(basename $@).log"; exit 1; }
	@mv $@.part $@

clock-tree smoother-slack scan-enable:
	@$(MAKE) -s --no-print-directory $(ROWS) OWN_LAYOUT=$(OWN_LAYOUT) || { echo "$@: FAIL cannot run"; exit 1; }
	@$(call clock_report,$@,clock/$(layout_name))

clock-tree-case:
	@$(MAKE) -s --no-print-directory $(CLOCK_CASE_ROWS) OWN_LAYOUT=$(OWN_LAYOUT) || { echo "$@: FAIL cannot run"; exit 1; }
	@$(call expect_failure,$(call clock_report,clock-tree,$@/$(layout_name)),$(OWN_DIR)/$@.log,\
	  'FAIL [0-9.]* ps at g_lane\[0\]\.u_lane\.out_data\[0\]')

smoother-slack-case:
	@$(MAKE) -s --no-print-directory $(SMOOTHER_CASE_ROWS) OWN_LAYOUT=$(OWN_LAYOUT) || { echo "$@: FAIL cannot run"; exit 1; }
	@$(call expect_failure,$(call clock_report,smoother-slack,$@/$(layout_name)),$(OWN_DIR)/$@.log,'func ss: FAIL')

# the case hangs every scan enable pin on the root buffer's net
scan-enable-case:
	@$(MAKE) -s --no-print-directory $(SCAN_CASE_ROWS) OWN_LAYOUT=$(OWN_LAYOUT) || { echo "$@: FAIL cannot run"; exit 1; }
	@$(call expect_failure,$(call clock_report,scan-enable,$@/$(layout_name)),$(OWN_DIR)/$@.log,\
	  'pins of the tree over their slew limit')

# spare cells and the revision field
# a change in metal names the spares that it connects in the change table of
# its log (SPARE_USED), and its revision in its copy of the RTL (SPARE_RTL)
SPARE_LAYOUT ?= $(FLOW_DIR)/6_final.def
SPARE_USED ?=
SPARE_RTL ?=
SPARE_RUN ?= $(notdir $(SIGNOFF_OUT))
spare_cells = python3 scripts/spare_cells.py $(1) --chains $(OWN_CHAINS) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	$(if $(SPARE_RTL),--rtl $(SPARE_RTL))

spare-cells:
	@$(call spare_cells,$(SPARE_LAYOUT))

spare-cells-case:
	@mkdir -p $(OWN_DIR)/$@
	@python3 tests/cases/spare_bank_removed.py $(SPARE_LAYOUT) $(OWN_DIR)/$@/bank_removed.def
	@$(call expect_failure,$(call spare_cells,$(OWN_DIR)/$@/bank_removed.def),$(OWN_DIR)/$@/bank_removed.log,\
	  'spare-cells: FAIL bank [0-9]* has none of its cells')
	@python3 tests/cases/spare_output_loaded.py $(SPARE_LAYOUT) $(OWN_DIR)/$@/output_loaded.def
	@$(call expect_failure,$(call spare_cells,$(OWN_DIR)/$@/output_loaded.def),$(OWN_DIR)/$@/output_loaded.log,\
	  'spare-cells: FAIL spare_[0-9]*_inv_0 Y drives .* with 1 more pin')

# renews the committed table from a layout that passes the check
SPARE_TABLE ?= doc/spare_cells.rst

spare-table: spare-cells
	@python3 scripts/spare_table.py $(SPARE_LAYOUT) $(SPARE_TABLE) --run $(SPARE_RUN)

# lane units beside their own memories
LANE_DEF ?= $(FLOW_DIR)/6_final.def
lane_figures = python3 scripts/lane_figures.py --check $(foreach lef,$(CELL_LEFS),--lef $(lef))

lane-figures:
	@$(lane_figures) --def $(LANE_DEF) --tsv $(OWN_DIR)/lane-figures.tsv

# the swap turns the verdict of both lanes' histogram units, so the case can
# show the fault only on a layout where both pass
lane-figures-case:
	@mkdir -p $(OWN_DIR)/$@
	@python3 tests/cases/lane_figures_swapped.py $(LANE_DEF) $(OWN_DIR)/$@/swapped.def
	@$(call expect_failure,$(lane_figures) --def $(OWN_DIR)/$@/swapped.def --tsv $(OWN_DIR)/$@/swapped.tsv,\
	  $(OWN_DIR)/$@/swapped.log,'lane-figures: FAIL lane 0 histogram.* lane 1 histogram')
