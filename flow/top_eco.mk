# ============================================================================
# top_eco.mk : detour reroute, clock balance and timing ECO of the routed top
# ============================================================================

# Kept apart from eco.mk (the partition's ECO), so that the partition's
# stages, whose input digest leaves out files that only the top reads, are
# not made again when the top's ECO changes.


# The top's ECO is the variant eco of its ORFS work folder, made the same
# way from the base variant's 6_final.odb with sign-off's extraction of it.
# Each round's extraction runs in a session of its own (top_eco.tcl says
# why). On run olt_top-c2's database the three rounds took 56 minutes on 8
# threads, the first 26 of them with three rounds of antenna repair.
TOP_ECO_RESULTS := $(BUILD)/olt_top/results/ihp-sg13g2/olt_top/eco
TOP_ECO_REPORTS := $(BUILD)/olt_top/reports/ihp-sg13g2/olt_top/eco
TOP_ECO_SO      := $(BUILD)/olt_top/eco_spef
TOP_ECO_SPEF    ?= $(TOP_ECO_SO)/parasitics
TOP_ECO_ROUNDS  ?= 3

# Sign-off's routing markers on the routed base, whose nets the ECO routes again
TOP_ECO_MARKERS ?= $(TOP_ECO_SO)/routing/violations.txt

top_setting = $(shell sed -n 's/^export $(1) *= *//p' $(ROOT)/flow/olt_top/config.mk)

.PHONY: top-eco-spef top-clock-eco top-eco top-eco-final

# The clk tree is balanced on the extraction of the routed base, its
# detours routed again, before the timing ECO (top_clock_eco.tcl), into a window of TOP_CLOCK_WINDOW ns
# that ends at the latest sink. The timing ECO then starts from its database
# and its own extraction.
TOP_CLOCK_RESULTS := $(BUILD)/olt_top/results/ihp-sg13g2/olt_top/clock
TOP_CLOCK_REPORTS := $(BUILD)/olt_top/reports/ihp-sg13g2/olt_top/clock
TOP_CLOCK_WINDOW  ?= 0.45
TOP_ECO_INPUT     := $(TOP_CLOCK_RESULTS)/6_1_fill.odb
TOP_ECO_INPUT_SPEF = $(TOP_CLOCK_REPORTS)/clock_eco_$(1).spef

# The routing check fails on any marker, which the ECO then mends, so only a
# missing extraction stops the stage here
top-eco-spef:
	cd $(ROOT) && signoff run signoff/olt_top.toml -D variant=base -D top=$(BUILD)/olt_top \
	  --only parasitics,routing --out $(TOP_ECO_SO) || test -s $(TOP_ECO_SPEF)/slow_1p08V_125C.spef
	test -s $(TOP_ECO_SPEF)/slow_1p08V_125C.spef
	test -s $(TOP_ECO_SPEF)/fast_1p32V_m40C.spef

# Nets that the full route led round the SRAMs (top_detours.tcl says how
# they were found) are routed again first, with the H-tree's wires
# compared before and after, and the balance reads that result's extraction
# (OpenROAD's, as sign-off's: on run olt_top-c5's routed base both gave the
# same resistance and capacitance on the tree's nets).
TOP_DETOURS_ODB := $(TOP_CLOCK_RESULTS)/6_0_detours.odb

top-clock-eco: $(SRAM_COPIES)
	test -f $(TOP_RESULTS)/6_final.odb
	test $(TOP_ECO_SPEF)/slow_1p08V_125C.spef -nt $(TOP_RESULTS)/6_final.odb
	test $(TOP_ECO_SPEF)/fast_1p32V_m40C.spef -nt $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_CLOCK_RESULTS) $(TOP_CLOCK_REPORTS)
	rm -f $(TOP_CLOCK_RESULTS)/6_1_fill.odb $(TOP_CLOCK_RESULTS)/6_1_fill.sdc $(TOP_CLOCK_REPORTS)/clock_eco_*.spef \
	  $(TOP_DETOURS_ODB) $(TOP_CLOCK_REPORTS)/detours_*.spef
	OLT_ROOT=$(ROOT) OLT_ODB=$(TOP_RESULTS)/6_final.odb OLT_OUT=$(TOP_DETOURS_ODB) \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) OLT_FILL_CELLS="$(call top_setting,FILL_CELLS)" \
	  OLT_REPORTS=$(TOP_CLOCK_REPORTS) \
	  /usr/bin/time -f "top_detours: wall %e s, peak %M kB" \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_detours.tcl \
	  > $(BUILD)/olt_top/detours.log 2>&1
	openroad -python -no_init $(ROOT)/flow/scripts/htree_compare.py \
	  --before $(TOP_RESULTS)/6_final.odb --after $(TOP_DETOURS_ODB) \
	  > $(BUILD)/olt_top/detours_compare.log 2>&1; status=$$?; cat $(BUILD)/olt_top/detours_compare.log; exit $$status
	OLT_EXTRACT_ODB=$(TOP_DETOURS_ODB) OLT_EXTRACT_PREFIX=$(TOP_CLOCK_REPORTS)/detours \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_eco_extract.tcl \
	  > $(BUILD)/olt_top/detours_extract.log 2>&1
	test -s $(TOP_CLOCK_REPORTS)/detours_slow.spef
	test -s $(TOP_CLOCK_REPORTS)/detours_fast.spef
	OLT_ROOT=$(ROOT) OLT_ODB=$(TOP_DETOURS_ODB) OLT_SDC=$(ROOT)/constraints/olt_top_func.sdc \
	  OLT_SLOW_LIBS="$(TOP_SLOW_LIBS)" OLT_FAST_LIBS="$(TOP_FAST_LIBS)" OLT_DONT_USE="$(DONT_USE)" \
	  OLT_SLOW_SPEF=$(TOP_CLOCK_REPORTS)/detours_slow.spef OLT_FAST_SPEF=$(TOP_CLOCK_REPORTS)/detours_fast.spef \
	  OLT_CLOCK_WINDOW=$(TOP_CLOCK_WINDOW) \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) OLT_CHANNEL=$(call top_setting,OLT_CHANNEL) \
	  OLT_FILL_CELLS="$(call top_setting,FILL_CELLS)" OLT_REPORTS=$(TOP_CLOCK_REPORTS) \
	  OLT_OUT=$(TOP_CLOCK_RESULTS)/6_1_fill.odb OLT_OUT_SDC=$(TOP_CLOCK_RESULTS)/6_1_fill.sdc \
	  /usr/bin/time -f "top_clock_eco: wall %e s, peak %M kB" \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_clock_eco.tcl \
	  > $(BUILD)/olt_top/clock_eco.log 2>&1

top-eco: $(SRAM_COPIES)
	test -f $(TOP_ECO_INPUT)
	test $(call TOP_ECO_INPUT_SPEF,slow) -nt $(TOP_ECO_INPUT)
	test $(call TOP_ECO_INPUT_SPEF,fast) -nt $(TOP_ECO_INPUT)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/eco_round_*.odb
	OLT_ROOT=$(ROOT) OLT_ODB=$(TOP_ECO_INPUT) OLT_SDC=$(ROOT)/constraints/olt_top_func.sdc \
	  OLT_SLOW_LIBS="$(TOP_SLOW_LIBS)" OLT_FAST_LIBS="$(TOP_FAST_LIBS)" OLT_DONT_USE="$(DONT_USE)" \
	  OLT_SLOW_SPEF=$(call TOP_ECO_INPUT_SPEF,slow) OLT_FAST_SPEF=$(call TOP_ECO_INPUT_SPEF,fast) \
	  OLT_SETUP_MARGIN=$(ECO_SETUP_MARGIN) OLT_HOLD_MARGIN=$(ECO_HOLD_MARGIN) OLT_ROUNDS=$(TOP_ECO_ROUNDS) \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) OLT_CHANNEL=$(call top_setting,OLT_CHANNEL) \
	  OLT_FILL_CELLS="$(call top_setting,FILL_CELLS)" OLT_REPORTS=$(TOP_ECO_REPORTS) \
	  OLT_ROUTING_MARKERS=$(TOP_ECO_MARKERS) \
	  OLT_OUT=$(TOP_ECO_RESULTS)/6_1_fill.odb OLT_OUT_SDC=$(TOP_ECO_RESULTS)/6_1_fill.sdc \
	  /usr/bin/time -f "top_eco: wall %e s, peak %M kB" \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_eco.tcl \
	  > $(BUILD)/olt_top/eco.log 2>&1

top-eco-final: $(SRAM_COPIES)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(call orfs,olt_top) FLOW_VARIANT=eco do-6_report do-gds
