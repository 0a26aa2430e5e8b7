# ============================================================================
# flat.mk : flat timing of olt_top with its four partitions
# ============================================================================

FLAT_OUT     ?= build/flat
FLAT_THREADS ?= 3
FLAT_CASES   := tests/cases/flat_timing

# Each level's netlist and SPEF as sign-off exported and extracted them. An
# ECO variant points FLAT_CORR_SIGNOFF at its own configuration's folder.
FLAT_TOP_SIGNOFF     ?= build/signoff/olt_top
FLAT_CORR_SIGNOFF    ?= build/signoff/olt_corr
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_CORR_NETLIST    ?= $(FLAT_CORR_SIGNOFF)/layout/final.v
FLAT_TOP_PARASITICS  ?= $(FLAT_TOP_SIGNOFF)/parasitics
FLAT_CORR_PARASITICS ?= $(FLAT_CORR_SIGNOFF)/parasitics

# A placed top database here makes every run a development estimate
FLAT_PLACED ?=

FLAT_SRAM := build/flow/kit/RM_IHPSG13_1P_256x64_c2_bm_bist
FLAT_LIBS := $(FLAT_SRAM)_slow_1p08V_125C.lib $(FLAT_SRAM)_fast_1p32V_m55C.lib

flat_run = OLT_FLAT_OUT=$(1) OLT_FLAT_THREADS=$(FLAT_THREADS) \
             OLT_TOP_NETLIST=$(FLAT_TOP_NETLIST) OLT_CORR_NETLIST=$(FLAT_CORR_NETLIST) \
             OLT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) OLT_CORR_PARASITICS=$(FLAT_CORR_PARASITICS) \
             $(if $(FLAT_PLACED),OLT_ESTIMATE_FROM=$(FLAT_OUT)/placed.odb) $(2) scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-bad flat-placed

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

$(FLAT_LIBS):
	$(MAKE) --no-print-directory -f flow/flow.mk $(abspath $@)

# The placed top is copied first, because the flow may rewrite it
flat-placed:
	$(if $(FLAT_PLACED),mkdir -p $(FLAT_OUT) && cp $(FLAT_PLACED) $(FLAT_OUT)/placed.odb,true)

# ----------------------------------------------------------------------------
# Flat timing, both corners and modes
# ----------------------------------------------------------------------------

flat-timing: $(FLAT_LIBS) flat-placed
	$(call flat_run,$(FLAT_OUT))

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# A missing partition SPEF, a partition SPEF that has lost most of its inner
# nets, a skew target that no tree meets, a budget group that names no pin
# and a reset margin that no path meets must each fail, all but the skew and
# the reset margin as runs that cannot go on (exit 2)
FLAT_BAD := $(FLAT_OUT)/bad
flat_bad  = $(call flat_run,$(FLAT_BAD)/$(1),OLT_FLAT_CORNERS=slow OLT_FLAT_MODES=func $(2)) \
              > $(FLAT_BAD)/$(1).log 2>&1; test $$? -eq $(3)

flat-timing-bad: $(FLAT_LIBS) flat-placed
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/sparse_nets
	$(call flat_bad,missing,OLT_CORR_PARASITICS=$(FLAT_CASES),2)
	grep "FAIL  inputs" $(FLAT_BAD)/missing/slow/summary.txt
	awk -f $(FLAT_CASES)/sparse_nets.awk $(FLAT_CORR_PARASITICS)/slow_1p08V_125C.spef \
	  > $(FLAT_BAD)/sparse_nets/slow_1p08V_125C.spef
	$(call flat_bad,sparse,OLT_CORR_PARASITICS=$(FLAT_BAD)/sparse_nets,2)
	grep "FAIL  parasitics" $(FLAT_BAD)/sparse/slow/summary.txt
	$(call flat_bad,skew,OLT_TARGETS=$(FLAT_CASES)/impossible_skew.tcl,$(if $(FLAT_PLACED),3,1))
	grep "FAIL  clock_skew_ns" $(FLAT_BAD)/skew/slow/summary.txt
	$(call flat_bad,budget,OLT_BUDGETS=$(FLAT_CASES)/unknown_budget_group.tcl,2)
	grep "FAIL  budgets" $(FLAT_BAD)/budget/slow/summary.txt
	$(call flat_bad,reset,OLT_TARGETS=$(FLAT_CASES)/reset_margin.tcl,$(if $(FLAT_PLACED),3,1))
	grep "FAIL  reset_setup_ns" $(FLAT_BAD)/reset/slow/summary.txt

# ----------------------------------------------------------------------------
# Clock arrival of the top's registers, by subtree (an analysis, run by hand)
# ----------------------------------------------------------------------------

# The routed top's database and sign-off's slow extraction of it; the
# partitions are timed by their slow view
ARRIVALS_ODB  ?= build/flow/olt_top/results/ihp-sg13g2/olt_top/eco/6_final.odb
ARRIVALS_SPEF ?= $(FLAT_TOP_PARASITICS)/slow_1p08V_125C.spef
ARRIVALS_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(FLAT_SRAM)_slow_1p08V_125C.lib build/views/olt_corr/olt_corr_slow.lib

.PHONY: clock-arrivals
clock-arrivals: $(FLAT_LIBS)
	mkdir -p $(FLAT_OUT)
	OLT_ODB=$(ARRIVALS_ODB) OLT_SDC=constraints/olt_top_func.sdc OLT_SLOW_SPEF=$(ARRIVALS_SPEF) \
	  OLT_SLOW_LIBS="$(ARRIVALS_LIBS)" OLT_OUT=$(FLAT_OUT)/clock_arrivals.txt \
	  openroad -no_init -exit -threads $(FLAT_THREADS) flow/scripts/clock_arrivals.tcl \
	  > $(FLAT_OUT)/clock_arrivals.log 2>&1
	grep '^clock_arrivals:' $(FLAT_OUT)/clock_arrivals.log
