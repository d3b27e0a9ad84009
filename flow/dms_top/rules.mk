# Tile views and the layout flow of the top

include tools/top.mk

# ---------------------------------------------------------------------------------------
# Views of the tile
# ---------------------------------------------------------------------------------------

# The views are written from this stage of the tile. Its timing view is extracted with ideal
# clocks up to the tile's clock tree and with propagated clocks from then on.
TILE_VIEW_STAGE ?= placed
VIEWS := build/dms_tile_views
VIEW_CORNERS := ss tt ff
TILE_VIEW_FILES := $(VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dms_tile.$(corner).lib)

.PHONY: tile-views
tile-views: $(TILE_VIEW_FILES)

$(VIEWS)/views.sha: $(TILE)/$(TILE_VIEW_STAGE).odb FORCE
	$(call stamp,$< $(TILE_SDC) flow/lib/kit.tcl flow/dms_tile/views.tcl tools/laypnr_stage.tcl)

# The views' constraints: the tile's own, less set_driving_cell
$(VIEWS)/sdc/dms_tile.layout.sdc: $(VIEWS)/views.sha
	mkdir -p $(@D)
	for file in $(TILE_SDC); do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(VIEWS)/dms_tile.lef $(VIEWS)/dms_tile.%.lib: export TILE_VIEWS = $(VIEWS)
$(VIEWS)/dms_tile.lef $(VIEWS)/dms_tile.%.lib: export TILE_STAGE_DB = $(TILE)/$(TILE_VIEW_STAGE).odb
$(VIEWS)/dms_tile.%.lib: export TILE_VIEW = $*
$(VIEWS)/dms_tile.%.lib: export TILE_CLOCK_TREE_BUILT = $(if $(filter floorplan global placed,$(TILE_VIEW_STAGE)),0,1)
$(VIEWS)/dms_tile.lef: export TILE_VIEW = lef

$(VIEWS)/dms_tile.lef: $(VIEWS)/views.sha
	$(call layout_stage,flow/dms_tile/views.tcl,$(VIEWS)/lef.log,)

$(VIEWS)/dms_tile.%.lib: $(VIEWS)/views.sha $(VIEWS)/sdc/dms_tile.layout.sdc
	$(call layout_stage,flow/dms_tile/views.tcl,$(VIEWS)/$*.log,)

# ---------------------------------------------------------------------------------------
# Layout flow of the top
# ---------------------------------------------------------------------------------------

TOP := build/dms_top
TOP_SDC := $(sort $(wildcard constraints/dms_top.*.sdc))
TOP_FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl)) flow/dms_top/setup.tcl tools/laypnr_top_stage.tcl
# The tile's own module is left out of the top's sources, so that synthesis takes its
# Liberty cell in its place
TOP_RTL := $(filter-out rtl/dms_tile.sv,$(RTL))
TOP_TILE_VIEWS := $(VIEWS)/dms_tile.lef $(VIEWS)/dms_tile.ss.lib

.PHONY: top-synth top-floorplan top-global top-placed

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global: $(TOP)/global.odb
top-placed: $(TOP)/placed.odb $(TILE_VIEW_FILES)

# The tile is a black box at the top, timed by its slow view
$(TOP)/synth.sha: $(TOP_TILE_VIEWS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(TOP)/synth.v: $(TOP)/synth.sha
	rm -rf $(TOP)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top.func.sdc,$(TOP),rst_n s_axi_aresetn,$(VIEWS)/dms_tile.lef,$(VIEWS)/dms_tile.ss.lib,$(TOP_RTL))

$(TOP)/floorplan.sha: $(TOP)/synth.v FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_TILE_VIEWS) $(TOP_FLOW_LIB) flow/dms_top/floorplan.tcl flow/dms_top/pdn.tcl flow/dms_top/swap.tcl)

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
