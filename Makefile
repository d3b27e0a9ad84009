# Di-muon selector

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

RTL_PACKAGES := rtl/dms_pkg.sv rtl/dms_tables_pkg.sv rtl/dms_top_pkg.sv
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# Content stamps
# A stage depends on the sums of its inputs, not on their dates, because every session lays
# the checkout anew. $(call stamp,FILES,RECIPE) rewrites the stamp only when a sum, the text of
# the stage's recipe or the tools change.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(subst ','"'"',$(subst $(newline), ,$(2)))'; echo "$(TOOL_VERSIONS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

define newline


endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------------------
# Layout flow of the tile
# ---------------------------------------------------------------------------------------

# The tile's sources are those that sign-off judges, in the order of its design file.
TILE := build/dms_tile
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dms_tile.json"))["files"]))')
TILE_SDC := $(sort $(wildcard constraints/dms_tile.*.sdc))
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/dms_tile/setup.tcl $(LAYOUT_RUNNER)

.PHONY: tile-synth tile-floorplan tile-global tile-placed tile-clock tile-routed tile-eco tile-final tile-gds tile-picture
.PHONY: tile-equivalence tile-layout-check tile-ci

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-global: $(TILE)/global.odb
tile-placed: $(TILE)/placed.odb
tile-clock: $(TILE)/clock.odb
tile-routed: $(TILE)/routed.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-picture: $(TILE)/final.png
tile-equivalence: $(TILE)/equivalence/pass
tile-layout-check: $(TILE)/global.layout-check

# CI: synthesis, floorplan and global placement with the scan chains, the floorplan and scan
# check, and the proof of the placed netlist against the RTL. Sign-off's early run reads
# $(TILE)/global.def.
tile-ci: tile-layout-check tile-equivalence

$(TILE)/synth.sha: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(value synthesize))

$(TILE)/synth.v: $(TILE)/synth.sha
	rm -rf $(TILE)/synth_stages
	$(call synthesize,dms_tile,constraints/dms_tile.func.sdc,$(TILE),rst_n,,$(TILE_RTL))

$(TILE)/floorplan.sha: $(TILE)/synth.v FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/floorplan.tcl flow/dms_tile/pdn.tcl flow/scan/swap.tcl,$(value layout_stage))

$(TILE)/floorplan.odb: $(TILE)/floorplan.sha
	$(call layout_stage,flow/dms_tile/floorplan.tcl,$(TILE)/floorplan.log,power_grid)

$(TILE)/global.sha: $(TILE)/floorplan.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/place.tcl flow/scan/stitch.tcl,$(value layout_stage))

$(TILE)/global.odb: $(TILE)/global.sha
	$(call layout_stage,flow/dms_tile/place.tcl,$(TILE)/global.log,clocked timed)

$(TILE)/placed.sha: $(TILE)/global.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/place_detail.tcl,$(value layout_stage))

$(TILE)/placed.odb: $(TILE)/placed.sha
	$(call layout_stage,flow/dms_tile/place_detail.tcl,$(TILE)/placed.log,placement power_grid clocked timed)

$(TILE)/clock.sha: $(TILE)/placed.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/clock.tcl,$(value layout_stage_corners))

$(TILE)/clock.odb: $(TILE)/clock.sha
	$(call layout_stage_corners,flow/dms_tile/clock.tcl,$(TILE)/clock.log,placement power_grid clocked timed setup hold limits)

$(TILE)/routed.sha: $(TILE)/clock.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/route.tcl,$(value layout_stage_corners))

$(TILE)/routed.odb: $(TILE)/routed.sha
	$(call layout_stage_corners,flow/dms_tile/route.tcl,$(TILE)/routed.log,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW))

# The ECO stage runs on every build: it repairs what routing left, routes the nets that it
# touched again, and passes the routed database on unchanged when nothing is left.
$(TILE)/eco.sha: $(TILE)/routed.odb FORCE
	$(call stamp,$< $(TILE)/routed.spef $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/eco.tcl,$(value layout_stage_corners))

$(TILE)/eco.odb: $(TILE)/eco.sha
	$(call layout_stage_corners,flow/dms_tile/eco.tcl,$(TILE)/eco.log,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW))

$(TILE)/final.sha: $(TILE)/eco.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/finish.tcl,$(value layout_stage_corners))

$(TILE)/final.odb: $(TILE)/final.sha
	$(call layout_stage_corners,flow/dms_tile/finish.tcl,$(TILE)/final.log,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW))

# GDS and picture
# The final DEF is streamed with the kit's cell layouts, by the platform's layer map.
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
TILE_GDS_VIEWS := --tech $(KIT)/KLayout/asap7.lyt \
	--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--cells $(foreach vt,L R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/gds.sha: $(TILE)/final.odb FORCE
	$(call stamp,$(TILE)/final.def scripts/def2gds.py,$(TILE_GDS_VIEWS))

$(TILE)/final.gds: $(TILE)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(TILE)/final.def $@ $(TILE_GDS_VIEWS) > $(TILE)/gds.log 2>&1 || { tail -5 $(TILE)/gds.log; exit 1; }
	cat $(TILE)/gds.log

$(TILE)/picture.sha: $(TILE)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(TILE)/final.png: $(TILE)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(TILE)/final.gds $@

$(TILE)/equivalence.sha: $(TILE)/global.odb FORCE
	$(call stamp,$< $(TILE)/synth.v $(TILE_RTL) $(EQUIVALENCE_SCRIPTS),$(value equivalence))

$(TILE)/equivalence/pass: $(TILE)/equivalence.sha
	$(call equivalence,dms_tile,$(TILE)/global.odb,$(TILE)/synth_stages,$(TILE)/equivalence,$(TILE_RTL),rst_n)
	touch $@

$(TILE)/layout-check.sha: $(TILE)/global.odb FORCE
	$(call stamp,$(TILE)/global.def scripts/check_floorplan.tcl flow/dms_tile/setup.tcl signoff/dms_tile.limits.toml)

$(TILE)/global.layout-check: $(TILE)/layout-check.sha
	BLOCK=dms_tile DEF=$(TILE)/global.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(TILE)/global.layout-check.log 2>&1 || { tail -20 $(TILE)/global.layout-check.log; exit 1; }
	tail -3 $(TILE)/global.layout-check.log
	touch $@

# ---------------------------------------------------------------------------------------
# Tile views and the top
# ---------------------------------------------------------------------------------------

include flow/dms_top/rules.mk

include scripts/checks.mk

# ---------------------------------------------------------------------------------------
# Release 1.1: duplicate pairs, as an ECO on the released layouts
# ---------------------------------------------------------------------------------------

# The 1.1 sources are a copy of the released ones with the patches of eco/ applied. The copy
# is what the ECO's synthesis, equivalence and benches read.
ECO_SOURCES := build/eco/sources
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f tb/README.rst))

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

build/eco/sources.sha: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SOURCES)/applied: build/eco/sources.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp --parents $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; done
	touch $@

# The tile's ECO
# The patched tile is synthesised for the equivalence check and sign-off; its layout is the
# released database with the compare added by flow/dms_tile/duplicate_eco.tcl.
TILE_ECO := build/dms_tile_eco
TILE_ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(TILE_RTL))

.PHONY: tile-eco-synth tile-eco-final tile-eco-gds tile-eco-equivalence tile-eco-views

tile-eco-synth: $(TILE_ECO)/synth.v
tile-eco-final: $(TILE_ECO)/final.odb
tile-eco-gds: $(TILE_ECO)/final.gds
tile-eco-equivalence: $(TILE_ECO)/equivalence/pass

$(TILE_ECO)/synth.sha: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(TILE_ECO_RTL) $(TILE_SDC) tools/synth.tcl,$(value synthesize))

$(TILE_ECO)/synth.v: $(TILE_ECO)/synth.sha
	rm -rf $(TILE_ECO)/synth_stages
	$(call synthesize,dms_tile,constraints/dms_tile.func.sdc,$(TILE_ECO),rst_n,,$(TILE_ECO_RTL))

$(TILE_ECO)/final.sha: $(TILE)/final.odb FORCE
	$(call stamp,$< $(TILE_SDC) $(FLOW_LIB) flow/dms_tile/duplicate_eco.tcl,$(value layout_stage_corners))

$(TILE_ECO)/final.odb: export BUILD_DIR = $(TILE_ECO)
$(TILE_ECO)/final.odb: export ECO_START_DB = $(TILE)/final.odb
$(TILE_ECO)/final.odb: $(TILE_ECO)/final.sha
	$(call layout_stage_corners,flow/dms_tile/duplicate_eco.tcl,$(TILE_ECO)/final.log,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW))
	grep -E '^eco: ' $(TILE_ECO)/final.log

$(TILE_ECO)/gds.sha: $(TILE_ECO)/final.odb FORCE
	$(call stamp,$(TILE_ECO)/final.def scripts/def2gds.py,$(TILE_GDS_VIEWS))

$(TILE_ECO)/final.gds: $(TILE_ECO)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(TILE_ECO)/final.def $@ $(TILE_GDS_VIEWS) > $(TILE_ECO)/gds.log 2>&1 || { tail -5 $(TILE_ECO)/gds.log; exit 1; }
	cat $(TILE_ECO)/gds.log

$(TILE_ECO)/equivalence.sha: $(TILE_ECO)/final.odb $(TILE_ECO)/synth.v FORCE
	$(call stamp,$(TILE_ECO)/final.odb $(TILE_ECO)/synth.v $(TILE_ECO_RTL) $(EQUIVALENCE_SCRIPTS),$(value equivalence))

$(TILE_ECO)/equivalence/pass: $(TILE_ECO)/equivalence.sha
	$(call equivalence,dms_tile,$(TILE_ECO)/final.odb,$(TILE_ECO)/synth_stages,$(TILE_ECO)/equivalence,$(TILE_ECO_RTL),rst_n)
	touch $@

# Views of the ECO'd tile for the top
ECO_VIEWS := build/dms_tile_eco_views
ECO_VIEW_FILES := $(ECO_VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/dms_tile.$(corner).lib)

tile-eco-views: $(ECO_VIEW_FILES)

$(eval $(call tile_view_rules,$(ECO_VIEWS),$(TILE_ECO)/final.odb,$(TILE_ECO)/final.spef,1))

# The top's ECO
# The top keeps its released layout. Its sources are synthesised again against the ECO'd
# tile's views for sign-off's equivalence check, and its GDS is merged again with the ECO'd
# tile's.
TOP_ECO := build/dms_top_eco
TOP_ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(TOP_RTL))
TOP_ECO_VIEWS := $(ECO_VIEWS)/dms_tile.lef $(ECO_VIEWS)/dms_tile.ss.lib

.PHONY: top-eco-synth top-eco-final top-eco-gds

top-eco-synth: $(TOP_ECO)/synth.v
top-eco-final: $(TOP_ECO)/final.def $(TOP_ECO)/released.odb
top-eco-gds: $(TOP_ECO)/final.gds

$(TOP_ECO)/synth.sha: $(ECO_SOURCES)/applied $(TOP_ECO_VIEWS) FORCE
	$(call stamp,$(TOP_ECO_RTL) $(TOP_SDC) $(TOP_ECO_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(TOP_ECO)/synth.v: $(TOP_ECO)/synth.sha
	rm -rf $(TOP_ECO)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top.func.sdc,$(TOP_ECO),rst_n s_axi_aresetn,$(ECO_VIEWS)/dms_tile.lef,$(ECO_VIEWS)/dms_tile.ss.lib,$(TOP_ECO_RTL))

$(TOP_ECO)/final.sha: $(TOP)/final.odb FORCE
	$(call stamp,$(addprefix $(TOP)/final.,odb def v))

$(TOP_ECO)/final.def: $(TOP_ECO)/final.sha
	cp $(addprefix $(TOP)/final.,odb def v) $(TOP_ECO)/

# The released top as an OpenROAD database, the start of the 1.1 top's [frozen] table
$(TOP_ECO)/released.sha: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.def $(VIEWS)/dms_tile.lef scripts/def_to_odb.tcl)

$(TOP_ECO)/released.odb: $(TOP_ECO)/released.sha
	DEF_IN=$(TOP)/final.def DEF_BLOCK_LEFS=$(VIEWS)/dms_tile.lef ODB_OUT=$@ openroad -no_splash -exit scripts/def_to_odb.tcl > $(TOP_ECO)/released.log 2>&1 || { tail -5 $(TOP_ECO)/released.log; exit 1; }
	grep '^def_to_odb:' $(TOP_ECO)/released.log

$(TOP_ECO)/gds.sha: $(TOP)/final.gds $(TOP_ECO)/final.def $(TILE_ECO)/final.gds FORCE
	$(call stamp,$(TOP)/own.gds $(TOP_ECO)/final.def $(TILE_ECO)/final.gds scripts/merge_gds.py)

$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.sha
	$(PYTHON_EXE) scripts/merge_gds.py $(TOP)/own.gds $@ --blocks $(TILE_ECO)/final.gds > $(TOP_ECO)/gds.log 2>&1 || { tail -5 $(TOP_ECO)/gds.log; exit 1; }
	grep -E '^merge_gds:' $(TOP_ECO)/gds.log

.PHONY: eco
eco: tile-eco-gds tile-eco-equivalence tile-eco-views top-eco-synth top-eco-final top-eco-gds

# ---------------------------------------------------------------------------------------
# Speed grade 0.9 ns
# ---------------------------------------------------------------------------------------

include flow/grade.mk

# ---------------------------------------------------------------------------------------
# Power recovery
# ---------------------------------------------------------------------------------------

include flow/lp.mk
include flow/spare.mk
include flow/spare_trial.mk
include flow/metal_base.mk
include flow/metal.mk

# ---------------------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------------------

# Tile GDS, LEF, Liberty at SS, TT and FF and netlist; top GDS and netlist; each level's
# DEF, parasitics and constraints by mode and corner.
HANDOFF := build/handoff
HANDOFF_LEVELS := dms_tile dms_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff

# Netlists for timing
# Fill and tap cells have no pins and no timing, so the hand-off netlists leave them out.
# They stay in the DEF and the GDS.
define handoff_netlist
grep -v -E '$(PHYSICAL_CELLS)' $(1) > $(2)
endef

# Parasitics
# The router's extractor ignores the cut layers' resistance (its SPEF was the same with
# and without it), so the hand-off parasitics come from OpenROAD's extractor on the final
# DEF, with the kit's via resistances.
define handoff_parasitics
HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(HANDOFF)/$(1)/$(1).def HANDOFF_TILE_LEF=$(HANDOFF)/dms_tile/dms_tile.lef \
HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(CHECK_THREADS) \
  -exit scripts/handoff_parasitics.tcl > $(HANDOFF)/logs/$(1).parasitics.log 2>&1 \
  && tail -1 $(HANDOFF)/logs/$(1).parasitics.log | grep -qx 'hand-off parasitics, $(1): pass' \
  || { tail -5 $(HANDOFF)/logs/$(1).parasitics.log; exit 1; }
endef

# Constraints
# One file a mode and corner, written from the project's SDC on the final layout with
# every figure resolved, then read into a fresh session on the hand-off files alone, whose
# worst slacks go into timing.txt for the comparison with sign-off in the own checks.
# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc HANDOFF_GRADE=$(HANDOFF_GRADE) \
HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_TILE_LIB=$(HANDOFF)/dms_tile/dms_tile.$(3).lib \
$(call check_session,scripts/handoff_sdc.tcl,$(HANDOFF)/logs/$(1).$(2).$(3).sdc.log)
endef

define handoff_timing
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_TABLE=$(HANDOFF)/logs/timing.$(1).$(2).$(3).txt \
HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef \
$(call $(HANDOFF_TIMER),$(HANDOFF_TIMING_SCRIPT),$(HANDOFF)/logs/$(1).$(2).$(3).timing.log)
endef

# The timer of the hand-off timing. The released sets keep the check session's. The
# recovered set is timed by OpenSTA, the timer of sign-off, since the session's timer read
# the recovered tile's worst setup path 3.9 ps short of sign-off's on the same files.
HANDOFF_TIMER := check_session
HANDOFF_TIMING_SCRIPT := scripts/handoff_timing.tcl

define sta_session
timeout $(CHECK_TIMEOUT) sta -no_splash -exit $(1) > $(2) 2>&1 \
  && grep -E '$(CHECK_SESSION_LINES)' $(2) \
  || { grep -E '$(CHECK_SESSION_LINES)|Error' $(2) | tail -40 || true; echo "timing session failed or timed out, see $(2)"; exit 1; }
endef

# Release 1.0 goes to build/handoff, release 1.1 to build/handoff-1.1, the 0.9 ns grade, whose
# functional constraints are its own, to build/handoff-fast and the power recovery to
# build/handoff-lp.
HANDOFF_GRADE :=
HANDOFF_TILE := $(TILE)
HANDOFF_TOP := $(TOP)
HANDOFF_VIEWS := $(VIEWS)

.PHONY: views handoff-set
views: tile-gds top-gds tile-views eco fast lp spare metal
	$(MAKE) handoff-set
	$(MAKE) handoff-set HANDOFF=build/handoff-1.1 HANDOFF_TILE=$(TILE_ECO) HANDOFF_TOP=$(TOP_ECO) HANDOFF_VIEWS=$(ECO_VIEWS)
	python3 scripts/compare_views.py build/handoff/dms_tile build/handoff-1.1/dms_tile | tee build/handoff-1.1/view_changes.txt
	$(MAKE) handoff-fast
	$(MAKE) handoff-lp
	$(MAKE) handoff-spare
	$(MAKE) handoff-metal

# The 0.9 ns grade's set. Its tile is a drop-in for 1.1's: the abstract outside its
# obstructions, which gain the SLVT implant layers, must equal the 1.1 abstract line for line.
.PHONY: handoff-fast
handoff-fast: fast tile-eco-views
	$(MAKE) handoff-set HANDOFF=build/handoff-fast HANDOFF_TILE=$(FAST_TILE) HANDOFF_TOP=$(FAST_TOP) HANDOFF_VIEWS=$(FAST_VIEWS) HANDOFF_GRADE=_fast
	diff <(sed '/^  OBS/,/^  END/d' $(ECO_VIEWS)/dms_tile.lef) <(sed '/^  OBS/,/^  END/d' build/handoff-fast/dms_tile/dms_tile.lef) \
	  > build/handoff-fast/lef_changes.txt && echo "handoff-fast: the tile's abstract equals 1.1's but for its obstructions" \
	  || { head -20 build/handoff-fast/lef_changes.txt; echo "handoff-fast: the tile's abstract differs from 1.1's"; exit 1; }

# The recovered part's set. Its tile is a drop-in for 1.1's: the abstract outside its
# obstructions must equal the 1.1 abstract line for line.
.PHONY: handoff-lp
handoff-lp: lp tile-eco-views
	$(MAKE) handoff-set HANDOFF=build/handoff-lp HANDOFF_TILE=$(LP_TILE) HANDOFF_TOP=$(LP_TOP) HANDOFF_VIEWS=$(LP_VIEWS) HANDOFF_TIMER=sta_session \
	  HANDOFF_TIMING_SCRIPT=scripts/handoff_timing_sta.tcl
	diff <(sed '/^  OBS/,/^  END/d' $(ECO_VIEWS)/dms_tile.lef) <(sed '/^  OBS/,/^  END/d' build/handoff-lp/dms_tile/dms_tile.lef) \
	  > build/handoff-lp/lef_changes.txt && echo "handoff-lp: the tile's abstract equals 1.1's but for its obstructions" \
	  || { head -20 build/handoff-lp/lef_changes.txt; echo "handoff-lp: the tile's abstract differs from 1.1's"; exit 1; }

# The spare-cell base's set. Its tile is a drop-in for 1.3's: the abstract outside its
# obstructions must equal the 1.3 abstract line for line. It is timed in OpenSTA as 1.3's is.
# Each level's set lists its spares with cell, group and place, and the register groups of
# its own logic that a spare gate can reach at SS.
.PHONY: handoff-spare
handoff-spare: spare tile-lp-views
	$(MAKE) handoff-set HANDOFF=build/handoff-spare HANDOFF_TILE=$(SPARE_TILE) HANDOFF_TOP=$(SPARE_TOP) HANDOFF_VIEWS=$(SPARE_VIEWS) HANDOFF_TIMER=sta_session \
	  HANDOFF_TIMING_SCRIPT=scripts/handoff_timing_sta.tcl
	$(call spare_list,$(SPARE_TILE)/final.def,build/handoff-spare/dms_tile/spares.csv,build/handoff-spare/logs/dms_tile.spares.log)
	$(call spare_list,$(SPARE_TOP)/final.def,build/handoff-spare/dms_top/spares.csv,build/handoff-spare/logs/dms_top.spares.log,$(SPARE_VIEWS)/dms_tile.lef)
	REACH_TABLE=build/handoff-spare/dms_tile/spare_reach.txt REACH_NETLIST=build/handoff-spare/dms_tile/dms_tile.v \
	REACH_SPEF=build/handoff-spare/dms_tile/dms_tile.spef REACH_SDC=build/handoff-spare/dms_tile/dms_tile.func.ss.sdc \
	  $(call sta_session,scripts/spare_reach.tcl,build/handoff-spare/logs/dms_tile.spare_reach.log)
	cat build/handoff-spare/dms_tile/spare_reach.txt
	REACH_LEVEL=dms_top REACH_TABLE=build/handoff-spare/dms_top/spare_reach.txt REACH_TILE_LIB=build/handoff-spare/dms_tile/dms_tile.ss.lib \
	REACH_NETLIST=build/handoff-spare/dms_top/dms_top.v REACH_SPEF=build/handoff-spare/dms_top/dms_top.spef \
	REACH_SDC=build/handoff-spare/dms_top/dms_top.func.ss.sdc \
	  $(call sta_session,scripts/spare_reach.tcl,build/handoff-spare/logs/dms_top.spare_reach.log)
	cat build/handoff-spare/dms_top/spare_reach.txt
	diff <(sed '/^  OBS/,/^  END/d' $(LP_VIEWS)/dms_tile.lef) <(sed '/^  OBS/,/^  END/d' build/handoff-spare/dms_tile/dms_tile.lef) \
	  > build/handoff-spare/lef_changes.txt && echo "handoff-spare: the tile's abstract equals 1.3's but for its obstructions" \
	  || { head -20 build/handoff-spare/lef_changes.txt; echo "handoff-spare: the tile's abstract differs from 1.3's"; exit 1; }

# Release 1.6's set. Its tile is a drop-in for 1.4's: the abstract outside its obstructions
# must equal the 1.4 abstract line for line. Its spare lists show the spares in use.
.PHONY: handoff-metal
handoff-metal: metal tile-spare-views
	$(MAKE) handoff-set HANDOFF=build/handoff-1.6 HANDOFF_TILE=$(METAL_TILE) HANDOFF_TOP=$(METAL_TOP) HANDOFF_VIEWS=$(METAL_VIEWS) HANDOFF_TIMER=sta_session \
	  HANDOFF_TIMING_SCRIPT=scripts/handoff_timing_sta.tcl HANDOFF_GRADE=_metal
	$(call spare_list,$(METAL_TILE)/final.def,build/handoff-1.6/dms_tile/spares.csv,build/handoff-1.6/logs/dms_tile.spares.log)
	$(call spare_list,$(METAL_TOP)/final.def,build/handoff-1.6/dms_top/spares.csv,build/handoff-1.6/logs/dms_top.spares.log,$(METAL_VIEWS)/dms_tile.lef)
	REACH_TABLE=build/handoff-1.6/dms_tile/spare_reach.txt REACH_NETLIST=build/handoff-1.6/dms_tile/dms_tile.v \
	REACH_SPEF=build/handoff-1.6/dms_tile/dms_tile.spef REACH_SDC=build/handoff-1.6/dms_tile/dms_tile.func.ss.sdc \
	  $(call sta_session,scripts/spare_reach.tcl,build/handoff-1.6/logs/dms_tile.spare_reach.log)
	cat build/handoff-1.6/dms_tile/spare_reach.txt
	REACH_LEVEL=dms_top REACH_TABLE=build/handoff-1.6/dms_top/spare_reach.txt REACH_TILE_LIB=build/handoff-1.6/dms_tile/dms_tile.ss.lib \
	REACH_NETLIST=build/handoff-1.6/dms_top/dms_top.v REACH_SPEF=build/handoff-1.6/dms_top/dms_top.spef \
	REACH_SDC=build/handoff-1.6/dms_top/dms_top.func.ss.sdc \
	  $(call sta_session,scripts/spare_reach.tcl,build/handoff-1.6/logs/dms_top.spare_reach.log)
	cat build/handoff-1.6/dms_top/spare_reach.txt
	$(MAKE) metal-paths
	diff <(sed '/^  OBS/,/^  END/d' $(SPARE_VIEWS)/dms_tile.lef) <(sed '/^  OBS/,/^  END/d' build/handoff-1.6/dms_tile/dms_tile.lef) \
	  > build/handoff-1.6/lef_changes.txt && echo "handoff-metal: the tile's abstract equals 1.4's but for its obstructions" \
	  || { head -20 build/handoff-1.6/lef_changes.txt; echo "handoff-metal: the tile's abstract differs from 1.4's"; exit 1; }

handoff-set:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/dms_tile $(HANDOFF)/dms_top $(HANDOFF)/logs
	cp $(HANDOFF_TILE)/final.gds $(HANDOFF)/dms_tile/dms_tile.gds
	cp $(HANDOFF_TILE)/final.def $(HANDOFF)/dms_tile/dms_tile.def
	cp $(HANDOFF_VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/dms_tile.$(corner).lib) $(HANDOFF)/dms_tile/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/dms_top/dms_top.gds
	cp $(HANDOFF_TOP)/final.def $(HANDOFF)/dms_top/dms_top.def
	$(call handoff_netlist,$(HANDOFF_TILE)/final.v,$(HANDOFF)/dms_tile/dms_tile.v)
	$(call handoff_netlist,$(HANDOFF_TOP)/final.v,$(HANDOFF)/dms_top/dms_top.v)
	$(call handoff_parasitics,dms_tile)
	$(call handoff_parasitics,dms_top)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),pids=; \
	  $(foreach corner,$(HANDOFF_CORNERS),( $(call handoff_sdc,$(level),$(mode),$(corner)) ) & pids="$$pids $$!"; ) \
	  for pid in $$pids; do wait $$pid || status=1; done; )) \
	exit $$status
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),pids=; \
	  $(foreach corner,$(HANDOFF_CORNERS),( $(call handoff_timing,$(level),$(mode),$(corner)) ) & pids="$$pids $$!"; ) \
	  for pid in $$pids; do wait $$pid || status=1; done; )) \
	exit $$status
	cat $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF)/logs/timing.$(level).$(mode).$(corner).txt))) > $(HANDOFF)/timing.txt
	cat $(HANDOFF)/timing.txt
	find $(HANDOFF) -path $(HANDOFF)/logs -prune -o -type f -print | sort

# ---------------------------------------------------------------------------------------
# Landing checks and sign-off
# ---------------------------------------------------------------------------------------

.PHONY: ci signoff signoff-tile signoff-top

# The README's test command
ci:
	scripts/run_ci.sh

# Every level from its sources to GDS, releases 1.0 and 1.1, the 0.9 ns grade, the power
# recovery, the spare-cell base and release 1.6, then for each of them the sign-off of the tile and of the
# top, the project's own checks on its hand-off set and the echo bench, which sign-off cannot
# run. Each signoff run ends on its verdict line; OPEN passes only while every failure
# stands in signoff/pending.
#
# The grade's sign-offs run beside 1.0's, the recovery's beside 1.1's and the spare-cell
# base's beside release 1.6's, on 7 jobs against 8, so that no more than 15 are busy; 1.0 and
# 1.1 keep the job count of their own release runs. A top's sign-off reads its tile's report,
# so each pair of tiles ends before the tops.
signoff: views
	$(MAKE) -j 2 signoff-tile signoff-tile-fast
	$(MAKE) -j 2 signoff-top signoff-top-fast
	$(MAKE) -k own-checks
	$(MAKE) echo-bench
	$(MAKE) -j 2 signoff-tile-eco signoff-tile-lp
	$(MAKE) -j 2 signoff-top-eco signoff-top-lp
	$(MAKE) -k own-checks-eco
	$(MAKE) echo-bench-eco
	$(MAKE) -k own-checks-fast
	$(MAKE) echo-bench-fast
	$(MAKE) -k own-checks-lp
	$(MAKE) echo-bench-lp
	$(MAKE) -j 2 signoff-tile-spare signoff-tile-metal
	$(MAKE) -j 2 signoff-top-spare signoff-top-metal
	$(MAKE) -k own-checks-spare
	$(MAKE) echo-bench-spare
	$(MAKE) -k own-checks-metal
	$(MAKE) echo-bench-metal

SIGNOFF_FLAGS :=
SIGNOFF_VERDICTS := PASS|OPEN

.PHONY: signoff-tile-eco signoff-top-eco own-checks-eco echo-bench-eco

SIGNOFF_JOBS_dms_tile_fast := 7
SIGNOFF_JOBS_dms_top_fast := 7
SIGNOFF_JOBS_dms_tile_lp := 7
SIGNOFF_JOBS_dms_top_lp := 7
SIGNOFF_JOBS_dms_tile_spare := 7
SIGNOFF_JOBS_dms_top_spare := 7
SIGNOFF_JOBS_dms_tile_metal := 8
SIGNOFF_JOBS_dms_top_metal := 8

# $(call signoff_run,CONFIGURATION)
define signoff_run
signoff run signoff/$(1).toml -j $(or $(SIGNOFF_JOBS_$(1)),8) $(SIGNOFF_FLAGS) | tee build/signoff-$(1).txt
grep -qE '^SIGNOFF ($(SIGNOFF_VERDICTS))' build/signoff-$(1).txt
endef

signoff-tile:
	$(call signoff_run,dms_tile)

signoff-top:
	$(call signoff_run,dms_top)

signoff-tile-eco:
	$(call signoff_run,dms_tile_eco)

signoff-top-eco:
	$(call signoff_run,dms_top_eco)

# The 0.9 ns grade
.PHONY: signoff-tile-fast signoff-top-fast own-checks-fast echo-bench-fast

signoff-tile-fast:
	$(call signoff_run,dms_tile_fast)

signoff-top-fast:
	$(call signoff_run,dms_top_fast)

# The grade's own checks read its hand-off set, its sign-off runs and its functional
# constraints; its echo bench runs the 1.1 sources, which are the grade's.
own-checks-fast:
	$(MAKE) -k own-checks CHECKS=build/checks-fast CHECK_HANDOFF=build/handoff-fast CHECK_GRADE=_fast \
	  CHECK_TILE_SIGNOFF=build/signoff/dms_tile_fast CHECK_TOP_SIGNOFF=build/signoff/dms_top_fast

echo-bench-fast: eco-sources
	$(MAKE) echo-bench ECHO_BENCH_DIR=build/echo-fast RTL_FILES="$(addprefix $(ECO_SOURCES)/,$(RTL_FILES))" \
	  ECHO_BENCH_FILES="$(addprefix $(ECO_SOURCES)/,$(ECHO_BENCH_FILES))"

# The power recovery
.PHONY: signoff-tile-lp signoff-top-lp own-checks-lp echo-bench-lp

signoff-tile-lp:
	$(call signoff_run,dms_tile_lp)

signoff-top-lp:
	$(call signoff_run,dms_top_lp)

# Its own checks read its hand-off set and its sign-off runs, with the released constraints;
# its echo bench runs the recovered sources.
own-checks-lp:
	$(MAKE) -k own-checks CHECKS=build/checks-lp CHECK_HANDOFF=build/handoff-lp \
	  CHECK_TILE_SIGNOFF=build/signoff/dms_tile_lp CHECK_TOP_SIGNOFF=build/signoff/dms_top_lp

echo-bench-lp: lp-sources
	$(MAKE) echo-bench ECHO_BENCH_DIR=build/echo-lp RTL_FILES="$(addprefix $(LP_SOURCES)/,$(RTL_FILES))" \
	  ECHO_BENCH_FILES="$(addprefix $(LP_SOURCES)/,$(ECHO_BENCH_FILES))"

# The spare-cell base
.PHONY: signoff-tile-spare signoff-top-spare own-checks-spare echo-bench-spare

signoff-tile-spare:
	$(call signoff_run,dms_tile_spare)

signoff-top-spare:
	$(call signoff_run,dms_top_spare)

# Its own checks read its hand-off set and its sign-off runs, with the spare rules; its echo
# bench runs the recovered sources, which are the base's.
own-checks-spare:
	$(MAKE) -k own-checks CHECKS=build/checks-spare CHECK_HANDOFF=build/handoff-spare CHECK_SPARES=1 \
	  CHECK_TILE_SIGNOFF=build/signoff/dms_tile_spare CHECK_TOP_SIGNOFF=build/signoff/dms_top_spare

echo-bench-spare: lp-sources
	$(MAKE) echo-bench ECHO_BENCH_DIR=build/echo-spare RTL_FILES="$(addprefix $(LP_SOURCES)/,$(RTL_FILES))" \
	  ECHO_BENCH_FILES="$(addprefix $(LP_SOURCES)/,$(ECHO_BENCH_FILES))"

# Release 1.6
.PHONY: signoff-tile-metal signoff-top-metal own-checks-metal echo-bench-metal

signoff-tile-metal:
	$(call signoff_run,dms_tile_metal)

signoff-top-metal:
	$(call signoff_run,dms_top_metal)

# Its own checks read its hand-off set and its sign-off runs, with the spare rules, which
# hold the used spares to every other cell's; its echo bench runs the changed sources.
own-checks-metal:
	$(MAKE) -k own-checks check-reset-flag check-handshake-gate CHECKS=build/checks-1.6 CHECK_HANDOFF=build/handoff-1.6 CHECK_SPARES=1 CHECK_GRADE=_metal \
	  CHECK_TILE_SIGNOFF=build/signoff/dms_tile_metal CHECK_TOP_SIGNOFF=build/signoff/dms_top_metal

echo-bench-metal: metal-sources
	$(MAKE) echo-bench ECHO_BENCH_DIR=build/echo-1.6 RTL_FILES="$(addprefix $(METAL_SOURCES)/,$(RTL_FILES))" \
	  ECHO_BENCH_FILES="$(addprefix $(METAL_SOURCES)/,$(ECHO_BENCH_FILES))"

# The own checks and the echo bench of release 1.1 read its hand-off set, its sign-off runs
# and its patched sources.
own-checks-eco:
	$(MAKE) -k own-checks CHECKS=build/checks-1.1 CHECK_HANDOFF=build/handoff-1.1 \
	  CHECK_TILE_SIGNOFF=build/signoff/dms_tile_eco CHECK_TOP_SIGNOFF=build/signoff/dms_top_eco

echo-bench-eco: eco-sources
	$(MAKE) echo-bench ECHO_BENCH_DIR=build/echo-1.1 RTL_FILES="$(addprefix $(ECO_SOURCES)/,$(RTL_FILES))" \
	  ECHO_BENCH_FILES="$(addprefix $(ECO_SOURCES)/,$(ECHO_BENCH_FILES))"

# The same with the release bars, where nothing may be open
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release SIGNOFF_VERDICTS=PASS

# ---------------------------------------------------------------------------------------
# The bench at every allowed list size
# ---------------------------------------------------------------------------------------

include tools/sim.mk

# Each size gets a copy of the RTL with PAIRS_KEPT set in the package, and runs every run
# of the bench. A run passes only when its last line is the bench's pass line.
SIZES := 3 4 6
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dms_top.json'))['files']))")

.PHONY: sizes
sizes: $(foreach size,$(SIZES),sizes-$(size))

sizes-%:
	rm -rf build/sizes/$* && mkdir -p build/sizes/$*/rtl
	cp $(RTL_FILES) build/sizes/$*/rtl/
	sed -i 's/parameter int PAIRS_KEPT = [0-9]*;/parameter int PAIRS_KEPT = $*;/' build/sizes/$*/rtl/dms_pkg.sv
	grep -q 'PAIRS_KEPT = $*;' build/sizes/$*/rtl/dms_pkg.sv
	{ for file in $(RTL_FILES); do echo build/sizes/$*/$$file; done; cat tb/files.f; } > build/sizes/$*/files.f
	python3 -c "import json; print('\\n'.join(json.load(open('designs/dms_top.json'))['bench']['plusargs']))" > build/sizes/$*/runs.txt
	while read -r run; do \
	  log=build/sizes/$*/$$(echo "$$run" | tr -c 'a-z0-9\n' '_').log; \
	  $(BENCH_SIMULATOR) build/sizes/$*/files.f $$run > $$log 2>&1 || true; \
	  tail -1 $$log | grep -qx 'BENCH PASS' || { tail -5 $$log; echo "sizes: run $$run failed at PAIRS_KEPT $*"; exit 1; }; \
	  echo "sizes: $$run passes at PAIRS_KEPT $*"; \
	done < build/sizes/$*/runs.txt

# ---------------------------------------------------------------------------------------
# Error injection on the configuration echo
# ---------------------------------------------------------------------------------------

# The bench forces nets inside the design, so it runs here and not under sign-off, whose
# mutants check builds every bench on a flattened copy of the RTL without those nets.
# A run passes only when the simulator ends without an error and the bench's pass line
# is printed.
ECHO_BENCH_FILES := model/dms_model_pkg.sv tb/dms_stimulus_pkg.sv tb/dms_axi_checker.sv tb/dms_echo_tb.sv
ECHO_BENCH_SEEDS := 1 2
ECHO_BENCH_DIR ?= build/echo

.PHONY: echo-bench
echo-bench:
	mkdir -p $(ECHO_BENCH_DIR)
	printf '%s\n' $(RTL_FILES) $(ECHO_BENCH_FILES) > $(ECHO_BENCH_DIR)/files.f
	for seed in $(ECHO_BENCH_SEEDS); do \
	  log=$(ECHO_BENCH_DIR)/seed$$seed.log; \
	  $(ECHO_BENCH_SIMULATOR) $(ECHO_BENCH_DIR)/files.f +seed=$$seed > $$log 2>&1 \
	    && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	    || { grep -E 'BENCH|rror' $$log | tail -10; echo "echo-bench: seed $$seed failed, see $$log"; exit 1; }; \
	  grep -E '^bench: seed' $$log; \
	done
