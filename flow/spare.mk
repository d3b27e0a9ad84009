# Spare-cell base: the recovered part of release 1.3 laid out again at both levels with
# groups of spare cells, a drop-in for 1.3
#
# The sources, synthesis and settings are the recovered part's; the stages are the released
# scripts, run through flow/grade/stage.tcl with the settings of flow/dms_tile_spare and
# flow/dms_top_spare, which add the spare groups after global placement. The builds are
# build/dms_tile_spare, build/dms_tile_spare_views and build/dms_top_spare. Nothing here
# changes a rule or a file of releases 1.0 to 1.3.

SPARE_TILE := build/dms_tile_spare
SPARE_VIEWS := build/dms_tile_spare_views
SPARE_TOP := build/dms_top_spare
SPARE_TILE_SETTINGS := $(sort $(wildcard flow/dms_tile_spare/*.tcl)) flow/spare/insert.tcl $(LP_TILE_SETTINGS)
SPARE_TOP_SETTINGS := $(sort $(wildcard flow/dms_top_spare/*.tcl)) flow/spare/insert.tcl

# One stage of a level:
# $(call spare_stage,BUILD,STAGE,INPUT,RELEASED_SCRIPT,RUNNER,CHECKS,ALLOW,STAMPED,SETTINGS)
define spare_stage
$(1)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(8) $(4) $(LP_RUNNER) $(9),$$(value $(5)))

$(1)/$(2).odb: export BUILD_DIR = $(1)
$(1)/$(2).odb: export GRADE_STAGE = $(4)
$(1)/$(2).odb: export GRADE_SETTINGS = $(patsubst %/,%,$(dir $(firstword $(9))))
$(1)/$(2).odb: export TILE_VIEWS = $(SPARE_VIEWS)
$(1)/$(2).odb: $(1)/$(2).sha
	$$(call $(5),$(LP_RUNNER),$(1)/$(2).log,$(6),$(7))
endef

# ---------------------------------------------------------------------------------------
# The tile
# ---------------------------------------------------------------------------------------

.PHONY: tile-spare-global tile-spare-placed tile-spare-clock tile-spare-routed tile-spare-final
.PHONY: tile-spare-gds tile-spare-picture tile-spare-equivalence tile-spare-layout-check tile-spare-ci tile-spare-views

tile-spare-global: $(SPARE_TILE)/global.odb
tile-spare-placed: $(SPARE_TILE)/placed.odb
tile-spare-clock: $(SPARE_TILE)/clock.odb
tile-spare-routed: $(SPARE_TILE)/routed.odb
tile-spare-final: $(SPARE_TILE)/final.odb
tile-spare-gds: $(SPARE_TILE)/final.gds
tile-spare-picture: $(SPARE_TILE)/final.png
tile-spare-equivalence: $(SPARE_TILE)/equivalence/pass
tile-spare-layout-check: $(SPARE_TILE)/global.layout-check

# CI: the tile through global placement with its floorplan, scan and spare check and the
# proof of its placed netlist against the recovered RTL
tile-spare-ci: tile-spare-layout-check tile-spare-equivalence

# The netlist is the recovered tile's: the same sources through the same synthesis, copied.
$(SPARE_TILE)/synth.v: $(LP_TILE)/synth.v
	mkdir -p $(@D) && cmp -s $< $@ || cp $< $@

SPARE_TILE_STAMPED := $(TILE_SDC) $(FLOW_LIB)
$(eval $(call spare_stage,$(SPARE_TILE),floorplan,$(SPARE_TILE)/synth.v,flow/dms_tile/floorplan.tcl,layout_stage,power_grid,,$(SPARE_TILE_STAMPED) flow/dms_tile/pdn.tcl flow/scan/swap.tcl,$(SPARE_TILE_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TILE),global,$(SPARE_TILE)/floorplan.odb,flow/dms_tile/place.tcl,layout_stage,clocked timed,,$(SPARE_TILE_STAMPED) flow/scan/stitch.tcl,$(SPARE_TILE_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TILE),placed,$(SPARE_TILE)/global.odb,flow/dms_tile/place_detail.tcl,layout_stage,placement power_grid clocked timed,,$(SPARE_TILE_STAMPED),$(SPARE_TILE_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TILE),clock,$(SPARE_TILE)/placed.odb,flow/dms_tile/clock.tcl,layout_stage_corners,placement power_grid clocked timed setup hold limits,,$(SPARE_TILE_STAMPED),$(SPARE_TILE_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TILE),routed,$(SPARE_TILE)/clock.odb,flow/dms_tile/route.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TILE_STAMPED),$(SPARE_TILE_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TILE),eco,$(SPARE_TILE)/routed.odb,flow/dms_tile/eco.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TILE_STAMPED) $(SPARE_TILE)/routed.spef,$(SPARE_TILE_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TILE),final,$(SPARE_TILE)/eco.odb,flow/dms_tile/finish.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TILE_STAMPED),$(SPARE_TILE_SETTINGS)))

# GDS and picture, with the released cell layouts
$(SPARE_TILE)/gds.sha: $(SPARE_TILE)/final.odb FORCE
	$(call stamp,$(SPARE_TILE)/final.def scripts/def2gds.py,$(TILE_GDS_VIEWS))

$(SPARE_TILE)/final.gds: $(SPARE_TILE)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(SPARE_TILE)/final.def $@ $(TILE_GDS_VIEWS) > $(SPARE_TILE)/gds.log 2>&1 || { tail -5 $(SPARE_TILE)/gds.log; exit 1; }
	cat $(SPARE_TILE)/gds.log

$(SPARE_TILE)/picture.sha: $(SPARE_TILE)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(SPARE_TILE)/final.png: $(SPARE_TILE)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(SPARE_TILE)/final.gds $@

$(SPARE_TILE)/equivalence.sha: $(SPARE_TILE)/global.odb FORCE
	$(call stamp,$< $(LP_TILE)/synth.v $(LP_TILE_RTL) $(EQUIVALENCE_SCRIPTS),$(value equivalence))

$(SPARE_TILE)/equivalence/pass: $(SPARE_TILE)/equivalence.sha
	$(call equivalence,dms_tile,$(SPARE_TILE)/global.odb,$(LP_TILE)/synth_stages,$(SPARE_TILE)/equivalence,$(LP_TILE_RTL),rst_n)
	touch $@

# The floorplan and scan check, and the spare check against the released spare list
$(SPARE_TILE)/layout-check.sha: $(SPARE_TILE)/global.odb FORCE
	$(call stamp,$(SPARE_TILE)/global.def scripts/check_floorplan.tcl flow/dms_tile/setup.tcl signoff/dms_tile.limits.toml \
	  scripts/spare_lib.tcl scripts/check_spares.tcl $(SPARE_TILE_LIST))

$(SPARE_TILE)/global.layout-check: $(SPARE_TILE)/layout-check.sha
	BLOCK=dms_tile DEF=$(SPARE_TILE)/global.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(SPARE_TILE)/global.layout-check.log 2>&1 || { tail -20 $(SPARE_TILE)/global.layout-check.log; exit 1; }
	tail -3 $(SPARE_TILE)/global.layout-check.log
	$(call spare_check,tile,$(SPARE_TILE)/global.def,$(SPARE_TILE_LIST),$(SPARE_TILE)/global.spares.log)
	touch $@

# Views of the tile, written as the released ones from the final tile
SPARE_VIEW_FILES := $(SPARE_VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(SPARE_VIEWS)/dms_tile.$(corner).lib)

tile-spare-views: $(SPARE_VIEW_FILES)

$(eval $(call tile_view_rules,$(SPARE_VIEWS),$(SPARE_TILE)/final.odb,$(SPARE_TILE)/final.spef,1))

# ---------------------------------------------------------------------------------------
# The top
# ---------------------------------------------------------------------------------------

.PHONY: top-spare-synth top-spare-global top-spare-placed top-spare-clock top-spare-routed top-spare-final
.PHONY: top-spare-gds top-spare-picture spare

SPARE_TOP_VIEWS := $(SPARE_VIEWS)/dms_tile.lef $(SPARE_VIEWS)/dms_tile.ss.lib
SPARE_TOP_CORNER_VIEWS := $(SPARE_TOP_VIEWS) $(SPARE_VIEWS)/dms_tile.ff.lib

top-spare-synth: $(SPARE_TOP)/synth.v
top-spare-global: $(SPARE_TOP)/global.odb
top-spare-placed: $(SPARE_TOP)/placed.odb
top-spare-clock: $(SPARE_TOP)/clock.odb
top-spare-routed: $(SPARE_TOP)/routed.odb
top-spare-final: $(SPARE_TOP)/final.odb
top-spare-gds: $(SPARE_TOP)/final.gds
top-spare-picture: $(SPARE_TOP)/final.png

# The tile is a black box at the top, timed by its slow view.
$(SPARE_TOP)/synth.sha: $(LP_SOURCES)/applied $(SPARE_TOP_VIEWS) FORCE
	$(call stamp,$(LP_TOP_RTL) $(TOP_SDC) $(SPARE_TOP_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(SPARE_TOP)/synth.v: $(SPARE_TOP)/synth.sha
	rm -rf $(SPARE_TOP)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top.func.sdc,$(SPARE_TOP),rst_n s_axi_aresetn,$(SPARE_VIEWS)/dms_tile.lef,$(SPARE_VIEWS)/dms_tile.ss.lib,$(LP_TOP_RTL))

SPARE_TOP_STAMPED := $(TOP_SDC) $(TOP_FLOW_LIB)
$(eval $(call spare_stage,$(SPARE_TOP),floorplan,$(SPARE_TOP)/synth.v,flow/dms_top/floorplan.tcl,top_layout_stage,power_grid,,$(SPARE_TOP_STAMPED) $(SPARE_TOP_VIEWS) flow/dms_top/pdn.tcl flow/scan/swap.tcl,$(SPARE_TOP_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TOP),global,$(SPARE_TOP)/floorplan.odb,flow/dms_top/place.tcl,top_layout_stage,clocked timed,,$(SPARE_TOP_STAMPED) $(SPARE_TOP_VIEWS) flow/dms_top/stitch.tcl,$(SPARE_TOP_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TOP),placed,$(SPARE_TOP)/global.odb,flow/dms_top/place_detail.tcl,top_layout_stage,placement power_grid clocked timed,,$(SPARE_TOP_STAMPED) $(SPARE_TOP_VIEWS),$(SPARE_TOP_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TOP),clock,$(SPARE_TOP)/placed.odb,flow/dms_top/clock.tcl,top_layout_stage_corners,placement power_grid clocked timed setup hold limits,,$(SPARE_TOP_STAMPED) $(SPARE_TOP_CORNER_VIEWS),$(SPARE_TOP_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TOP),routed,$(SPARE_TOP)/clock.odb,flow/dms_top/route.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TOP_STAMPED) $(SPARE_TOP_CORNER_VIEWS),$(SPARE_TOP_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TOP),eco,$(SPARE_TOP)/routed.odb,flow/dms_top/eco.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TOP_STAMPED) $(SPARE_TOP_CORNER_VIEWS) $(SPARE_TOP)/routed.spef,$(SPARE_TOP_SETTINGS)))
$(eval $(call spare_stage,$(SPARE_TOP),final,$(SPARE_TOP)/eco.odb,flow/dms_top/finish.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TOP_STAMPED) $(SPARE_TOP_CORNER_VIEWS),$(SPARE_TOP_SETTINGS)))

# The stages from the clock tree on time the tile at FF too: its fast view must be there
# before the stamp reads it.
$(foreach stage,clock routed eco final,$(SPARE_TOP)/$(stage).sha): $(SPARE_TOP_CORNER_VIEWS)

# GDS: the top's own cells with the trunk's SLVT buffers, the tiles as empty cells of their
# abstract's size, and the spare tile's GDS in their place
SPARE_TOP_GDS_VIEWS := --tech $(KIT)/KLayout/asap7.lyt \
	--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(SPARE_VIEWS)/dms_tile.lef) \
	--cells $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SPARE_TOP)/gds.sha: $(SPARE_TOP)/final.odb $(SPARE_TILE)/final.gds FORCE
	$(call stamp,$(SPARE_TOP)/final.def $(SPARE_VIEWS)/dms_tile.lef $(SPARE_TILE)/final.gds scripts/def2gds.py scripts/merge_gds.py,$(SPARE_TOP_GDS_VIEWS))

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(SPARE_TOP)/final.def $(SPARE_TOP)/own.gds $(SPARE_TOP_GDS_VIEWS) > $(SPARE_TOP)/gds.log 2>&1 || { tail -5 $(SPARE_TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py $(SPARE_TOP)/own.gds $@ --blocks $(SPARE_TILE)/final.gds >> $(SPARE_TOP)/gds.log 2>&1 || { tail -5 $(SPARE_TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_gds):' $(SPARE_TOP)/gds.log

$(SPARE_TOP)/picture.sha: $(SPARE_TOP)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(SPARE_TOP)/final.png: $(SPARE_TOP)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(SPARE_TOP)/final.gds $@

# Everything of the spare-cell base that sign-off reads
spare: tile-spare-gds tile-spare-views top-spare-synth top-spare-final top-spare-gds
