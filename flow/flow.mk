# ============================================================================
# flow.mk : ORFS runs of olt_corr and olt_top
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD     ?= $(ROOT)/build/flow
NUM_CORES ?= 4
KIT       := $(FLOW_HOME)/platforms/ihp-sg13g2

# OLT_RTL may point at a frozen copy of rtl/ for a run that must not follow
# edits in progress
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) \
         OLT_CORR=$(CORR_VIEWS) OLT_COPIES=$(BUILD)/kit \
         $(if $(OLT_RTL),OLT_RTL=$(OLT_RTL))

results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

CORR_RESULTS := $(call results,olt_corr)
TOP_RESULTS  := $(call results,olt_top)
CORR_VIEWS   ?= $(BUILD)/olt_corr/views
CORR_ODB     ?= $(CORR_RESULTS)/3_6_place_repaired.odb
TOP_ODB      ?= $(TOP_RESULTS)/3_6_place_repaired.odb

.PHONY: corr-synth corr-floorplan corr-place corr-repair corr-views pictures \
        corr-cts corr-grt corr-grt-timing corr-route corr-final corr-views-spef corr-views-routed corr-picture-routed \
        top-synth top-floorplan top-place top-repair top-htree top-tree-repair top-grt top-htree-preroute top-grt-timing top-route top-final top-picture-routed corr-route-trial top-route-trial \
        ci ci-corr ci-top ci-checks-bad floorplan-check floorplan-check-bad clean-corr clean-top \
        top-htree-layers htree-layers-bad

# ----------------------------------------------------------------------------
# Correlator partition
# ----------------------------------------------------------------------------

corr-synth:
	$(call orfs,olt_corr) synth

corr-floorplan:
	$(call orfs,olt_corr) floorplan

corr-place:
	$(call orfs,olt_corr) place

# Setup repair on a placed level, for placed timing. The top repairs its worst
# tenth of failing endpoints, which keeps the run short.
repair = OLT_SLOW_LIBS="$(2)" OLT_FAST_LIBS="$(3)" OLT_DONT_USE="$(DONT_USE)" OLT_REPAIR_TNS=$(4) \
           OLT_IN=$(call results,$(1))/3_place.odb OLT_SDC=$(call results,$(1))/3_place.sdc \
           OLT_OUT=$(call results,$(1))/3_6_place_repaired.odb \
           openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/place_repair.tcl \
           > $(BUILD)/$(1)/place_repair.log 2>&1

DONT_USE   := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SLOW_CELLS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_CELLS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB   := $(BUILD)/kit/RM_IHPSG13_1P_256x64_c2_bm_bist

corr-repair:
	$(call repair,olt_corr,$(SLOW_CELLS),$(FAST_CELLS),100)

# Hardened views for the top, from the placed partition, one corner a session
corr-views:
	test -f $(CORR_RESULTS)/3_place.odb
	for corner in slow typ fast; do \
	  OLT_CORNER=$$corner OLT_ODB=$(CORR_RESULTS)/3_place.odb OLT_ROOT=$(ROOT) OLT_VIEWS=$(BUILD)/olt_corr/views \
	    openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/corr_views.tcl \
	    > $(BUILD)/olt_corr/views_$$corner.log 2>&1 || exit 1; \
	done

# ----------------------------------------------------------------------------
# Correlator partition, clock tree to GDS
# ----------------------------------------------------------------------------

# ORFS's tree starts from 3_place.odb, so the repaired placement stands in
# for it during the stage, and ORFS's own copy is put back after. The do-
# targets run a stage without remaking the earlier ones from the RTL.
corr-cts:
	test -f $(CORR_RESULTS)/3_6_place_repaired.odb
	cp $(CORR_RESULTS)/3_6_place_repaired.odb $(CORR_RESULTS)/3_place.odb
	$(call orfs,olt_corr) do-cts; status=$$?; \
	  cp $(CORR_RESULTS)/3_5_place_dp.odb $(CORR_RESULTS)/3_place.odb; exit $$status

corr-grt:
	$(call orfs,olt_corr) do-5_1_grt

# Slack of the global route at both corners, to judge it before detailed
# routing
corr-grt-timing:
	OLT_ODB=$(CORR_RESULTS)/5_1_grt.odb OLT_ROOT=$(ROOT) \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/corr_timing.tcl \
	  > $(BUILD)/olt_corr/timing_grt.log 2>&1

corr-route:
	$(call orfs,olt_corr) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

corr-final:
	$(call orfs,olt_corr) do-finish do-gds

# Hardened views for the top, from the routed partition, one corner a
# session. They go beside the placed views, which the top reads until it
# changes over.
CORR_VIEWS_ROUTED := $(BUILD)/olt_corr/views_routed
CORR_FINAL        := $(BUILD)/olt_corr/results/ihp-sg13g2/olt_corr/eco
CORR_FINAL_SPEF   := $(BUILD)/olt_corr/final_spef

# The views are timed with sign-off's own extraction of the final partition
# at each corner
corr-views-spef:
	cd $(ROOT) && signoff run signoff/olt_corr.toml --only parasitics -j $(NUM_CORES) --out $(CORR_FINAL_SPEF)

corr-views-routed:
	test -f $(CORR_FINAL)/6_final.odb
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  test -s $(CORR_FINAL_SPEF)/parasitics/$$corner.spef || exit 1; \
	  OLT_CORNER=$${corner%%_*} OLT_ODB=$(CORR_FINAL)/6_final.odb OLT_ROOT=$(ROOT) OLT_VIEWS=$(CORR_VIEWS_ROUTED) \
	  OLT_SPEF=$(CORR_FINAL_SPEF)/parasitics/$$corner.spef \
	    openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/corr_views_routed.tcl \
	    > $(BUILD)/olt_corr/views_routed_$${corner%%_*}.log 2>&1 || exit 1; \
	done

corr-picture-routed:
	OLT_ODB=$(CORR_FINAL)/6_final.odb OLT_PICTURE=$(ROOT)/runs/olt_corr-route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui $(ROOT)/flow/scripts/route_picture.tcl > $(BUILD)/olt_corr/picture_route.log 2>&1

# The database that sign-off judges, after the ECO
TOP_PICTURE_ODB ?= $(BUILD)/olt_top/results/ihp-sg13g2/olt_top/eco/6_final.odb

top-picture-routed:
	OLT_ODB=$(TOP_PICTURE_ODB) OLT_PICTURE=$(ROOT)/runs/olt_top-route.png QT_QPA_PLATFORM=offscreen \
	  OLT_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  openroad -no_init -gui $(ROOT)/flow/scripts/route_picture.tcl > $(BUILD)/olt_top/picture_route.log 2>&1

clean-corr:
	rm -rf $(BUILD)/olt_corr

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

SRAM_NAME   := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_COPIES := $(BUILD)/kit/$(SRAM_NAME)_slow_1p08V_125C.lib $(BUILD)/kit/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Run-time copies of the SRAM's Liberty, with A_DOUT's capacitance limit in pF
$(BUILD)/kit/%.lib: $(KIT)/lib/%.lib
	mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	grep -q 'max_capacitance : "0.064"' $@

top-synth: $(SRAM_COPIES)
	$(call orfs,olt_top) synth

top-floorplan: $(SRAM_COPIES)
	$(call orfs,olt_top) floorplan

top-place: $(SRAM_COPIES)
	$(call orfs,olt_top) place

top-repair: $(SRAM_COPIES)
	$(call repair,olt_top,$(SLOW_CELLS) $(SRAM_LIB)_slow_1p08V_125C.lib $(CORR_VIEWS)/olt_corr_slow.lib,$(FAST_CELLS) $(SRAM_LIB)_fast_1p32V_m55C.lib $(CORR_VIEWS)/olt_corr_fast.lib,10)

# H-tree of clk on the repaired placement, and its figures one corner a session
TOP_SLOW_LIBS := $(SLOW_CELLS) $(SRAM_LIB)_slow_1p08V_125C.lib $(CORR_VIEWS)/olt_corr_slow.lib
TOP_FAST_LIBS := $(FAST_CELLS) $(SRAM_LIB)_fast_1p32V_m55C.lib $(CORR_VIEWS)/olt_corr_fast.lib
TOP_HTREE     := $(TOP_RESULTS)/4_1_htree.odb

clock_report = OLT_LIBS="$(2)" OLT_ODB=$(TOP_HTREE) OLT_SDC=$(TOP_RESULTS)/3_place.sdc \
                 openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_clock_report.tcl \
                 > $(BUILD)/olt_top/htree_$(1).log 2>&1

top-htree: $(SRAM_COPIES)
	OLT_SLOW_LIBS="$(TOP_SLOW_LIBS)" OLT_FAST_LIBS="$(TOP_FAST_LIBS)" OLT_DONT_USE="$(DONT_USE)" \
	  OLT_IN=$(TOP_ODB) OLT_SDC=$(TOP_RESULTS)/3_place.sdc OLT_OUT=$(TOP_HTREE) \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/htree.tcl > $(BUILD)/olt_top/htree.log 2>&1
	$(call clock_report,slow,$(TOP_SLOW_LIBS))
	$(call clock_report,fast,$(TOP_FAST_LIBS))

# Setup and hold repair on the tree, with the port budgets read again from
# the built tree. Its result stands as ORFS's 4_cts, from which routing starts.
top-tree-repair: $(SRAM_COPIES)
	test -f $(TOP_HTREE)
	OLT_SLOW_LIBS="$(TOP_SLOW_LIBS)" OLT_FAST_LIBS="$(TOP_FAST_LIBS)" OLT_DONT_USE="$(DONT_USE)" \
	  OLT_IN=$(TOP_HTREE) OLT_SDC=$(TOP_RESULTS)/3_place.sdc OLT_SDC_SOURCE=$(ROOT)/constraints/olt_top_func.sdc \
	  OLT_SETUP_MARGIN=0.10 OLT_HOLD_MARGIN=0.08 \
	  OLT_OUT=$(TOP_RESULTS)/4_cts.odb OLT_OUT_SDC=$(TOP_RESULTS)/4_cts.sdc \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_tree_repair.tcl \
	  > $(BUILD)/olt_top/tree_repair.log 2>&1

# ORFS's global route with repair on its parasitics. It stops on any
# overflow left after its iterations, so detailed routing starts only from
# an uncongested route.
top-grt: $(SRAM_COPIES)
	test -f $(TOP_RESULTS)/4_cts.odb
	$(call orfs,olt_top) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_open.odb

# The H-tree's nine nets routed in detail alone, on their Metal5 and
# TopMetal1 guides, in a scratch database (5_1_htree.odb). With all nets
# routed together, the detailed router left the tree's guides where the
# signal nets crowded them (trial olt_top-t4). It starts from top-grt's copy
# of the global route, so it can run again.
top-htree-preroute: $(SRAM_COPIES)
	test -f $(TOP_RESULTS)/5_1_grt_open.odb
	OLT_IN=$(TOP_RESULTS)/5_1_grt_open.odb OLT_OUT=$(TOP_RESULTS)/5_1_htree.odb \
	  OLT_REPORTS=$(BUILD)/olt_top/reports/ihp-sg13g2/olt_top/base \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/htree_preroute.tcl \
	  > $(BUILD)/olt_top/htree_preroute.log 2>&1

# The pre-route's wires put in after the full detailed route, in place of
# the router's own wires of the nine nets, as FIXED wiring, and the nets in
# their way routed again (htree_insert.tcl). With the tree's wires in place
# before the full route, it stalled at about 280 violations (trial
# olt_top-t6). The router's database is kept as 5_2_route_router.odb, so
# that the step can run again. Antennas left by that route are repaired in
# up to three rounds, and since the repair took out two tree nets' wires
# (run olt_top-c5), the pre-route's wires of any tree net left without one
# are put back before each route after it. htree_compare.py then finds the tree's wires
# unchanged by that route, and, on the router's own tree wires against the
# pre-route's, must find them changed.
top-htree-insert: $(SRAM_COPIES)
	test -f $(TOP_RESULTS)/5_1_htree.odb
	test -f $(TOP_RESULTS)/5_2_route_router.odb || cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_router.odb
	openroad -python -no_init $(ROOT)/flow/scripts/htree_fix.py --replace --into $(TOP_RESULTS)/5_2_route_router.odb \
	  --tree $(TOP_RESULTS)/5_1_htree.odb --out $(TOP_RESULTS)/5_2_route_tree.odb \
	  > $(BUILD)/olt_top/htree_fix.log 2>&1
	grep "^htree_fix:" $(BUILD)/olt_top/htree_fix.log
	rm -f $(BUILD)/olt_top/htree_insert*.log $(BUILD)/olt_top/htree_restore*.log
	$(call htree_insert,route,5_2_route_tree.odb,5_2_route_insert.odb,route_0)
	for attempt in 1 2 3; do \
	  grep -q "antenna violations 0," $(BUILD)/olt_top/htree_insert_route_$$((attempt - 1)).log && break; \
	  $(call htree_insert,repair,5_2_route_insert.odb,5_2_route_repair.odb,repair_$$attempt) || exit 1; \
	  openroad -python -no_init $(ROOT)/flow/scripts/htree_fix.py --missing --into $(TOP_RESULTS)/5_2_route_repair.odb \
	    --tree $(TOP_RESULTS)/5_1_htree.odb --out $(TOP_RESULTS)/5_2_route_restored.odb \
	    > $(BUILD)/olt_top/htree_restore_$$attempt.log 2>&1; status=$$?; grep "^htree_fix:" $(BUILD)/olt_top/htree_restore_$$attempt.log; \
	  test $$status = 0 || exit 1; \
	  $(call htree_insert,route,5_2_route_restored.odb,5_2_route_insert.odb,route_$$attempt) || exit 1; \
	done
	last=`ls -t $(BUILD)/olt_top/htree_insert_route_*.log | head -1`; \
	  grep -q "routing violations 0, antenna violations 0," $$last || { echo "htree_insert: antennas left after three repairs ($$last)"; exit 1; }
	cp $(TOP_RESULTS)/5_2_route_insert.odb $(TOP_RESULTS)/5_2_route.odb
	openroad -python -no_init $(ROOT)/flow/scripts/htree_compare.py \
	  --before $(TOP_RESULTS)/5_2_route_tree.odb --after $(TOP_RESULTS)/5_2_route.odb \
	  > $(BUILD)/olt_top/htree_compare.log 2>&1; status=$$?; cat $(BUILD)/olt_top/htree_compare.log; exit $$status
	if openroad -python -no_init $(ROOT)/flow/scripts/htree_compare.py \
	  --before $(TOP_RESULTS)/5_2_route_router.odb --after $(TOP_RESULTS)/5_2_route_tree.odb \
	  > $(BUILD)/olt_top/htree_compare_bad.log 2>&1; then \
	  echo "htree_compare: the router's own tree wires passed as the pre-route's"; exit 1; fi

# $(call htree_insert,STEP,IN,OUT,LOG): one step of htree_insert.tcl
htree_insert = OLT_ROOT=$(ROOT) OLT_STEP=$(1) OLT_IN=$(TOP_RESULTS)/$(2) OLT_OUT=$(TOP_RESULTS)/$(3) \
	  MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
	  OLT_REPORTS=$(BUILD)/olt_top/reports/ihp-sg13g2/olt_top/base \
	  /usr/bin/time -f "htree_insert: wall %e s, peak %M kB" \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/htree_insert.tcl \
	  > $(BUILD)/olt_top/htree_insert_$(4).log 2>&1; status=$$?; grep "^htree_insert:" $(BUILD)/olt_top/htree_insert_$(4).log; test $$status = 0

# Slack of the top's global route at both corners, to judge it before
# detailed routing
top-grt-timing: $(SRAM_COPIES)
	OLT_SLOW_LIBS="$(TOP_SLOW_LIBS)" OLT_FAST_LIBS="$(TOP_FAST_LIBS)" \
	  OLT_ODB=$(TOP_RESULTS)/5_1_grt.odb OLT_SDC=$(TOP_RESULTS)/5_1_grt.sdc \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_timing.tcl \
	  > $(BUILD)/olt_top/timing_grt.log 2>&1

# The full detailed route, the H-tree's pre-routed wires put in after it,
# and ORFS's fill and copies of the result
top-route: $(SRAM_COPIES)
	$(call orfs,olt_top) do-5_2_route
	rm -f $(TOP_RESULTS)/5_2_route_router.odb
	$(MAKE) -f $(ROOT)/flow/flow.mk --no-print-directory top-htree-preroute top-htree-insert
	$(call orfs,olt_top) do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(SRAM_COPIES)
	$(call orfs,olt_top) do-finish do-gds

# Wire of each H-tree net by layer on the routed top, and the layer check.
# make signoff points it at the ECO's final database.
HTREE_ODB ?= $(TOP_RESULTS)/5_route.odb
HTREE_SDC ?= $(TOP_RESULTS)/5_route.sdc

top-htree-layers: $(SRAM_COPIES)
	OLT_LIBS="$(TOP_SLOW_LIBS)" OLT_ODB=$(HTREE_ODB) OLT_SDC=$(HTREE_SDC) \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/top_clock_report.tcl \
	  > $(BUILD)/olt_top/htree_layers.log 2>&1
	python3 $(ROOT)/scripts/check_htree_layers.py $(BUILD)/olt_top/htree_layers.log

# Run olt_top-r2's H-tree, routed on whatever layers the router chose, must fail
htree-layers-bad:
	if python3 $(ROOT)/scripts/check_htree_layers.py $(ROOT)/tests/cases/htree_layers/olt_top_r2.log; then exit 1; fi

clean-top:
	rm -rf $(BUILD)/olt_top

# ----------------------------------------------------------------------------
# Trial global routes, for congestion before the clock tree
# ----------------------------------------------------------------------------

trial = OLT_LIBS="$(2)" OLT_ODB=$(3) OLT_REPORT=$(BUILD)/$(1)/trial_route.rpt \
          MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(4) \
          openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/trial_route.tcl \
          > $(BUILD)/$(1)/trial_route.log 2>&1

corr-route-trial:
	$(call trial,olt_corr,$(SLOW_CELLS),$(CORR_ODB),Metal4)

top-route-trial: $(SRAM_COPIES)
	OLT_FASTROUTE=$(ROOT)/flow/scripts/top_fastroute.tcl $(call trial,olt_top,$(SLOW_CELLS) $(SRAM_LIB)_slow_1p08V_125C.lib $(CORR_VIEWS)/olt_corr_slow.lib,$(TOP_ODB),TopMetal1)

# ----------------------------------------------------------------------------
# Layout pictures for the run records
# ----------------------------------------------------------------------------

picture = OLT_ODB=$(2) OLT_PICTURE=$(ROOT)/runs/$(1)-place.png QT_QPA_PLATFORM=offscreen $(3) \
            openroad -no_init -gui $(ROOT)/flow/scripts/layout_picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

pictures:
	$(call picture,olt_corr,$(CORR_ODB))
	$(call picture,olt_top,$(TOP_ODB),OLT_HEATMAP=1)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

floorplan-check:
	openroad -python $(ROOT)/scripts/check_floorplan.py --level olt_corr \
	  --odb $(CORR_ODB) --config $(ROOT)/flow/olt_corr/config.mk
	openroad -python $(ROOT)/scripts/check_floorplan.py --level olt_top \
	  --odb $(TOP_ODB) --config $(ROOT)/flow/olt_top/config.mk

# The bad settings route the partition up to Metal5 and stitch three chains,
# so the check must fail on both items
floorplan-check-bad:
	if openroad -python $(ROOT)/scripts/check_floorplan.py --level olt_corr \
	  --odb $(CORR_ODB) --config $(ROOT)/tests/cases/floorplan/olt_corr_bad.mk \
	  > $(BUILD)/floorplan_check_bad.log 2>&1; then exit 1; fi
	cat $(BUILD)/floorplan_check_bad.log
	grep -q "FAIL  MAX_ROUTING_LAYER" $(BUILD)/floorplan_check_bad.log
	grep -q "FAIL  OLT_SCAN_CHAINS" $(BUILD)/floorplan_check_bad.log

# The misspelt port must fail both the unmatched-name and the unconstrained
# endpoint items
ci-checks-bad:
	if OLT_LIBS="$(SLOW_CELLS)" OLT_ODB=$(CORR_ODB) \
	  OLT_SDC=$(ROOT)/tests/cases/constraints/olt_corr_unmatched.sdc \
	  openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/ci_checks.tcl \
	  > $(BUILD)/ci_checks_bad.log 2>&1; then exit 1; fi
	cat $(BUILD)/ci_checks_bad.log
	grep -q "FAIL  olt_corr_unmatched names that match nothing" $(BUILD)/ci_checks_bad.log
	grep -q "FAIL  olt_corr_unmatched unconstrained endpoints" $(BUILD)/ci_checks_bad.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CI_GP := $(CORR_RESULTS)/3_3_place_gp.odb

# The partition through global placement, its constraints in both modes, its
# floorplan and scan targets, and the early sign-off of both levels. The top
# is judged on its synthesized netlist.
ci: ci-corr ci-top

ci-corr:
	$(call orfs,olt_corr) $(CI_GP)
	for mode in func shift; do \
	  OLT_LIBS="$(SLOW_CELLS)" OLT_ODB=$(CI_GP) \
	  OLT_SDC=$(ROOT)/constraints/olt_corr_$$mode.sdc \
	    openroad -no_init -exit -threads $(NUM_CORES) $(ROOT)/flow/scripts/ci_checks.tcl || exit 1; \
	done
	openroad -python $(ROOT)/scripts/check_floorplan.py --level olt_corr \
	  --odb $(CI_GP) --config $(ROOT)/flow/olt_corr/config.mk
	$(MAKE) -f $(ROOT)/flow/flow.mk floorplan-check-bad ci-checks-bad CORR_ODB=$(CI_GP)
	cd $(ROOT) && signoff run signoff/olt_corr.toml --early $(CI_GP)

ci-top: $(SRAM_COPIES)
	$(call orfs,olt_top) $(TOP_RESULTS)/1_2_yosys.v
	cd $(ROOT) && signoff run signoff/olt_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Partition ECO and flat timing
# ----------------------------------------------------------------------------

include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/top_eco.mk
include $(ROOT)/flow/flat.mk
