# ============================================================================
# eco.mk : timing ECO of the routed correlator partition
# ============================================================================

# The ECO is the variant eco of the partition's own ORFS work folder. It
# starts from the base variant's 6_final.odb and writes 6_1_fill.odb, from
# which ORFS's own finishing steps make 6_final.odb and 6_final.gds.
ECO_RESULTS := $(BUILD)/olt_corr/results/ihp-sg13g2/olt_corr/eco
ECO_REPORTS := $(BUILD)/olt_corr/reports/ihp-sg13g2/olt_corr/eco
ECO_SO      := $(BUILD)/olt_corr/eco_spef
ECO_SPEF    ?= $(ECO_SO)/parasitics

ECO_SETUP_MARGIN ?= 0.10
ECO_HOLD_MARGIN  ?= 0.08
ECO_ROUNDS       ?= 2

corr_setting = $(shell sed -n 's/^export $(1) *= *//p' $(ROOT)/flow/olt_corr/config.mk)

.PHONY: corr-eco-spef corr-eco corr-eco-final

# Sign-off's own extraction of the routed partition, at both corners
corr-eco-spef:
	cd $(ROOT) && signoff run signoff/olt_corr.toml -D variant=base --only parasitics --out $(ECO_SO)
	test -s $(ECO_SO)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_SO)/parasitics/fast_1p32V_m40C.spef

# The SPEFs must be newer than the database they were extracted from
corr-eco:
	test -f $(CORR_RESULTS)/6_final.odb
	test $(ECO_SPEF)/slow_1p08V_125C.spef -nt $(CORR_RESULTS)/6_final.odb
	test $(ECO_SPEF)/fast_1p32V_m40C.spef -nt $(CORR_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	OLT_ROOT=$(ROOT) OLT_ODB=$(CORR_RESULTS)/6_final.odb OLT_SDC=$(ROOT)/constraints/olt_corr_func.sdc \
	  OLT_SLOW_LIBS="$(SLOW_CELLS)" OLT_FAST_LIBS="$(FAST_CELLS)" OLT_DONT_USE="$(DONT_USE)" \
	  OLT_SLOW_SPEF=$(ECO_SPEF)/slow_1p08V_125C.spef OLT_FAST_SPEF=$(ECO_SPEF)/fast_1p32V_m40C.spef \
	  OLT_SETUP_MARGIN=$(ECO_SETUP_MARGIN) OLT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) OLT_ROUNDS=$(ECO_ROUNDS) \
	  MIN_ROUTING_LAYER=$(call corr_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call corr_setting,MAX_ROUTING_LAYER) \
	  OLT_FILL_CELLS="$(call corr_setting,FILL_CELLS)" OLT_REPORTS=$(ECO_REPORTS) \
	  OLT_OUT=$(ECO_RESULTS)/6_1_fill.odb OLT_OUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	  /usr/bin/time -f "corr_eco: wall %e s, peak %M kB" \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/corr_eco.tcl \
	  > $(BUILD)/olt_corr/eco.log 2>&1

# ORFS's report and GDS of the variant. The SDC that the ECO wrote stands
# as the variant's final one, since the variant has no 5_route.sdc to copy.
corr-eco-final:
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,olt_corr) FLOW_VARIANT=eco do-6_report do-gds
