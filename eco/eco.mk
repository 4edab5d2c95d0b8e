# a change in metal on the final layout
# a change names its layout script, its RTL patch and its bench patch; the
# patches are applied to a copy under build/, never to the checkout. Release
# 1.4 made revision 2 this way and is rebuilt from its own commit
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SCRIPT ?=
ECO_RTL_PATCH ?=
ECO_BENCH_PATCH ?=
ECO_PATCHES := $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/files.f model/*.sv sim/*/*.v)

# content stamps of their own
# the eco rules never name a target of the base flow, so that make does not
# walk the base's chain of stages from here; the base is built first by the
# sign-off target, and a missing base file stops the stamp
ECO_STAMPS := $(ECO_DIR)/stamps
eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .sha256,$(1)))

$(ECO_STAMPS)/%.sha256: FORCE
	@test -f $* || { echo "eco: $* is missing"; exit 1; }
	$(call hash,$*)

# the eco's own results chain as the base's stages do
eco_result = $(addprefix $(ECO_STAMPS)/result/,$(addsuffix .sha256,$(1)))

$(ECO_STAMPS)/result/%.sha256: % FORCE
	$(call hash,$<)

.PHONY: eco-source
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(call eco_stamp,$(ECO_SOURCES) $(ECO_PATCHES))
	@test -n "$(ECO_RTL_PATCH)" || { echo "eco: no change defined, ECO_RTL_PATCH is empty"; exit 1; }
	rm -rf $(ECO_SRC).part
	mkdir -p $(ECO_SRC).part
	cp -r design.json rtl tb model sim $(ECO_SRC).part/
	for change in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).part < $$change || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda files: [sys.argv[2] + "/" + f for f in files]; \
	  d["files"] = fix(d["files"]); d["bench"]["files"] = fix(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC).part/design.json $(ECO_SRC)
	sed -i 's|^|$(ECO_SRC)/|' $(ECO_SRC).part/tb/files.f
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).part $(ECO_SRC)

# resynthesis of the patched RTL with the base's script and settings; the
# netlist is only the reference of the equivalence proof, since the layout
# changes in metal
ECO_SYNTH := $(ECO_DIR)/synth/1_synth.v
eco_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

$(ECO_SYNTH): $(call eco_stamp,$(RTL_FILES) $(ECO_RTL_PATCH) $(wildcard constraints/*.sdc) tools/synth.tcl) \
  | $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	TXPM_TOP=$(TOP) TXPM_FILES="$(eco_files)" TXPM_SDC=$(FUNC_SDC) TXPM_NETLIST=$@ \
	  TXPM_REPORTS=$(@D) TXPM_STAGES=$(@D)/stages $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_mix.txt

# the change on the base's final database
# the script finds its cells and nets by name, takes the nearest free
# spares, and routes only the nets whose connections it changes
ECO_FLOW := $(ECO_DIR)/flow

$(ECO_FLOW)/6_final.odb: $(call eco_stamp,$(FLOW_DIR)/6_final.def $(ECO_SCRIPT) $(SETUP) \
  $(wildcard constraints/*.sdc) $(VIEWS))
	@test -n "$(ECO_SCRIPT)" || { echo "eco: no change defined, ECO_SCRIPT is empty"; exit 1; }
	@mkdir -p $(@D)
	@echo "flow: eco"
	@FLOW_INPUT=$(FLOW_DIR)/6_final.odb FLOW_VIEWS=$(FLOW_DIR)/views FLOW_MODES="$(MODES)" FLOW_OUTPUT=$(ECO_FLOW)/6_final \
	  $(PNR_RUN) $(ECO_SCRIPT) > $(ECO_FLOW)/6_final.log 2>&1 || { tail -30 $(ECO_FLOW)/6_final.log; exit 1; }
	@grep '^eco: [0-9]' $(ECO_FLOW)/6_final.log

$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v: $(ECO_FLOW)/6_final.odb ;

$(ECO_FLOW)/6_final.spef: $(call eco_result,$(ECO_FLOW)/6_final.def) $(call eco_stamp,flow/extract.tcl flow/settings.tcl)
	$(call extract,$(ECO_FLOW)/6_final.def,$@)

# the change's own report of its new paths, if it has one, follows the
# flow's final report in the same session
ECO_REPORT ?= flow/report.tcl

$(ECO_FLOW)/6_final_report.log: $(call eco_result,$(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.spef) $(call eco_stamp,flow/report.tcl \
  $(ECO_REPORT) flow/reports.tcl $(SETUP) $(wildcard constraints/*.sdc))
	@FLOW_INPUT=$(ECO_FLOW)/6_final.odb FLOW_VIEWS=$(FLOW_DIR)/views FLOW_MODES="$(MODES)" \
	  FLOW_PARASITICS=$(ECO_FLOW)/6_final.spef FLOW_OUTPUT=$(ECO_FLOW)/6_final_report \
	  $(PNR_RUN) $(ECO_REPORT) > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	@mv $@.part $@
	@grep '^final: \|^eco: ' $@

$(ECO_FLOW)/6_final.gds: $(call eco_result,$(ECO_FLOW)/6_final.def) $(call eco_stamp,flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP) -rd def_file=$(ECO_FLOW)/6_final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty="fake.*" > $(ECO_FLOW)/6_final_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(ECO_FLOW)/6_final_gds.log

# memory views of the eco's folder, for the hand-off views and the checks
ECO_MEMORY_VIEWS := $(foreach macro,$(MACROS),$(ECO_FLOW)/views/$(macro)_ss.lib $(ECO_FLOW)/views/$(macro)_ff.lib)

$(ECO_FLOW)/views/%_ss.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ss)/' $< > $@

$(ECO_FLOW)/views/%_ff.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*library\s*(\s*\)$*\s*)/\1$*_ff)/' $< > $@

.PHONY: eco eco-layout eco-masks
eco-layout: $(ECO_MEMORY_VIEWS) $(ECO_SYNTH) $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.spef $(ECO_FLOW)/6_final.gds $(ECO_FLOW)/6_final_report.log

# layers whose shapes differ between the base's GDS and the change's
eco-masks: $(ECO_DIR)/masks.txt

$(ECO_DIR)/masks.txt: $(call eco_stamp,$(FLOW_DIR)/6_final.gds eco/mask_diff.py) $(call eco_result,$(ECO_FLOW)/6_final.gds)
	@$(PYTHON_EXE) eco/mask_diff.py $(FLOW_DIR)/6_final.gds $(ECO_FLOW)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp > $@.part \
	  || { cat $@.part; exit 1; }
	@mv $@.part $@
	@cat $@
