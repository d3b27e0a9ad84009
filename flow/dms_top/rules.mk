# Tile views and the layout flow of the top

include tools/top.mk

# ---------------------------------------------------------------------------------------
# Views of the tile
# ---------------------------------------------------------------------------------------

# The views are written from this stage of the tile. Its timing view is extracted with ideal
# clocks up to the tile's clock tree and with propagated clocks from then on, and on the
# stage's extracted parasitics once it is routed. The final stage is the routed tile as it is
# handed over, after its ECO and fill, so its views match its GDS.
TILE_VIEW_STAGE ?= final
TILE_VIEW_SPEF := $(if $(filter routed eco final,$(TILE_VIEW_STAGE)),$(TILE)/$(TILE_VIEW_STAGE).spef)
VIEWS := build/dms_tile_views
VIEW_CORNERS := ss tt ff
TILE_VIEW_FILES := $(VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dms_tile.$(corner).lib)

.PHONY: tile-views
tile-views: $(TILE_VIEW_FILES)

# Rules of one set of views: $(call tile_view_rules,FOLDER,DATABASE,SPEF,CLOCK_TREE_BUILT)
define tile_view_rules
$(1)/views.sha: $(2) FORCE
	$$(call stamp,$(2) $(3) $$(TILE_SDC) flow/lib/kit.tcl flow/dms_tile/views.tcl tools/laypnr_stage.tcl)

# The views' constraints: the tile's own, less set_driving_cell
$(1)/sdc/dms_tile.layout.sdc: $(1)/views.sha
	mkdir -p $$(@D)
	for file in $$(TILE_SDC); do sed '/set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done

$(1)/dms_tile.lef $(1)/dms_tile.%.lib: export TILE_VIEWS = $(1)
$(1)/dms_tile.lef $(1)/dms_tile.%.lib: export TILE_STAGE_DB = $(2)
$(1)/dms_tile.%.lib: export TILE_STAGE_SPEF = $(3)
$(1)/dms_tile.%.lib: export TILE_VIEW = $$*
$(1)/dms_tile.%.lib: export TILE_CLOCK_TREE_BUILT = $(4)
$(1)/dms_tile.lef: export TILE_VIEW = lef

$(1)/dms_tile.lef: $(1)/views.sha
	$$(call layout_stage,flow/dms_tile/views.tcl,$(1)/lef.log,)

$(1)/dms_tile.%.lib: $(1)/views.sha $(1)/sdc/dms_tile.layout.sdc
	$$(call layout_stage,flow/dms_tile/views.tcl,$(1)/$$*.log,)
endef

$(eval $(call tile_view_rules,$(VIEWS),$(TILE)/$(TILE_VIEW_STAGE).odb,$(TILE_VIEW_SPEF),$(if $(filter floorplan global placed,$(TILE_VIEW_STAGE)),0,1)))

# ---------------------------------------------------------------------------------------
# Layout flow of the top
# ---------------------------------------------------------------------------------------

TOP := build/dms_top
TOP_SDC := $(sort $(wildcard constraints/dms_top.*.sdc))
TOP_FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/dms_top/setup.tcl flow/dms_top/clock_report.tcl tools/laypnr_top_stage.tcl
# The tile's own module is left out of the top's sources, so that synthesis takes its
# Liberty cell in its place
TOP_RTL := $(filter-out rtl/dms_tile.sv,$(RTL))
TOP_TILE_VIEWS := $(VIEWS)/dms_tile.lef $(VIEWS)/dms_tile.ss.lib
TOP_CORNER_VIEWS := $(TOP_TILE_VIEWS) $(VIEWS)/dms_tile.ff.lib

.PHONY: top-synth top-floorplan top-global top-placed top-clock top-routed top-eco top-final

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-placed: $(TOP)/placed.odb $(TILE_VIEW_FILES)
top-clock: $(TOP)/clock.odb
top-routed: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb

# The tile is a black box at the top, timed by its slow view
$(TOP)/synth.sha: $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(TOP)/synth.v: $(TOP)/synth.sha
	rm -rf $(TOP)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top.func.sdc,$(TOP),rst_n s_axi_aresetn,$(VIEWS)/dms_tile.lef,$(VIEWS)/dms_tile.ss.lib,$(TOP_RTL))

$(TOP)/floorplan.sha: $(TOP)/synth.v FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/floorplan.tcl flow/dms_top/pdn.tcl flow/scan/swap.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call top_layout_stage,flow/dms_top/floorplan.tcl,$(TOP)/floorplan.log,power_grid)

$(TOP)/global.sha: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/place.tcl flow/dms_top/stitch.tcl)

$(TOP)/global.odb: $(TOP)/global.sha
	$(call top_layout_stage,flow/dms_top/place.tcl,$(TOP)/global.log,clocked timed)

$(TOP)/placed.sha: $(TOP)/global.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/place_detail.tcl)

$(TOP)/placed.odb: $(TOP)/placed.sha
	$(call top_layout_stage,flow/dms_top/place_detail.tcl,$(TOP)/placed.log,placement power_grid clocked timed)

$(TOP)/clock.sha: $(TOP)/placed.odb $(TOP_CORNER_VIEWS) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/clock.tcl,$(value top_layout_stage_corners))

$(TOP)/clock.odb: $(TOP)/clock.sha
	$(call top_layout_stage_corners,flow/dms_top/clock.tcl,$(TOP)/clock.log,placement power_grid clocked timed setup hold limits)

$(TOP)/routed.sha: $(TOP)/clock.odb $(TOP_CORNER_VIEWS) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/route.tcl,$(value top_layout_stage_corners))

$(TOP)/routed.odb: $(TOP)/routed.sha
	$(call top_layout_stage_corners,flow/dms_top/route.tcl,$(TOP)/routed.log,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW))

# The ECO stage runs on every build: it trims the taps on the extracted layout, repairs what
# routing left and routes the nets that it touched again, and passes the routed database on
# unchanged when nothing is left.
$(TOP)/eco.sha: $(TOP)/routed.odb $(TOP_CORNER_VIEWS) FORCE
	$(call stamp,$< $(TOP)/routed.spef $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/eco.tcl,$(value top_layout_stage_corners))

$(TOP)/eco.odb: $(TOP)/eco.sha
	$(call top_layout_stage_corners,flow/dms_top/eco.tcl,$(TOP)/eco.log,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW))

$(TOP)/final.sha: $(TOP)/eco.odb $(TOP_CORNER_VIEWS) FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CORNER_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/finish.tcl,$(value top_layout_stage_corners))

$(TOP)/final.odb: $(TOP)/final.sha
	$(call top_layout_stage_corners,flow/dms_top/finish.tcl,$(TOP)/final.log,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW))

# GDS
# The final DEF is streamed with the kit's cell layouts, the tiles as empty cells of their
# abstract's size, and the tile's own GDS then takes their place. The abstract's path is
# absolute, since the stream reads LEF paths from the DEF's folder.
PYTHON_EXE ?= python3
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_GDS_VIEWS := --tech $(TOP_KIT)/KLayout/asap7.lyt \
	--lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(VIEWS)/dms_tile.lef) \
	--cells $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: top-gds top-picture
top-gds: $(TOP)/final.gds
top-picture: $(TOP)/final.png

$(TOP)/gds.sha: $(TOP)/final.odb $(TILE)/final.gds FORCE
	$(call stamp,$(TOP)/final.def $(VIEWS)/dms_tile.lef $(TILE)/final.gds scripts/def2gds.py scripts/merge_gds.py,$(TOP_GDS_VIEWS))

$(TOP)/final.gds: $(TOP)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(TOP)/final.def $(TOP)/own.gds $(TOP_GDS_VIEWS) > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py $(TOP)/own.gds $@ --blocks $(TILE)/final.gds >> $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_gds):' $(TOP)/gds.log

$(TOP)/picture.sha: $(TOP)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(TOP)/final.png: $(TOP)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(TOP)/final.gds $@

# Floorplan and scan check
# CI holds the globally placed top to its floorplan and scan targets.
.PHONY: top-layout-check
top-layout-check: $(TOP)/global.layout-check

$(TOP)/layout-check.sha: $(TOP)/global.odb FORCE
	$(call stamp,$(TOP)/global.def $(VIEWS)/dms_tile.lef scripts/check_floorplan.tcl flow/dms_top/setup.tcl signoff/dms_top.limits.toml)

$(TOP)/global.layout-check: $(TOP)/layout-check.sha
	BLOCK=dms_top DEF=$(TOP)/global.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(TOP)/global.layout-check.log 2>&1 || { tail -20 $(TOP)/global.layout-check.log; exit 1; }
	tail -3 $(TOP)/global.layout-check.log
	touch $@
