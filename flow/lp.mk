# Power recovery: both levels laid out again at 1.0 GHz from the 1.1 sources with the clock
# gates of lp/rtl.patch
#
# The stages are the released scripts, run through flow/grade/stage.tcl with the settings of
# flow/dms_tile_lp and flow/dms_top_lp after each level's setup. The builds are
# build/dms_tile_lp, build/dms_tile_lp_views and build/dms_top_lp. Nothing here changes a rule
# or a file of releases 1.0, 1.1 and 1.2.

# The recovered sources: the 1.1 copy with lp/rtl.patch applied
LP_SOURCES := build/lp/sources
LP_PATCHES := lp/rtl.patch

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)/applied

build/lp/sources.sha: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(LP_PATCHES))

$(LP_SOURCES)/applied: build/lp/sources.sha
	rm -rf $(LP_SOURCES) && mkdir -p $(LP_SOURCES)
	cd $(ECO_SOURCES) && cp --parents $(ECO_COPIED) $(abspath $(LP_SOURCES))/
	for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SOURCES) < $$patch; done
	touch $@

LP_TILE := build/dms_tile_lp
LP_VIEWS := build/dms_tile_lp_views
LP_TOP := build/dms_top_lp
LP_RUNNER := flow/grade/stage.tcl
LP_TILE_RTL := $(addprefix $(LP_SOURCES)/,$(TILE_RTL))
LP_TOP_RTL := $(addprefix $(LP_SOURCES)/,$(TOP_RTL))
LP_TILE_SETTINGS := $(sort $(wildcard flow/dms_tile_lp/*.tcl))
LP_TOP_SETTINGS := $(sort $(wildcard flow/dms_top_lp/*.tcl))

# One stage of a level:
# $(call lp_stage,BUILD,STAGE,INPUT,RELEASED_SCRIPT,RUNNER,CHECKS,ALLOW,STAMPED,SETTINGS)
define lp_stage
$(1)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(8) $(4) $(LP_RUNNER) $(9),$$(value $(5)))

$(1)/$(2).odb: export BUILD_DIR = $(1)
$(1)/$(2).odb: export GRADE_STAGE = $(4)
$(1)/$(2).odb: export GRADE_SETTINGS = $(patsubst %/,%,$(dir $(firstword $(9))))
$(1)/$(2).odb: export TILE_VIEWS = $(LP_VIEWS)
$(1)/$(2).odb: $(1)/$(2).sha
	$$(call $(5),$(LP_RUNNER),$(1)/$(2).log,$(6),$(7))
endef

# ---------------------------------------------------------------------------------------
# The tile
# ---------------------------------------------------------------------------------------

.PHONY: tile-lp-synth tile-lp-global tile-lp-placed tile-lp-clock tile-lp-routed tile-lp-final
.PHONY: tile-lp-gds tile-lp-picture tile-lp-equivalence tile-lp-layout-check tile-lp-ci tile-lp-views

tile-lp-synth: $(LP_TILE)/synth.v
tile-lp-global: $(LP_TILE)/global.odb
tile-lp-placed: $(LP_TILE)/placed.odb
tile-lp-clock: $(LP_TILE)/clock.odb
tile-lp-routed: $(LP_TILE)/routed.odb
tile-lp-final: $(LP_TILE)/final.odb
tile-lp-gds: $(LP_TILE)/final.gds
tile-lp-picture: $(LP_TILE)/final.png
tile-lp-equivalence: $(LP_TILE)/equivalence/pass
tile-lp-layout-check: $(LP_TILE)/global.layout-check

# CI: the tile through global placement with its floorplan and scan check and the proof of
# its placed netlist against the recovered RTL
tile-lp-ci: tile-lp-layout-check tile-lp-equivalence

$(LP_TILE)/synth.sha: $(LP_SOURCES)/applied FORCE
	$(call stamp,$(LP_TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(value synthesize))

$(LP_TILE)/synth.v: $(LP_TILE)/synth.sha
	rm -rf $(LP_TILE)/synth_stages
	$(call synthesize,dms_tile,constraints/dms_tile.func.sdc,$(LP_TILE),rst_n,,$(LP_TILE_RTL))

LP_TILE_STAMPED := $(TILE_SDC) $(FLOW_LIB)
$(eval $(call lp_stage,$(LP_TILE),floorplan,$(LP_TILE)/synth.v,flow/dms_tile/floorplan.tcl,layout_stage,power_grid,,$(LP_TILE_STAMPED) flow/dms_tile/pdn.tcl flow/scan/swap.tcl,$(LP_TILE_SETTINGS)))
$(eval $(call lp_stage,$(LP_TILE),global,$(LP_TILE)/floorplan.odb,flow/dms_tile/place.tcl,layout_stage,clocked timed,,$(LP_TILE_STAMPED) flow/scan/stitch.tcl,$(LP_TILE_SETTINGS)))
$(eval $(call lp_stage,$(LP_TILE),placed,$(LP_TILE)/global.odb,flow/dms_tile/place_detail.tcl,layout_stage,placement power_grid clocked timed,,$(LP_TILE_STAMPED),$(LP_TILE_SETTINGS)))
$(eval $(call lp_stage,$(LP_TILE),clock,$(LP_TILE)/placed.odb,flow/dms_tile/clock.tcl,layout_stage_corners,placement power_grid clocked timed setup hold limits,,$(LP_TILE_STAMPED),$(LP_TILE_SETTINGS)))
$(eval $(call lp_stage,$(LP_TILE),routed,$(LP_TILE)/clock.odb,flow/dms_tile/route.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW),$(LP_TILE_STAMPED),$(LP_TILE_SETTINGS)))
$(eval $(call lp_stage,$(LP_TILE),eco,$(LP_TILE)/routed.odb,flow/dms_tile/eco.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(LP_TILE_STAMPED) $(LP_TILE)/routed.spef,$(LP_TILE_SETTINGS)))
$(eval $(call lp_stage,$(LP_TILE),final,$(LP_TILE)/eco.odb,flow/dms_tile/finish.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(LP_TILE_STAMPED),$(LP_TILE_SETTINGS)))

# GDS and picture, with the released cell layouts
$(LP_TILE)/gds.sha: $(LP_TILE)/final.odb FORCE
	$(call stamp,$(LP_TILE)/final.def scripts/def2gds.py,$(TILE_GDS_VIEWS))

$(LP_TILE)/final.gds: $(LP_TILE)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(LP_TILE)/final.def $@ $(TILE_GDS_VIEWS) > $(LP_TILE)/gds.log 2>&1 || { tail -5 $(LP_TILE)/gds.log; exit 1; }
	cat $(LP_TILE)/gds.log

$(LP_TILE)/picture.sha: $(LP_TILE)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(LP_TILE)/final.png: $(LP_TILE)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(LP_TILE)/final.gds $@

$(LP_TILE)/equivalence.sha: $(LP_TILE)/global.odb FORCE
	$(call stamp,$< $(LP_TILE)/synth.v $(LP_TILE_RTL) $(EQUIVALENCE_SCRIPTS),$(value equivalence))

$(LP_TILE)/equivalence/pass: $(LP_TILE)/equivalence.sha
	$(call equivalence,dms_tile,$(LP_TILE)/global.odb,$(LP_TILE)/synth_stages,$(LP_TILE)/equivalence,$(LP_TILE_RTL),rst_n)
	touch $@

$(LP_TILE)/layout-check.sha: $(LP_TILE)/global.odb FORCE
	$(call stamp,$(LP_TILE)/global.def scripts/check_floorplan.tcl flow/dms_tile/setup.tcl signoff/dms_tile.limits.toml)

$(LP_TILE)/global.layout-check: $(LP_TILE)/layout-check.sha
	BLOCK=dms_tile DEF=$(LP_TILE)/global.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(LP_TILE)/global.layout-check.log 2>&1 || { tail -20 $(LP_TILE)/global.layout-check.log; exit 1; }
	tail -3 $(LP_TILE)/global.layout-check.log
	touch $@

# Views of the tile, written as the released ones from the final tile
LP_VIEW_FILES := $(LP_VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(LP_VIEWS)/dms_tile.$(corner).lib)

tile-lp-views: $(LP_VIEW_FILES)

$(eval $(call tile_view_rules,$(LP_VIEWS),$(LP_TILE)/final.odb,$(LP_TILE)/final.spef,1))

# ---------------------------------------------------------------------------------------
# The top
# ---------------------------------------------------------------------------------------

.PHONY: top-lp-synth top-lp-global top-lp-placed top-lp-clock top-lp-routed top-lp-final
.PHONY: top-lp-gds top-lp-picture lp

LP_TOP_VIEWS := $(LP_VIEWS)/dms_tile.lef $(LP_VIEWS)/dms_tile.ss.lib
LP_TOP_CORNER_VIEWS := $(LP_TOP_VIEWS) $(LP_VIEWS)/dms_tile.ff.lib

top-lp-synth: $(LP_TOP)/synth.v
top-lp-global: $(LP_TOP)/global.odb
top-lp-placed: $(LP_TOP)/placed.odb
top-lp-clock: $(LP_TOP)/clock.odb
top-lp-routed: $(LP_TOP)/routed.odb
top-lp-final: $(LP_TOP)/final.odb
top-lp-gds: $(LP_TOP)/final.gds
top-lp-picture: $(LP_TOP)/final.png

# The tile is a black box at the top, timed by its slow view.
$(LP_TOP)/synth.sha: $(LP_SOURCES)/applied $(LP_TOP_VIEWS) FORCE
	$(call stamp,$(LP_TOP_RTL) $(TOP_SDC) $(LP_TOP_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(LP_TOP)/synth.v: $(LP_TOP)/synth.sha
	rm -rf $(LP_TOP)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top.func.sdc,$(LP_TOP),rst_n s_axi_aresetn,$(LP_VIEWS)/dms_tile.lef,$(LP_VIEWS)/dms_tile.ss.lib,$(LP_TOP_RTL))

LP_TOP_STAMPED := $(TOP_SDC) $(TOP_FLOW_LIB)
$(eval $(call lp_stage,$(LP_TOP),floorplan,$(LP_TOP)/synth.v,flow/dms_top/floorplan.tcl,top_layout_stage,power_grid,,$(LP_TOP_STAMPED) $(LP_TOP_VIEWS) flow/dms_top/pdn.tcl flow/scan/swap.tcl,$(LP_TOP_SETTINGS)))
$(eval $(call lp_stage,$(LP_TOP),global,$(LP_TOP)/floorplan.odb,flow/dms_top/place.tcl,top_layout_stage,clocked timed,,$(LP_TOP_STAMPED) $(LP_TOP_VIEWS) flow/dms_top/stitch.tcl,$(LP_TOP_SETTINGS)))
$(eval $(call lp_stage,$(LP_TOP),placed,$(LP_TOP)/global.odb,flow/dms_top/place_detail.tcl,top_layout_stage,placement power_grid clocked timed,,$(LP_TOP_STAMPED) $(LP_TOP_VIEWS),$(LP_TOP_SETTINGS)))
$(eval $(call lp_stage,$(LP_TOP),clock,$(LP_TOP)/placed.odb,flow/dms_top/clock.tcl,top_layout_stage_corners,placement power_grid clocked timed setup hold limits,,$(LP_TOP_STAMPED) $(LP_TOP_CORNER_VIEWS),$(LP_TOP_SETTINGS)))
$(eval $(call lp_stage,$(LP_TOP),routed,$(LP_TOP)/clock.odb,flow/dms_top/route.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW),$(LP_TOP_STAMPED) $(LP_TOP_CORNER_VIEWS),$(LP_TOP_SETTINGS)))
$(eval $(call lp_stage,$(LP_TOP),eco,$(LP_TOP)/routed.odb,flow/dms_top/eco.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(LP_TOP_STAMPED) $(LP_TOP_CORNER_VIEWS) $(LP_TOP)/routed.spef,$(LP_TOP_SETTINGS)))
$(eval $(call lp_stage,$(LP_TOP),final,$(LP_TOP)/eco.odb,flow/dms_top/finish.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(LP_TOP_STAMPED) $(LP_TOP_CORNER_VIEWS),$(LP_TOP_SETTINGS)))

# The stages from the clock tree on time the tile at FF too: its fast view must be there
# before the stamp reads it.
$(foreach stage,clock routed eco final,$(LP_TOP)/$(stage).sha): $(LP_TOP_CORNER_VIEWS)

# GDS: the top's own cells with the trunk's SLVT buffers, the tiles as empty cells of their
# abstract's size, and the recovered tile's GDS in their place
LP_TOP_GDS_VIEWS := --tech $(KIT)/KLayout/asap7.lyt \
	--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(LP_VIEWS)/dms_tile.lef) \
	--cells $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LP_TOP)/gds.sha: $(LP_TOP)/final.odb $(LP_TILE)/final.gds FORCE
	$(call stamp,$(LP_TOP)/final.def $(LP_VIEWS)/dms_tile.lef $(LP_TILE)/final.gds scripts/def2gds.py scripts/merge_gds.py,$(LP_TOP_GDS_VIEWS))

$(LP_TOP)/final.gds: $(LP_TOP)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(LP_TOP)/final.def $(LP_TOP)/own.gds $(LP_TOP_GDS_VIEWS) > $(LP_TOP)/gds.log 2>&1 || { tail -5 $(LP_TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py $(LP_TOP)/own.gds $@ --blocks $(LP_TILE)/final.gds >> $(LP_TOP)/gds.log 2>&1 || { tail -5 $(LP_TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_gds):' $(LP_TOP)/gds.log

$(LP_TOP)/picture.sha: $(LP_TOP)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(LP_TOP)/final.png: $(LP_TOP)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(LP_TOP)/final.gds $@

# Everything of the recovered part that sign-off reads
lp: tile-lp-gds tile-lp-views top-lp-synth top-lp-final top-lp-gds
