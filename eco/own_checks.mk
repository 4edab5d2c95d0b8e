# own checks on the layout changed in metal
ECO_DIR ?= build/eco
ECO_FLOW ?= $(ECO_DIR)/flow
ECO_SYNTH ?= $(ECO_DIR)/synth/1_synth.v
ECO_SRC ?= $(ECO_DIR)/src
ECO_VIEWS ?= $(ECO_DIR)/views
ECO_OWN ?= $(ECO_DIR)/own-checks

.PHONY: eco-own-checks eco-own-reset-x-layout eco-own-check-views eco-own-check-views-case \
  eco-own-check-floorplan-final

# every check reads the change's files by name while FLOW_DIR stays the
# base's, because the Makefile's stage rules would otherwise take the change's
# layout for a base stage to rebuild. The sub-makes get an ECO_DIR of their
# own, so that eco.mk never reruns the change for a check
eco_own_variables = ECO_DIR=$(ECO_OWN)/make OWN_DIR=$(ECO_OWN) OWN_LAYOUT=$(ECO_FLOW)/6_final.odb \
  OWN_NETLIST=$(ECO_FLOW)/6_final.v OWN_SYNTH=$(ECO_SYNTH) OWN_SOURCE=$(ECO_SRC) \
  SPARE_LAYOUT=$(ECO_FLOW)/6_final.def SPARE_USED=$(ECO_FLOW)/6_final.log SPARE_RTL=$(ECO_SRC)/rtl/txpm_report_apb.sv \
  CENSUS_LAYOUT=$(ECO_FLOW)/6_final.def CENSUS_SPEF=$(ECO_FLOW)/6_final.spef CENSUS_DIR=$(ECO_OWN)/hold-census \
  CENSUS_USED=$(ECO_FLOW)/6_final.log CENSUS_VIEWS=$(ECO_FLOW)/views LANE_DEF=$(ECO_FLOW)/6_final.def $(eco_base_inputs)

# inputs that the change's folder lacks are taken from the base, whose chains
# and instance names the change keeps, since it moves no flop and adds no cell
eco_base_inputs = OWN_CHAINS=$(FLOW_DIR)/4_1_cts.chains CENSUS_SYNTH=$(FLOW_DIR)/1_synth.v

# checks that need more than the variables above
ECO_OWN_WRAPPED := check-views check-views-case check-floorplan-final reset-x-layout

eco-own-checks:
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS) $(OWN_CASES) reset-x-layout; do \
	  case " $(ECO_OWN_WRAPPED) " in \
	    *" $$target "*) goal=eco-own-$$target ;; \
	    *) goal="$$target $(eco_own_variables)" ;; \
	  esac; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$goal; then passed=$$((passed + 1)); verdict=passed; \
	  else failed=$$((failed + 1)); verdict=failed; fi; \
	  echo "eco-own-checks: $$target $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "eco-own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the reset bench on the change's own layout netlist, where its spares stand


eco-own-reset-x-layout:
	@$(MAKE) --no-print-directory reset-x-netlist $(eco_own_variables) OWN_DIR=$(ECO_OWN)/layout \
	  OWN_SYNTH=$(ECO_FLOW)/6_final.v

# the views of revision 2 are built apart, by
#   make views FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS)
# and are checked as they stand: make keeps them (-o) and writes its stamps and
# timing sessions under the checks' folder, so a check never rebuilds them.
# The kept views share stamps with the timing sessions, so make reruns those
# sessions (about 7 minutes) on every run. The Makefile's .SECONDARY keeps make
# from deleting a kept file
ECO_VIEWS_KEPT = $(addprefix -o $(ECO_VIEWS)/,$(COMMITTED_VIEWS) txpm.gds txpm.v txpm_pg.v txpm.spef)

eco-own-check-views eco-own-check-views-case:
	@for view in $(BUILT_VIEWS); do \
	  test -f $(ECO_VIEWS)/$$view || { echo "$(@:eco-own-%=%): FAIL cannot run, no $(ECO_VIEWS)/$$view"; exit 1; }; \
	done
	@cmp -s $(ECO_VIEWS)/txpm.gds $(ECO_FLOW)/6_final.gds && tail -n +2 $(ECO_VIEWS)/txpm.spef | cmp -s - $(ECO_FLOW)/6_final.spef \
	  || { echo "$(@:eco-own-%=%): FAIL the views in $(ECO_VIEWS) are not those of $(ECO_FLOW)"; exit 1; }
	@$(MAKE) --no-print-directory $(@:eco-own-%=%) $(ECO_VIEWS_KEPT) ECO_DIR=$(ECO_OWN)/make FLOW_DIR=$(ECO_FLOW) \
	  VIEWS_DIR=$(ECO_VIEWS) VIEWS_STAMPS=$(ECO_OWN)/check-views/stamps VIEWS_CHECK=$(ECO_OWN)/check-views/check

# the final DEF is kept as it stands (-o), so that make takes it for no stage
# of the base flow
eco-own-check-floorplan-final:
	@$(MAKE) --no-print-directory check-floorplan-final -o $(ECO_FLOW)/6_final.def ECO_DIR=$(ECO_OWN)/make \
	  FLOW_DIR=$(ECO_FLOW) CHECK_LOG_DIR=$(ECO_OWN) OPENROAD="$(OPENROAD) -threads 4"
