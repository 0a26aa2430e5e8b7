# ============================================================================
# Makefile : Chenab-OLT build, test and sign-off
# ============================================================================

PYTHON    ?= python3
NUM_CORES ?= 8
# The partition's sign-off runs beside the top's flow
SIGNOFF_JOBS ?= 6
SIGNOFF   ?= signoff
FLOW      := $(MAKE) -j1 --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES)
CHECKS    := build/signoff

.PHONY: all test model-test cases cases-check bench bench-corr bench-top \
        coverage flow-ci place floorplan-check own-checks clean \
        signoff signoff-corr signoff-top signoff-runs signoff-run-corr signoff-run-top \
        signoff-checks check-floorplan check-flat check-htree-layers check-own check-views \
        views-top-signoff signoff-pictures htree budget-tables budget-tables-test

all: place

include flow/checks.mk

# The partition's views reuse the extraction that corr-views-spef made
VIEWS_CORR_SPEF := build/flow/olt_corr/final_spef/parasitics
include flow/views.mk

# ----------------------------------------------------------------------------
# Reference model and bench cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_olt_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be the ones that the model and generator write now
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench: bench-top bench-corr

bench-top:
	$(SIGNOFF) run signoff/olt_top.toml --only lock,design,bench,mutants \
	  -j $(NUM_CORES) --out $(CHECKS)/olt_top.bench

bench-corr:
	$(SIGNOFF) run signoff/olt_corr.toml --only lock,design,bench \
	  -j $(NUM_CORES) --out $(CHECKS)/olt_corr.bench

# Line and branch coverage over every bench run, at both levels
coverage:
	$(SIGNOFF) run signoff/olt_top.toml --only lock,coverage \
	  -j $(NUM_CORES) --out $(CHECKS)/olt_top.coverage
	$(SIGNOFF) run signoff/olt_corr.toml --only lock,coverage \
	  -j $(NUM_CORES) --out $(CHECKS)/olt_corr.coverage

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

# Partition through global placement with its checks, and the early sign-off
# of both levels
flow-ci:
	$(FLOW) ci

# Both levels placed on their floorplans
place:
	$(FLOW) corr-place
	$(FLOW) corr-repair
	$(FLOW) corr-views
	$(FLOW) top-place
	$(FLOW) top-repair

floorplan-check:
	$(FLOW) floorplan-check

# The project's own checks on the placed levels, each with its failing case
own-checks: four-state four-state-bad scan-shift scan-shift-bad scan-shift-sync-bad

# ----------------------------------------------------------------------------
# Both levels to GDS and their sign-off
# ----------------------------------------------------------------------------

ROUTED_VIEWS := CORR_VIEWS=$(CURDIR)/build/views/olt_corr

# Databases that sign-off judges, after each level's ECO
ECO_CORR_ODB := build/flow/olt_corr/results/ihp-sg13g2/olt_corr/eco/6_final.odb
ECO_TOP_ODB  := build/flow/olt_top/results/ihp-sg13g2/olt_top/eco/6_final.odb

# The partition is routed first, so that the top reads its routed views from
# the floorplan on. Each level's sign-off runs whole and records its figures.
# The prerequisites order the work, so that `make -k -j3 signoff` runs the
# partition's sign-off beside the top's flow, and the top's sign-off beside
# the top's views and the project's own checks; every check runs and the
# make fails at the end if any failed. The stages call their sub-makes with
# -j1, since each stage runs its own threads.
#
# Each stage leaves a stamp in build/stamps when it ends. A make that stops
# (a check that fails, or the machine) takes up again at the first stage
# without a stamp when it is run again, and a stage is made again only when
# the content of the files that the flow reads changes, not their dates.
# There are five digests. build/stamps/inputs covers every file that the
# stages read; the top's sign-off and the checks follow it. The layout stages
# leave out the bench, its cases and the model (BENCH_ONLY), which only
# sign-off reads: the top's ECO stages, views and pictures follow
# build/stamps/inputs-flow. The top's stages up to its routed database (and
# sign-off's extraction of it) follow build/stamps/inputs-top, which also
# leaves out the files that only the ECO stages read (ECO_ONLY). The
# partition's layout stages follow build/stamps/inputs-corr-flow and its
# whole sign-off build/stamps/inputs-corr, both without the files that only
# the top reads (TOP_ONLY: names with olt_top, top_, htree or flat in them);
# the layout stages also leave out the RTL files that the partition's design
# description does not list (TOP_RTL), which its sign-off's bench reads.
# So a change to a test does not lay out either level again, a change to the
# top's ECO does not route the top again, and a change to a top script does
# not route the partition again. Every stage after a changed digest is
# redone, since the stages read each other's results, and the later stages
# follow the earlier by their prerequisites. signoff/pending is left out of
# all five: it changes sign-off's verdict, not what a stage makes.
STAMPS       := build/stamps
STAGE_INPUTS := Makefile constraints designs flow model rtl scripts signoff tb tests
TOP_ONLY     := -e 'olt_top' -e '/top_' -e 'htree' -e 'flat'
ECO_ONLY     := -e '/top_eco' -e '/top_clock_eco' -e '/top_clock_balance' -e '/top_detours'
BENCH_ONLY   := -e '^tb/' -e '^tests/' -e '^model/'
CORR_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/olt_corr.json'))['files']))")
TOP_RTL      := $(addprefix -e ,$(filter-out $(CORR_RTL),$(wildcard rtl/*.sv)))

.PHONY: FORCE
$(STAMPS)/inputs: FORCE
	@mkdir -p $(STAMPS)
	@find $(STAGE_INPUTS) -type f ! -path signoff/pending | LC_ALL=C sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stages: inputs changed, the top's stages are made again"; fi

$(STAMPS)/inputs-flow: $(STAMPS)/inputs
	@find $(STAGE_INPUTS) -type f ! -path signoff/pending | LC_ALL=C sort | grep -v $(BENCH_ONLY) | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stages: the layout inputs changed, the top's ECO stages are made again"; fi

$(STAMPS)/inputs-top: $(STAMPS)/inputs
	@find $(STAGE_INPUTS) -type f ! -path signoff/pending | LC_ALL=C sort | grep -v $(BENCH_ONLY) | grep -v $(ECO_ONLY) | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stages: the top's flow inputs changed, its stages are made again"; fi

$(STAMPS)/inputs-corr-flow: $(STAMPS)/inputs
	@find $(STAGE_INPUTS) -type f ! -path signoff/pending | LC_ALL=C sort | grep -v $(BENCH_ONLY) | grep -v $(TOP_ONLY) | grep -v -x -F $(TOP_RTL) | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stages: the partition's layout inputs changed, its stages are made again"; fi

$(STAMPS)/inputs-corr: $(STAMPS)/inputs
	@find $(STAGE_INPUTS) -type f ! -path signoff/pending | LC_ALL=C sort | grep -v $(TOP_ONLY) | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stages: the partition's inputs changed, its stages are made again"; fi

# $(call stage,NAME,PREREQUISITE STAGES,COMMAND[,DIGEST]): one stage and its
# stamp; DIGEST is inputs (the default) or one of the others above
define stage
$(STAMPS)/$(1): $(STAMPS)/$(if $(4),$(4),inputs) $(addprefix $(STAMPS)/,$(2))
	$(3)
	touch $$@
endef

# $(call check,NAME,PREREQUISITE STAGES,COMMAND): a check whose verdict is
# kept in NAME.status, so that the stages that read its results (the views'
# read-back reads flat timing's) still run when it fails. make signoff fails
# at its end on any check that failed.
define check
$(STAMPS)/$(1): $(STAMPS)/inputs $(addprefix $(STAMPS)/,$(2))
	$(3); echo $$$$? > $(STAMPS)/$(1).status
	touch $$@
endef

$(eval $(call stage,corr-place,,$(FLOW) corr-place,inputs-corr-flow))
$(eval $(call stage,corr-repair,corr-place,$(FLOW) corr-repair,inputs-corr-flow))
$(eval $(call stage,corr-route,corr-repair,$(FLOW) corr-cts corr-grt corr-route corr-final,inputs-corr-flow))
$(eval $(call stage,corr-eco-spef,corr-route,$(FLOW) corr-eco-spef,inputs-corr-flow))
$(eval $(call stage,corr-eco,corr-eco-spef,$(FLOW) corr-eco corr-eco-final,inputs-corr-flow))
$(eval $(call stage,corr-views,corr-eco,$(FLOW) corr-views-spef && $(MAKE) -j1 views-corr,inputs-corr-flow))
$(eval $(call stage,top-place,corr-views,$(FLOW) top-place $(ROUTED_VIEWS),inputs-top))
$(eval $(call stage,top-repair,top-place,$(FLOW) top-repair $(ROUTED_VIEWS),inputs-top))
$(eval $(call stage,top-tree,top-repair,$(FLOW) top-htree top-tree-repair $(ROUTED_VIEWS),inputs-top))
# The H-tree's pre-route and its wires' insertion after the full detailed
# route are part of flow.mk's top-route.
$(eval $(call stage,top-grt,top-tree,$(FLOW) top-grt top-grt-timing $(ROUTED_VIEWS),inputs-top))
$(eval $(call stage,top-route,top-grt,$(FLOW) top-route top-final $(ROUTED_VIEWS),inputs-top))
$(eval $(call stage,top-eco-spef,top-route,$(FLOW) top-eco-spef $(ROUTED_VIEWS),inputs-top))
$(eval $(call stage,top-clock-eco,top-eco-spef,$(FLOW) top-clock-eco $(ROUTED_VIEWS),inputs-flow))
$(eval $(call stage,top-eco,top-clock-eco,$(FLOW) top-eco top-eco-final $(ROUTED_VIEWS),inputs-flow))

# Whole sign-off of each level, recorded in runs/signoff.csv
$(eval $(call stage,run-corr,corr-views,$(SIGNOFF) run signoff/olt_corr.toml -j $(SIGNOFF_JOBS) --record,inputs-corr))
$(eval $(call stage,run-top,top-eco,$(SIGNOFF) run signoff/olt_top.toml -j $(NUM_CORES) --record))

# The project's own checks on the databases that sign-off judges. Flat timing
# reads the partition's whole sign-off run and the top's views' extraction
# (the same extraction of the same database as the top's sign-off run).
$(eval $(call check,check-floorplan,top-eco,$(FLOW) floorplan-check))
$(eval $(call stage,views-top,top-eco,$(MAKE) -j1 views-top,inputs-flow))
$(eval $(call check,check-flat,views-top run-corr,$(FLOW) flat-timing FLAT_TOP_SIGNOFF=$(CURDIR)/build/views/olt_top/work/extraction))
$(eval $(call check,check-htree-layers,top-eco,$(FLOW) top-htree-layers htree-layers-bad $(ROUTED_VIEWS) HTREE_ODB=$(CURDIR)/$(ECO_TOP_ODB) HTREE_SDC=$(CURDIR)/$(ECO_TOP_ODB:.odb=.sdc)))
$(eval $(call check,check-own,top-eco,$(MAKE) -j1 own-checks CHECKS_CORR_ODB=$(ECO_CORR_ODB) CHECKS_TOP_ODB=$(ECO_TOP_ODB)))
$(eval $(call check,check-views,check-flat,$(MAKE) -j1 views-check views-check-bad))

# Routed pictures of both levels, into runs/
$(eval $(call stage,pictures,top-eco,$(FLOW) corr-picture-routed top-picture-routed,inputs-flow))

CHECK_STAGES := check-floorplan check-flat check-htree-layers check-own check-views

signoff: signoff-runs signoff-checks signoff-pictures
	@failed=""; for name in $(CHECK_STAGES); do \
	  test "`cat $(STAMPS)/$$name.status 2>/dev/null`" = 0 || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed checks:$$failed"; exit 1; fi
signoff-corr:       $(STAMPS)/corr-views
signoff-top:        $(STAMPS)/top-eco
signoff-runs:       $(STAMPS)/run-corr $(STAMPS)/run-top
signoff-run-corr:   $(STAMPS)/run-corr
signoff-run-top:    $(STAMPS)/run-top
signoff-checks:     check-floorplan check-flat check-htree-layers check-own check-views
check-floorplan:    $(STAMPS)/check-floorplan
views-top-signoff:  $(STAMPS)/views-top
check-flat:         $(STAMPS)/check-flat
check-htree-layers: $(STAMPS)/check-htree-layers
check-own:          $(STAMPS)/check-own
check-views:        $(STAMPS)/check-views
signoff-pictures:   $(STAMPS)/pictures

# The H-tree again from the placed top, after a change of placement
htree:
	$(FLOW) top-htree $(ROUTED_VIEWS)

# ----------------------------------------------------------------------------
# Slack by budget group
# ----------------------------------------------------------------------------

# The tables of the specification (section 10) and the integration notes
# (section 5), from the views and flat timing that make signoff left in
# build/; BUDGET_RUN names the run in them
BUDGET_TABLES := build/budget_tables
budget-tables:
	test -n "$(BUDGET_RUN)" || { echo "name the run: make budget-tables BUDGET_RUN=..."; exit 1; }
	$(PYTHON) scripts/budget_tables.py --views build/views --flat build/flat \
	  --run "$(BUDGET_RUN)" --out doc/budget_slack.rst

# The generator on a made-up case, and refusing a case whose fast port
# table has lost a port
budget-tables-test:
	rm -rf $(BUDGET_TABLES)
	$(PYTHON) tests/cases/budget_tables/make_case.py $(BUDGET_TABLES)/good
	$(PYTHON) scripts/budget_tables.py --views $(BUDGET_TABLES)/good/views \
	  --flat $(BUDGET_TABLES)/good/flat --run case --out $(BUDGET_TABLES)/good.rst
	grep -q 'partition chains' $(BUDGET_TABLES)/good.rst
	$(PYTHON) tests/cases/budget_tables/make_case.py --bad $(BUDGET_TABLES)/bad
	$(PYTHON) scripts/budget_tables.py --views $(BUDGET_TABLES)/bad/views \
	  --flat $(BUDGET_TABLES)/bad/flat --run case --out $(BUDGET_TABLES)/bad.rst \
	  > $(BUDGET_TABLES)/bad.log 2>&1; test $$? -eq 2
	grep -q 'FAIL  olt_corr fast ``rst_n``: no port matches' $(BUDGET_TABLES)/bad.log
	test ! -e $(BUDGET_TABLES)/bad.rst

# ----------------------------------------------------------------------------
# Test entry point
# ----------------------------------------------------------------------------

test: model-test cases-check budget-tables-test bench coverage flow-ci

clean:
	rm -rf build/flow build/signoff build/views build/stamps
