# ============================================================================
# views.mk : hand-off views of olt_corr and olt_top
# ============================================================================

VIEWS_OUT     ?= build/views
VIEWS_THREADS ?= 3
PYTHON_EXE    ?= python3
VIEWS_KIT     := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM    := RM_IHPSG13_1P_256x64_c2_bm_bist

# The routed levels, from ORFS's work folders of the closing run. Sign-off
# extracts each level into VIEWS_OUT unless VIEWS_*_SPEF names an extraction
# of the same database made before.
VIEWS_CORR_WORK ?= build/flow/olt_corr
VIEWS_TOP_WORK  ?= build/flow/olt_top
VIEWS_CORR_SPEF ?= $(VIEWS_OUT)/olt_corr/work/extraction/parasitics
VIEWS_TOP_SPEF  ?= $(VIEWS_OUT)/olt_top/work/extraction/parasitics
VIEWS_CORR_RUN  ?=
VIEWS_TOP_RUN   ?=

# Flat timing of the same databases, for the read-back
VIEWS_FLAT ?= build/flat

VIEWS_CORR_FINAL  := $(VIEWS_CORR_WORK)/results/ihp-sg13g2/olt_corr/eco
# The top's variant is the one that its sign-off judges
VIEWS_TOP_VARIANT := $(shell sed -n 's/^variant *= *"\(.*\)"/\1/p' signoff/olt_top.toml)
VIEWS_TOP_FINAL   := $(VIEWS_TOP_WORK)/results/ihp-sg13g2/olt_top/$(VIEWS_TOP_VARIANT)
VIEWS_CORR_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
VIEWS_TOP_LAYERS  := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Corners by their file names
VIEWS_CORNERS := slow typ fast
views_spef    = $(1:slow=slow_1p08V_125C)
views_name    = $(subst typ,typ_1p20V_25C,$(subst fast,fast_1p32V_m40C,$(call views_spef,$(1))))
views_cells   = $(VIEWS_KIT)/lib/sg13g2_stdcell_$(call views_name,$(1)).lib
views_memory  = $(VIEWS_KIT)/lib/$(VIEWS_SRAM)_$(subst m40C,m55C,$(call views_name,$(1))).lib

.PHONY: views views-corr views-top views-check views-check-corr views-check-top views-check-bad

views: views-corr views-top

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# One extraction writes all three corners, so each rule names them as one
# group, with % standing for the dot
views_spef_files = $(foreach corner,$(VIEWS_CORNERS),$(1)/$(call views_name,$(corner))$(2)spef)

$(call views_spef_files,$(VIEWS_OUT)/olt_corr/work/extraction/parasitics,%):
	signoff run signoff/olt_corr.toml --only parasitics -j $(VIEWS_THREADS) \
	  --out $(VIEWS_OUT)/olt_corr/work/extraction

$(call views_spef_files,$(VIEWS_OUT)/olt_top/work/extraction/parasitics,%):
	signoff run signoff/olt_top.toml -D top=$(VIEWS_TOP_WORK) --only parasitics -j $(VIEWS_THREADS) \
	  --out $(VIEWS_OUT)/olt_top/work/extraction

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) final folder, $(3) SPEF folder, $(4) Liberty of the level's
# macros for a corner, $(5) obstructed layers, $(6) supply layer, $(7) run,
# $(8) estimate note. Each corner's Liberty view is written in a session of
# its own, since the model takes every loaded corner's worst. The port timing
# and the drivers' transitions come first, from a session that reads the
# extraction ahead of the SDC, and the model session reads them the other way
# round (views_ports.tcl and views_write.tcl say why).
views_session = OLT_LEVEL=$(1) OLT_CORNER=$(2) OLT_VIEWS=$(abspath $(VIEWS_OUT)/$(1)) OLT_ODB=$(3)/6_final.odb \
	  OLT_LIBS="$(call views_cells,$(2)) $(call views_memory,$(2)) $(call $(5),$(2))" \
	  OLT_SDC=constraints/$(1)_func.sdc OLT_SPEF=$(4)/$(call views_name,$(2)).spef

define views_level
	test -f $(2)/6_final.odb
	test -f $(2)/6_final.gds
	$(foreach corner,$(VIEWS_CORNERS),
	test $(3)/$(call views_name,$(corner)).spef -nt $(2)/6_final.odb)
	rm -rf $(VIEWS_OUT)/$(1)/$(1)* $(VIEWS_OUT)/$(1)/work/*.log $(VIEWS_OUT)/$(1)/work/*_transitions.txt
	mkdir -p $(VIEWS_OUT)/$(1)/work
	$(foreach corner,$(VIEWS_CORNERS),
	$(call views_session,$(1),$(corner),$(2),$(3),$(4)) \
	  openroad -no_init -exit -threads $(VIEWS_THREADS) flow/scripts/views_ports.tcl \
	  > $(VIEWS_OUT)/$(1)/work/ports_$(corner).log 2>&1
	$(call views_session,$(1),$(corner),$(2),$(3),$(4)) OLT_RUN="$(7)" OLT_ESTIMATE="$(8)" \
	  openroad -no_init -exit -threads $(VIEWS_THREADS) flow/scripts/views_write.tcl \
	  > $(VIEWS_OUT)/$(1)/work/write_$(corner).log 2>&1
	cp $(3)/$(call views_name,$(corner)).spef $(VIEWS_OUT)/$(1)/$(1)_$(corner).spef)
	OLT_LEVEL=$(1) OLT_VIEWS=$(abspath $(VIEWS_OUT)/$(1)) OLT_ODB=$(2)/6_final.odb \
	  openroad -no_init -exit -threads 1 flow/scripts/views_abstract.tcl > $(VIEWS_OUT)/$(1)/work/abstract.log 2>&1
	python3 flow/scripts/views_lef.py $(VIEWS_OUT)/$(1)/work/$(1).lef $(VIEWS_OUT)/$(1)/$(1).lef \
	  --obstruct "$(5)" --supply-layer $(6)
	cp $(2)/6_final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(VIEWS_OUT)/$(1)/
	ls -l $(VIEWS_OUT)/$(1)
endef

views_no_macros   =
views_corr_macros = $(VIEWS_OUT)/olt_corr/olt_corr_$(1).lib

views-corr: $(call views_spef_files,$(VIEWS_CORR_SPEF),.)
	$(call views_level,olt_corr,$(VIEWS_CORR_FINAL),$(VIEWS_CORR_SPEF),views_no_macros,$(VIEWS_CORR_LAYERS),Metal5,$(VIEWS_CORR_RUN),)

# The top times its partitions by their own views, written first
views-top: $(call views_spef_files,$(VIEWS_TOP_SPEF),.)
	test -f $(VIEWS_OUT)/olt_corr/olt_corr_slow.lib
	$(call views_level,olt_top,$(VIEWS_TOP_FINAL),$(VIEWS_TOP_SPEF),views_corr_macros,$(VIEWS_TOP_LAYERS),TopMetal2,$(VIEWS_TOP_RUN),paths through a partition rest on its Liberty view.)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# $(1) level, $(2) obstructed layers, $(3) supply layer, $(4) merged masters,
# $(5) corners compared with flat timing
# Every part runs and leaves its exit status, and the last line fails on any
# part that failed, so that a miss at one corner still reads the others back
define views_read_back
	rm -rf $(VIEWS_OUT)/check/$(1)
	mkdir -p $(VIEWS_OUT)/check/$(1)
	$(PYTHON_EXE) flow/scripts/views_check.py layout --lef $(VIEWS_OUT)/$(1)/$(1).lef --gds $(VIEWS_OUT)/$(1)/$(1).gds \
	  --layer-map $(VIEWS_KIT)/sg13g2.map --obstruct "$(2)" --supply-layer $(3) --merged "$(4)" \
	  > $(VIEWS_OUT)/check/$(1)/layout.txt; echo $$? > $(VIEWS_OUT)/check/$(1)/layout.status; cat $(VIEWS_OUT)/check/$(1)/layout.txt
	$(foreach corner,$(VIEWS_CORNERS),
	OLT_LEVEL=$(1) OLT_CORNER=$(corner) OLT_OUT=$(VIEWS_OUT)/check/$(1) OLT_CELL_LIB=$(call views_cells,$(corner)) \
	  OLT_VIEW_LIB=$(VIEWS_OUT)/$(1)/$(1)_$(corner).lib OLT_SDC=constraints/$(1)_func.sdc \
	  OLT_PORTS=$(VIEWS_OUT)/$(1)/$(1)_$(corner)_ports.txt \
	  sta -no_init -exit flow/scripts/views_timing.tcl > $(VIEWS_OUT)/check/$(1)/timing_$(corner).log 2>&1; \
	  echo $$? > $(VIEWS_OUT)/check/$(1)/timing_$(corner).status
	test "`cat $(VIEWS_OUT)/check/$(1)/timing_$(corner).status`" != 0 || \
	  python3 flow/scripts/views_check.py timing --ports $(VIEWS_OUT)/$(1)/$(1)_$(corner)_ports.txt \
	  --view-ports $(VIEWS_OUT)/check/$(1)/$(1)_$(corner)_view_ports.txt \
	  $(if $(filter $(corner),$(5)),--flat $(VIEWS_FLAT)/$(corner)/func) \
	  > $(VIEWS_OUT)/check/$(1)/timing_$(corner).txt; echo $$? > $(VIEWS_OUT)/check/$(1)/check_$(corner).status; \
	  cat $(VIEWS_OUT)/check/$(1)/timing_$(corner).txt)
	test -z "`cat $(VIEWS_OUT)/check/$(1)/*.status | grep -v '^0$$'`"
	test `ls $(VIEWS_OUT)/check/$(1)/*.status | wc -l` -eq 7
endef

views-check: views-check-corr views-check-top

views-check-corr:
	$(call views_read_back,olt_corr,$(VIEWS_CORR_LAYERS),Metal5,,)

views-check-top:
	$(call views_read_back,olt_top,$(VIEWS_TOP_LAYERS),TopMetal2,olt_corr $(VIEWS_SRAM),slow fast)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# A partition LEF with clk moved one pin pitch must fail the pin check, and
# the slow corner's port timing set on the fast view must fail the slack
VIEWS_BAD := $(VIEWS_OUT)/check/bad

views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	awk -f tests/cases/views/move_pin.awk $(VIEWS_OUT)/olt_corr/olt_corr.lef > $(VIEWS_BAD)/olt_corr.lef
	if $(PYTHON_EXE) flow/scripts/views_check.py layout --lef $(VIEWS_BAD)/olt_corr.lef \
	  --gds $(VIEWS_OUT)/olt_corr/olt_corr.gds --layer-map $(VIEWS_KIT)/sg13g2.map \
	  --obstruct "$(VIEWS_CORR_LAYERS)" --supply-layer Metal5 > $(VIEWS_BAD)/layout.txt 2>&1; then exit 1; fi
	cat $(VIEWS_BAD)/layout.txt
	grep -q "^FAIL  pins .*clk" $(VIEWS_BAD)/layout.txt
	OLT_LEVEL=olt_corr OLT_CORNER=fast OLT_OUT=$(VIEWS_BAD) OLT_CELL_LIB=$(call views_cells,slow) \
	  OLT_VIEW_LIB=$(VIEWS_OUT)/olt_corr/olt_corr_fast.lib OLT_SDC=constraints/olt_corr_func.sdc \
	  OLT_PORTS=$(VIEWS_OUT)/olt_corr/olt_corr_slow_ports.txt \
	  sta -no_init -exit flow/scripts/views_timing.tcl > $(VIEWS_BAD)/timing.log 2>&1
	if python3 flow/scripts/views_check.py timing --ports $(VIEWS_OUT)/olt_corr/olt_corr_slow_ports.txt \
	  --view-ports $(VIEWS_BAD)/olt_corr_fast_view_ports.txt > $(VIEWS_BAD)/timing.txt 2>&1; then exit 1; fi
	cat $(VIEWS_BAD)/timing.txt
	grep -q "^FAIL  view_slack_ns" $(VIEWS_BAD)/timing.txt
