POWER_DIR ?= build/power
POWER_LAYOUT ?= $(FLOW_DIR)/6_final
POWER_NETLIST ?= $(POWER_LAYOUT).v
POWER_SPEF ?= $(POWER_LAYOUT).spef
POWER_RUN ?= $(notdir $(SIGNOFF_OUT))
POWER_BASELINE ?= doc/power_baseline.tsv
POWER_TIMEOUT ?= 3600
POWER_CORNERS := ss tt ff
POWER_ACTIVITIES := workload-run workload-stream rate-run rate-stream
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
# a change's bench stands in a copy of its own (POWER_BENCH_ROOT)
POWER_BENCH_ROOT ?=
POWER_BENCH := design.json $(wildcard model/*.sv tb/*.sv sim/macros/*.v sim/cells/*.v) \
  $(if $(POWER_BENCH_ROOT),$(wildcard $(POWER_BENCH_ROOT)/model/*.sv $(POWER_BENCH_ROOT)/tb/*.sv))

.PHONY: power-report power-signoff power-activity power-baseline

# inputs by content
# the tables follow the layout and sign-off run they are given; nothing here
# asks make to rebuild the layout, which would no longer be the one signed off
POWER_INPUTS := $(POWER_NETLIST) $(POWER_LAYOUT).odb $(POWER_SPEF)
POWER_SIGNOFF := $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/power/instances.tsv

$(POWER_DIR)/layout.sha256: FORCE
	@for file in $(POWER_INPUTS); do test -f $$file || { echo "power: FAIL no $$file"; exit 1; }; done
	$(call hash,$(POWER_INPUTS))

$(POWER_DIR)/signoff.sha256: FORCE
	@for file in $(POWER_SIGNOFF); do test -f $$file || { echo "power: FAIL no $$file"; exit 1; }; done
	$(call hash,$(POWER_SIGNOFF))

# the tables stay under build/; make docs renews the committed copy
power-report: $(POWER_DIR)/tables.rst
	@cat $(POWER_DIR)/summary.txt

power-signoff: $(POWER_DIR)/signoff_units.tsv

power-activity: $(foreach activity,$(POWER_ACTIVITIES),$(POWER_DIR)/activity/$(activity).pins.saif)

# sign-off figures by lane and unit
$(POWER_DIR)/signoff_units.tsv: $(POWER_DIR)/signoff.sha256 $(POWER_DIR)/layout.sha256 scripts/power_split.py \
  signoff/txpm.limits.toml
	@mkdir -p $(@D)
	@python3 scripts/power_split.py --instances $(SIGNOFF_OUT)/power/instances.tsv --netlist $(POWER_NETLIST) \
	  --allowances signoff/txpm.limits.toml --output $@

# activity of the layout netlist
# the whole run first, then its stream window, which the whole run's record
# gives; the simulator's own activity options come from tools/
power_activity = python3 scripts/power_activity.py --name $(1) --test "$(2)" --window $(3) \
	--netlist $(POWER_NETLIST) --simulator "$(OWN_SIM_GATES)" --activity "$(OWN_SIM_ACTIVITY)" \
	--period-ns $(POWER_PERIOD_NS) --work $(POWER_DIR)/activity --timeout $(POWER_TIMEOUT) \
	$(if $(POWER_BENCH_ROOT),--bench-root $(POWER_BENCH_ROOT)) $(4)

$(POWER_DIR)/activity/%-run.json: $(POWER_DIR)/layout.sha256 $(POWER_BENCH) scripts/power_activity.py \
  scripts/sim_models.py
	@test -n '$(OWN_SIM_ACTIVITY)' || { echo "$*-run: FAIL no simulator activity options (OWN_SIM_ACTIVITY)"; exit 1; }
	@$(call power_activity,$*-run,+test=$*,run,)

$(POWER_DIR)/activity/%-stream.json: $(POWER_DIR)/activity/%-run.json
	@test -n '$(OWN_SIM_ACTIVITY)' || { echo "$*-stream: FAIL no simulator activity options (OWN_SIM_ACTIVITY)"; exit 1; }
	@$(call power_activity,$*-stream,+test=$*,stream,--span $<)

$(POWER_DIR)/activity/%.pins.saif: $(POWER_DIR)/activity/%.json scripts/power_saif.py scripts/power_split.py
	@python3 scripts/power_saif.py --record $< --netlist $(POWER_NETLIST) --output $@

# the flow's power report at each corner, every activity in one session
POWER_VIEWS := $(foreach macro,$(MACROS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/views/$(macro)_$(corner).lib))
POWER_SAIFS := $(foreach activity,$(POWER_ACTIVITIES),$(POWER_DIR)/activity/$(activity).pins.saif)

$(POWER_DIR)/views/%_ss.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ss)/' $< > $@

$(POWER_DIR)/views/%_tt.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_tt)/' $< > $@

$(POWER_DIR)/views/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ff)/' $< > $@

$(POWER_DIR)/flow/%.log: $(POWER_DIR)/layout.sha256 $(POWER_SAIFS) $(POWER_VIEWS) scripts/power_flow.tcl \
  constraints/txpm_common.sdc flow/settings.tcl
	@mkdir -p $(@D)
	@POWER_INPUT=$(POWER_LAYOUT).odb POWER_CORNER=$* POWER_OUTPUT=$(@D) POWER_VIEWS=$(POWER_DIR)/views \
	  POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/txpm_common.sdc POWER_SCOPE=txpm_power_top/bench/dut \
	  POWER_ACTIVITIES="$(foreach activity,$(POWER_ACTIVITIES),$(activity) $(POWER_DIR)/activity/$(activity).pins.saif)" \
	  timeout $(POWER_TIMEOUT) $(PNR_RUN) scripts/power_flow.tcl > $@.part 2>&1 \
	  || { tail -5 $@.part; echo "power: the $* session ended early, see $@.part"; exit 1; }
	@grep -q '^power: done' $@.part || { tail -5 $@.part; echo "power: the $* session did not finish"; exit 1; }
	@mv $@.part $@

# tables
POWER_LOGS := $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/flow/$(corner).log)

$(POWER_DIR)/run.name: FORCE
	@mkdir -p $(@D)
	@echo '$(POWER_RUN)' | cmp -s - $@ 2>/dev/null || echo '$(POWER_RUN)' > $@

$(POWER_DIR)/baseline.sha256: FORCE
	@test -f $(POWER_BASELINE) || { echo "power: FAIL no baseline $(POWER_BASELINE) (make power-baseline)"; exit 1; }
	$(call hash,$(POWER_BASELINE))

# standard-cell limits
# release 1.2's 8,604.07 um2 plus 1%, counted without the spare cells
POWER_CELL_AREA_LIMIT_UM2 ?= 8690
# release 1.2's 33.316 mW plus 1%, counted with the spare cells
POWER_CELL_POWER_LIMIT_MW ?= 33.65

$(POWER_DIR)/limits.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(POWER_CELL_AREA_LIMIT_UM2) $(POWER_CELL_POWER_LIMIT_MW)' | cmp -s - $@ 2>/dev/null \
	  || echo '$(POWER_CELL_AREA_LIMIT_UM2) $(POWER_CELL_POWER_LIMIT_MW)' > $@

$(POWER_DIR)/tables.rst: $(POWER_DIR)/signoff_units.tsv $(POWER_LOGS) $(POWER_DIR)/run.name scripts/power_report.py \
  scripts/power_baseline.py $(POWER_DIR)/baseline.sha256 $(POWER_DIR)/limits.txt
	@python3 scripts/power_report.py --run $(POWER_RUN) --signoff $(SIGNOFF_OUT) --netlist $(POWER_NETLIST) \
	  --allowances signoff/txpm.limits.toml --folder $(POWER_DIR) --corners "$(POWER_CORNERS)" \
	  --activities "$(POWER_ACTIVITIES)" --period-ns $(POWER_PERIOD_NS) --baseline $(POWER_BASELINE) \
	  --area-limit-um2 $(POWER_CELL_AREA_LIMIT_UM2) --power-limit-mw $(POWER_CELL_POWER_LIMIT_MW) \
	  --target power-report --output $@

# release 1.2's standard cells by lane and unit
# this renews a committed file, so its build and sign-off run are named
# here and never taken from FLOW_DIR and SIGNOFF_OUT, the current layout's
BASELINE_RUN ?= release-1.2

power-baseline:
	@test -n '$(BASELINE_FLOW)' -a -n '$(BASELINE_SIGNOFF)' \
	  || { echo "power-baseline: FAIL name the build and its sign-off run (BASELINE_FLOW, BASELINE_SIGNOFF)"; exit 1; }
	@python3 scripts/power_baseline.py --run $(BASELINE_RUN) --signoff $(BASELINE_SIGNOFF) \
	  --netlist $(BASELINE_FLOW)/6_final.v --target power-baseline --output $(POWER_BASELINE)
