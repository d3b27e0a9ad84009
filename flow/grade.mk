# Speed grade 0.9 ns: both levels laid out again from the 1.1 sources at 1.11 GHz
#
# The grade runs the released stage scripts through flow/grade/stage.tcl, which adds the
# settings of flow/dms_tile_fast and flow/dms_top_fast after each level's setup. Its builds
# are build/dms_tile_fast, build/dms_tile_fast_views and build/dms_top_fast. Nothing here
# changes a rule or a file of releases 1.0 and 1.1.

FAST_TILE := build/dms_tile_fast
FAST_VIEWS := build/dms_tile_fast_views
FAST_TOP := build/dms_top_fast
FAST_RUNNER := flow/grade/stage.tcl flow/grade/slvt.tcl
FAST_TILE_SDC := constraints/dms_tile.clock.sdc constraints/dms_tile.ports.sdc constraints/dms_tile.shift.sdc \
	$(sort $(wildcard constraints/dms_tile_fast.*.sdc))
FAST_TOP_SDC := constraints/dms_top.clock.sdc constraints/dms_top.ports.sdc constraints/dms_top.shift.sdc \
	$(sort $(wildcard constraints/dms_top_fast.*.sdc))
FAST_TILE_SETTINGS := $(sort $(wildcard flow/dms_tile_fast/*.tcl))
FAST_TOP_SETTINGS := $(sort $(wildcard flow/dms_top_fast/*.tcl))

# One stage of a level in the grade:
# $(call fast_stage,BUILD,STAGE,INPUT,RELEASED_SCRIPT,RUNNER,CHECKS,ALLOW,STAMPED,SETTINGS)
# The stage reruns when its input, the released script, the grade's settings, the
# constraints or the flow's libraries change in content.
define fast_stage
$(1)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(8) $(4) $(FAST_RUNNER) $(9),$$(value $(5)))

$(1)/$(2).odb: export BUILD_DIR = $(1)
$(1)/$(2).odb: export GRADE_STAGE = $(4)
$(1)/$(2).odb: export GRADE_SETTINGS = $(dir $(firstword $(9)))
$(1)/$(2).odb: export TILE_VIEWS = $(FAST_VIEWS)
$(1)/$(2).odb: $(1)/$(2).sha
	$$(call $(5),$(firstword $(FAST_RUNNER)),$(1)/$(2).log,$(6),$(7))
endef

# ---------------------------------------------------------------------------------------
# The tile of the grade
# ---------------------------------------------------------------------------------------

.PHONY: tile-fast-synth tile-fast-global tile-fast-placed tile-fast-clock tile-fast-routed tile-fast-final
.PHONY: tile-fast-gds tile-fast-picture tile-fast-equivalence tile-fast-layout-check tile-fast-ci tile-fast-views

tile-fast-synth: $(FAST_TILE)/synth.v
tile-fast-global: $(FAST_TILE)/global.odb
tile-fast-placed: $(FAST_TILE)/placed.odb
tile-fast-clock: $(FAST_TILE)/clock.odb
tile-fast-routed: $(FAST_TILE)/routed.odb
tile-fast-final: $(FAST_TILE)/final.odb
tile-fast-gds: $(FAST_TILE)/final.gds
tile-fast-picture: $(FAST_TILE)/final.png
tile-fast-equivalence: $(FAST_TILE)/equivalence/pass
tile-fast-layout-check: $(FAST_TILE)/global.layout-check

# CI: the grade's tile through global placement with its floorplan and scan check and the
# proof of its placed netlist against the 1.1 RTL
tile-fast-ci: tile-fast-layout-check tile-fast-equivalence

# Synthesis of the 1.1 sources at the grade's period
$(FAST_TILE)/synth.sha: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(TILE_ECO_RTL) $(FAST_TILE_SDC) tools/synth.tcl,$(value synthesize))

$(FAST_TILE)/synth.v: $(FAST_TILE)/synth.sha
	rm -rf $(FAST_TILE)/synth_stages
	$(call synthesize,dms_tile,constraints/dms_tile_fast.func.sdc,$(FAST_TILE),rst_n,,$(TILE_ECO_RTL))

FAST_TILE_STAMPED := $(FAST_TILE_SDC) $(FLOW_LIB)
$(eval $(call fast_stage,$(FAST_TILE),floorplan,$(FAST_TILE)/synth.v,flow/dms_tile/floorplan.tcl,layout_stage,power_grid,,$(FAST_TILE_STAMPED) flow/dms_tile/pdn.tcl flow/scan/swap.tcl,$(FAST_TILE_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TILE),global,$(FAST_TILE)/floorplan.odb,flow/dms_tile/place.tcl,layout_stage,clocked timed,,$(FAST_TILE_STAMPED) flow/scan/stitch.tcl,$(FAST_TILE_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TILE),placed,$(FAST_TILE)/global.odb,flow/dms_tile/place_detail.tcl,layout_stage,placement power_grid clocked timed,,$(FAST_TILE_STAMPED),$(FAST_TILE_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TILE),clock,$(FAST_TILE)/placed.odb,flow/dms_tile/clock.tcl,layout_stage_corners,placement power_grid clocked timed setup hold limits,,$(FAST_TILE_STAMPED),$(FAST_TILE_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TILE),routed,$(FAST_TILE)/clock.odb,flow/dms_tile/route.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW),$(FAST_TILE_STAMPED),$(FAST_TILE_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TILE),eco,$(FAST_TILE)/routed.odb,flow/dms_tile/eco.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(FAST_TILE_STAMPED) $(FAST_TILE)/routed.spef,$(FAST_TILE_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TILE),final,$(FAST_TILE)/eco.odb,flow/dms_tile/finish.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(FAST_TILE_STAMPED),$(FAST_TILE_SETTINGS)))

# GDS and picture, with the SLVT cells' layouts beside the released two
FAST_GDS_VIEWS := --tech $(KIT)/KLayout/asap7.lyt \
	--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--cells $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FAST_TILE)/gds.sha: $(FAST_TILE)/final.odb FORCE
	$(call stamp,$(FAST_TILE)/final.def scripts/def2gds.py,$(FAST_GDS_VIEWS))

$(FAST_TILE)/final.gds: $(FAST_TILE)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(FAST_TILE)/final.def $@ $(FAST_GDS_VIEWS) > $(FAST_TILE)/gds.log 2>&1 || { tail -5 $(FAST_TILE)/gds.log; exit 1; }
	cat $(FAST_TILE)/gds.log

$(FAST_TILE)/picture.sha: $(FAST_TILE)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(FAST_TILE)/final.png: $(FAST_TILE)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(FAST_TILE)/final.gds $@

$(FAST_TILE)/equivalence.sha: $(FAST_TILE)/global.odb FORCE
	$(call stamp,$< $(FAST_TILE)/synth.v $(TILE_ECO_RTL) $(EQUIVALENCE_SCRIPTS),$(value equivalence))

# The placed netlist holds SLVT cells, whose views the proof reads beside the released ones.
$(FAST_TILE)/equivalence/pass: KIT_LIBS += $(foreach group,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib*))))
$(FAST_TILE)/equivalence/pass: $(FAST_TILE)/equivalence.sha
	$(call equivalence,dms_tile,$(FAST_TILE)/global.odb,$(FAST_TILE)/synth_stages,$(FAST_TILE)/equivalence,$(TILE_ECO_RTL),rst_n)
	touch $@

$(FAST_TILE)/layout-check.sha: $(FAST_TILE)/global.odb FORCE
	$(call stamp,$(FAST_TILE)/global.def scripts/check_floorplan.tcl flow/dms_tile/setup.tcl signoff/dms_tile_fast.limits.toml)

$(FAST_TILE)/global.layout-check: $(FAST_TILE)/layout-check.sha
	BLOCK=dms_tile DEF=$(FAST_TILE)/global.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(FAST_TILE)/global.layout-check.log 2>&1 || { tail -20 $(FAST_TILE)/global.layout-check.log; exit 1; }
	tail -3 $(FAST_TILE)/global.layout-check.log
	touch $@

# Views of the grade's tile
# As the released views, from the final tile, with the grade's layout constraints in the
# place of the released ones and without set_driving_cell.
FAST_VIEW_FILES := $(FAST_VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(FAST_VIEWS)/dms_tile.$(corner).lib)

tile-fast-views: $(FAST_VIEW_FILES)

$(FAST_VIEWS)/views.sha: $(FAST_TILE)/final.odb FORCE
	$(call stamp,$(FAST_TILE)/final.odb $(FAST_TILE)/final.spef $(FAST_TILE_SDC) $(FAST_TILE_SETTINGS) $(FAST_RUNNER) flow/lib/kit.tcl flow/dms_tile/views.tcl tools/laypnr_stage.tcl)

$(FAST_VIEWS)/sdc/dms_tile.layout.sdc: $(FAST_VIEWS)/views.sha
	mkdir -p $(@D)
	for file in constraints/dms_tile.clock.sdc constraints/dms_tile.ports.sdc; do sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done
	sed '/set_driving_cell/d' constraints/dms_tile_fast.layout.sdc > $@

$(FAST_VIEWS)/dms_tile.lef $(FAST_VIEWS)/dms_tile.%.lib: export TILE_VIEWS = $(FAST_VIEWS)
$(FAST_VIEWS)/dms_tile.lef $(FAST_VIEWS)/dms_tile.%.lib: export TILE_STAGE_DB = $(FAST_TILE)/final.odb
$(FAST_VIEWS)/dms_tile.lef $(FAST_VIEWS)/dms_tile.%.lib: export GRADE_STAGE = flow/dms_tile/views.tcl
$(FAST_VIEWS)/dms_tile.lef $(FAST_VIEWS)/dms_tile.%.lib: export GRADE_SETTINGS = flow/dms_tile_fast
$(FAST_VIEWS)/dms_tile.lef $(FAST_VIEWS)/dms_tile.%.lib: export GRADE_AFTER = flow/lib/kit.tcl
$(FAST_VIEWS)/dms_tile.%.lib: export TILE_STAGE_SPEF = $(FAST_TILE)/final.spef
$(FAST_VIEWS)/dms_tile.%.lib: export TILE_VIEW = $*
$(FAST_VIEWS)/dms_tile.%.lib: export TILE_CLOCK_TREE_BUILT = 1
$(FAST_VIEWS)/dms_tile.lef: export TILE_VIEW = lef

$(FAST_VIEWS)/dms_tile.lef: $(FAST_VIEWS)/views.sha
	$(call layout_stage,$(firstword $(FAST_RUNNER)),$(FAST_VIEWS)/lef.log,)

$(FAST_VIEWS)/dms_tile.%.lib: $(FAST_VIEWS)/views.sha $(FAST_VIEWS)/sdc/dms_tile.layout.sdc
	$(call layout_stage,$(firstword $(FAST_RUNNER)),$(FAST_VIEWS)/$*.log,)

# ---------------------------------------------------------------------------------------
# The top of the grade
# ---------------------------------------------------------------------------------------

.PHONY: top-fast-synth top-fast-global top-fast-placed top-fast-clock top-fast-routed top-fast-final
.PHONY: top-fast-gds top-fast-picture fast

FAST_TOP_VIEWS := $(FAST_VIEWS)/dms_tile.lef $(FAST_VIEWS)/dms_tile.ss.lib
FAST_TOP_CORNER_VIEWS := $(FAST_TOP_VIEWS) $(FAST_VIEWS)/dms_tile.ff.lib

top-fast-synth: $(FAST_TOP)/synth.v
top-fast-global: $(FAST_TOP)/global.odb
top-fast-placed: $(FAST_TOP)/placed.odb
top-fast-clock: $(FAST_TOP)/clock.odb
top-fast-routed: $(FAST_TOP)/routed.odb
top-fast-final: $(FAST_TOP)/final.odb
top-fast-gds: $(FAST_TOP)/final.gds
top-fast-picture: $(FAST_TOP)/final.png

# The grade's tile is a black box at the top, timed by its slow view.
$(FAST_TOP)/synth.sha: $(ECO_SOURCES)/applied $(FAST_TOP_VIEWS) FORCE
	$(call stamp,$(TOP_ECO_RTL) $(FAST_TOP_SDC) $(FAST_TOP_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(FAST_TOP)/synth.v: $(FAST_TOP)/synth.sha
	rm -rf $(FAST_TOP)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top_fast.func.sdc,$(FAST_TOP),rst_n s_axi_aresetn,$(FAST_VIEWS)/dms_tile.lef,$(FAST_VIEWS)/dms_tile.ss.lib,$(TOP_ECO_RTL))

FAST_TOP_STAMPED := $(FAST_TOP_SDC) $(TOP_FLOW_LIB)
$(eval $(call fast_stage,$(FAST_TOP),floorplan,$(FAST_TOP)/synth.v,flow/dms_top/floorplan.tcl,top_layout_stage,power_grid,,$(FAST_TOP_STAMPED) $(FAST_TOP_VIEWS) flow/dms_top/pdn.tcl flow/scan/swap.tcl,$(FAST_TOP_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TOP),global,$(FAST_TOP)/floorplan.odb,flow/dms_top/place.tcl,top_layout_stage,clocked timed,,$(FAST_TOP_STAMPED) $(FAST_TOP_VIEWS) flow/dms_top/stitch.tcl,$(FAST_TOP_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TOP),placed,$(FAST_TOP)/global.odb,flow/dms_top/place_detail.tcl,top_layout_stage,placement power_grid clocked timed,,$(FAST_TOP_STAMPED) $(FAST_TOP_VIEWS),$(FAST_TOP_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TOP),clock,$(FAST_TOP)/placed.odb,flow/dms_top/clock.tcl,top_layout_stage_corners,placement power_grid clocked timed setup hold limits,,$(FAST_TOP_STAMPED) $(FAST_TOP_CORNER_VIEWS),$(FAST_TOP_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TOP),routed,$(FAST_TOP)/clock.odb,flow/dms_top/route.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed,$(LAYOUT_ROUTE_ALLOW),$(FAST_TOP_STAMPED) $(FAST_TOP_CORNER_VIEWS),$(FAST_TOP_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TOP),eco,$(FAST_TOP)/routed.odb,flow/dms_top/eco.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(FAST_TOP_STAMPED) $(FAST_TOP_CORNER_VIEWS) $(FAST_TOP)/routed.spef,$(FAST_TOP_SETTINGS)))
$(eval $(call fast_stage,$(FAST_TOP),final,$(FAST_TOP)/eco.odb,flow/dms_top/finish.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(FAST_TOP_STAMPED) $(FAST_TOP_CORNER_VIEWS),$(FAST_TOP_SETTINGS)))

# The stages from the clock tree on time the tile at FF too: its fast view must be there
# before the stamp reads it.
$(foreach stage,clock routed eco final,$(FAST_TOP)/$(stage).sha): $(FAST_TOP_CORNER_VIEWS)

# GDS: the top's own cells, the tiles as empty cells of their abstract's size, and the
# grade's tile GDS in their place. The tile's abstract joins the one list of LEFs, since a
# second --lef would replace the first.
FAST_TOP_GDS_VIEWS := --tech $(KIT)/KLayout/asap7.lyt \
	--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(FAST_VIEWS)/dms_tile.lef) \
	--cells $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FAST_TOP)/gds.sha: $(FAST_TOP)/final.odb $(FAST_TILE)/final.gds FORCE
	$(call stamp,$(FAST_TOP)/final.def $(FAST_VIEWS)/dms_tile.lef $(FAST_TILE)/final.gds scripts/def2gds.py scripts/merge_gds.py,$(FAST_TOP_GDS_VIEWS))

$(FAST_TOP)/final.gds: $(FAST_TOP)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(FAST_TOP)/final.def $(FAST_TOP)/own.gds $(FAST_TOP_GDS_VIEWS) > $(FAST_TOP)/gds.log 2>&1 || { tail -5 $(FAST_TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py $(FAST_TOP)/own.gds $@ --blocks $(FAST_TILE)/final.gds >> $(FAST_TOP)/gds.log 2>&1 || { tail -5 $(FAST_TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_gds):' $(FAST_TOP)/gds.log

$(FAST_TOP)/picture.sha: $(FAST_TOP)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(FAST_TOP)/final.png: $(FAST_TOP)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(FAST_TOP)/final.gds $@

# Everything of the grade that sign-off reads
fast: tile-fast-gds tile-fast-views top-fast-synth top-fast-final top-fast-gds
