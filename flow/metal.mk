# Release 1.6: changes of function in metal alone on the spare-cell base, 1.5's and its own
#
# The sources are the base's (1.1 with lp/rtl.patch) with the patches of eco/metal applied
# to a copy. The layouts are the released 1.4 databases changed by stage scripts in
# flow/metal. Nothing here changes a rule or a file of releases 1.0 to 1.4.

METAL_SOURCES := build/metal/sources
METAL_PATCHES := eco/metal/rtl.patch eco/metal/bench.patch

.PHONY: metal-sources
metal-sources: $(METAL_SOURCES)/applied

build/metal/sources.sha: $(LP_SOURCES)/applied FORCE
	$(call stamp,$(addprefix $(LP_SOURCES)/,$(ECO_COPIED)) $(METAL_PATCHES))

$(METAL_SOURCES)/applied: build/metal/sources.sha
	rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES)
	cd $(LP_SOURCES) && cp --parents $(ECO_COPIED) $(abspath $(METAL_SOURCES))/
	for patch in $(METAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCES) < $$patch; done
	touch $@

METAL_TILE_RTL := $(addprefix $(METAL_SOURCES)/,$(TILE_RTL))
METAL_TOP_RTL := $(addprefix $(METAL_SOURCES)/,$(TOP_RTL))

METAL_TILE := build/dms_tile_metal
METAL_VIEWS := build/dms_tile_metal_views
METAL_TOP := build/dms_top_metal

# The top's own constraints add the read handshake's path into the framing flag.
METAL_TOP_SDC := $(sort $(wildcard constraints/dms_top_metal.*.sdc))

# ---------------------------------------------------------------------------------------
# The tile
# ---------------------------------------------------------------------------------------

.PHONY: tile-metal-synth

tile-metal-synth: $(METAL_TILE)/synth.v

# The patched RTL through the released synthesis, for its cones, the equivalence checks and
# sign-off
$(METAL_TILE)/synth.sha: $(METAL_SOURCES)/applied FORCE
	$(call stamp,$(METAL_TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(value synthesize))

$(METAL_TILE)/synth.v: $(METAL_TILE)/synth.sha
	rm -rf $(METAL_TILE)/synth_stages
	$(call synthesize,dms_tile,constraints/dms_tile.func.sdc,$(METAL_TILE),rst_n,,$(METAL_TILE_RTL))

# One stage of a level, the released stage runner with the base's settings:
# $(call metal_stage,BUILD,STAGE,INPUT,SCRIPT,RUNNER,CHECKS,ALLOW,STAMPED,SETTINGS,VIEWS)
define metal_stage
$(1)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(8) $(4) flow/metal/lib.tcl scripts/base_digest.py $(LP_RUNNER) $(9),$$(value $(5)))

$(1)/$(2).odb: export BUILD_DIR = $(1)
$(1)/$(2).odb: export GRADE_STAGE = $(4)
$(1)/$(2).odb: export GRADE_SETTINGS = $(patsubst %/,%,$(dir $(firstword $(9))))
$(1)/$(2).odb: export TILE_VIEWS = $(10)
$(1)/$(2).odb: $(1)/$(2).sha
	$$(call $(5),$(LP_RUNNER),$(1)/$(2).log,$(6),$(7))
	grep -E '^metal: ' $(1)/$(2).log
endef

.PHONY: tile-metal-final tile-metal-gds tile-metal-picture tile-metal-equivalence tile-metal-views

tile-metal-final: $(METAL_TILE)/final.odb
tile-metal-gds: $(METAL_TILE)/final.gds
tile-metal-picture: $(METAL_TILE)/final.png
tile-metal-equivalence: $(METAL_TILE)/equivalence/pass



# The start: the released 1.4 tile, whose digest the stage checks before any edit
$(METAL_TILE)/start.sha: $(SPARE_TILE)/final.odb FORCE
	$(call stamp,$<)

$(METAL_TILE)/start.odb: $(METAL_TILE)/start.sha
	cp $(SPARE_TILE)/final.odb $@

$(eval $(call metal_stage,$(METAL_TILE),final,$(METAL_TILE)/start.odb,flow/metal/tile.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TILE_STAMPED) flow/spare/dms_tile.base.txt,$(SPARE_TILE_SETTINGS),$(SPARE_VIEWS)))

# GDS and picture, with the released cell layouts
$(METAL_TILE)/gds.sha: $(METAL_TILE)/final.odb FORCE
	$(call stamp,$(METAL_TILE)/final.def scripts/def2gds.py,$(TILE_GDS_VIEWS))

$(METAL_TILE)/final.gds: $(METAL_TILE)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(METAL_TILE)/final.def $@ $(TILE_GDS_VIEWS) > $(METAL_TILE)/gds.log 2>&1 || { tail -5 $(METAL_TILE)/gds.log; exit 1; }
	cat $(METAL_TILE)/gds.log

$(METAL_TILE)/picture.sha: $(METAL_TILE)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(METAL_TILE)/final.png: $(METAL_TILE)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(METAL_TILE)/final.gds $@

# The changed netlist against the patched RTL
$(METAL_TILE)/equivalence.sha: $(METAL_TILE)/final.odb $(METAL_TILE)/synth.v FORCE
	$(call stamp,$(METAL_TILE)/final.odb $(METAL_TILE)/synth.v $(METAL_TILE_RTL) $(EQUIVALENCE_SCRIPTS),$(value equivalence))

$(METAL_TILE)/equivalence/pass: $(METAL_TILE)/equivalence.sha
	$(call equivalence,dms_tile,$(METAL_TILE)/final.odb,$(METAL_TILE)/synth_stages,$(METAL_TILE)/equivalence,$(METAL_TILE_RTL),rst_n)
	touch $@

# Views of the changed tile, written as the released ones
METAL_VIEW_FILES := $(METAL_VIEWS)/dms_tile.lef $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS)/dms_tile.$(corner).lib)

$(eval $(call tile_view_rules,$(METAL_VIEWS),$(METAL_TILE)/final.odb,$(METAL_TILE)/final.spef,1))
tile-metal-views: $(METAL_VIEW_FILES)
$(METAL_TILE)/final.odb: private LAYOUT_THREADS := 4

# ---------------------------------------------------------------------------------------
# The top
# ---------------------------------------------------------------------------------------

.PHONY: top-metal-synth top-metal-final top-metal-gds top-metal-picture metal

METAL_TOP_VIEWS := $(METAL_VIEWS)/dms_tile.lef $(METAL_VIEWS)/dms_tile.ss.lib
METAL_TOP_CORNER_VIEWS := $(METAL_TOP_VIEWS) $(METAL_VIEWS)/dms_tile.ff.lib

top-metal-synth: $(METAL_TOP)/synth.v
top-metal-final: $(METAL_TOP)/final.odb
top-metal-gds: $(METAL_TOP)/final.gds
top-metal-picture: $(METAL_TOP)/final.png

# The patched top, with the changed tile as a black box timed by its slow view
$(METAL_TOP)/synth.sha: $(METAL_SOURCES)/applied $(METAL_TOP_VIEWS) FORCE
	$(call stamp,$(METAL_TOP_RTL) $(TOP_SDC) $(METAL_TOP_SDC) $(METAL_TOP_VIEWS) tools/synth_top.tcl tools/top.mk tools/tools.mk)

$(METAL_TOP)/synth.v: $(METAL_TOP)/synth.sha
	rm -rf $(METAL_TOP)/synth_stages
	$(call synthesize_with_block,dms_top,constraints/dms_top_metal.func.sdc,$(METAL_TOP),rst_n s_axi_aresetn,$(METAL_VIEWS)/dms_tile.lef,$(METAL_VIEWS)/dms_tile.ss.lib,$(METAL_TOP_RTL))

# The start: the released 1.4 top, timed over the changed tile's views
$(METAL_TOP)/start.sha: $(SPARE_TOP)/final.odb FORCE
	$(call stamp,$<)

$(METAL_TOP)/start.odb: $(METAL_TOP)/start.sha
	cp $(SPARE_TOP)/final.odb $@

$(eval $(call metal_stage,$(METAL_TOP),flag,$(METAL_TOP)/start.odb,flow/metal/top.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TOP_STAMPED) $(METAL_TOP_CORNER_VIEWS) flow/spare/dms_top.base.txt,$(SPARE_TOP_SETTINGS),$(METAL_VIEWS)))
$(eval $(call metal_stage,$(METAL_TOP),final,$(METAL_TOP)/flag.odb,flow/metal/handshake.tcl,top_layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TOP_STAMPED) $(METAL_TOP_SDC) $(METAL_TOP_CORNER_VIEWS) flow/spare/dms_top.base.txt,$(SPARE_TOP_SETTINGS),$(METAL_VIEWS)))

$(METAL_TOP)/flag.odb $(METAL_TOP)/final.odb: private LAYOUT_THREADS := 4

# GDS: the top's own cells, and the changed tile's GDS in the tiles' place
METAL_TOP_GDS_VIEWS := --tech $(KIT)/KLayout/asap7.lyt \
	--lef $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(METAL_VIEWS)/dms_tile.lef) \
	--cells $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(METAL_TOP)/gds.sha: $(METAL_TOP)/final.odb $(METAL_TILE)/final.gds FORCE
	$(call stamp,$(METAL_TOP)/final.def $(METAL_VIEWS)/dms_tile.lef $(METAL_TILE)/final.gds scripts/def2gds.py scripts/merge_gds.py,$(METAL_TOP_GDS_VIEWS))

$(METAL_TOP)/final.gds: $(METAL_TOP)/gds.sha
	$(PYTHON_EXE) scripts/def2gds.py $(METAL_TOP)/final.def $(METAL_TOP)/own.gds $(METAL_TOP_GDS_VIEWS) > $(METAL_TOP)/gds.log 2>&1 || { tail -5 $(METAL_TOP)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py $(METAL_TOP)/own.gds $@ --blocks $(METAL_TILE)/final.gds >> $(METAL_TOP)/gds.log 2>&1 || { tail -5 $(METAL_TOP)/gds.log; exit 1; }
	grep -E '^(def2gds|merge_gds):' $(METAL_TOP)/gds.log

$(METAL_TOP)/picture.sha: $(METAL_TOP)/final.gds FORCE
	$(call stamp,$< scripts/layout_picture.py)

$(METAL_TOP)/final.png: $(METAL_TOP)/picture.sha
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(METAL_TOP)/final.gds $@

# Everything of release 1.6 that sign-off reads, the patched tile's synthesis included
metal: tile-metal-synth tile-metal-gds tile-metal-views top-metal-synth top-metal-final top-metal-gds

# The status counters' slack with the flag's load, timed on the released top before the change
$(eval $(call metal_stage,$(METAL_TOP),load,$(METAL_TOP)/start.odb,flow/metal/top_load.tcl,top_layout_stage,clocked timed,,$(SPARE_TOP_STAMPED) $(METAL_TOP_VIEWS) flow/spare/dms_top.base.txt $(SPARE_TOP)/final.spef,$(SPARE_TOP_SETTINGS),$(METAL_VIEWS)))

$(METAL_TOP)/load.odb: private LAYOUT_THREADS := 4
$(METAL_TOP)/flag.sha: $(METAL_TOP)/load.odb

# The stages read the changed tile's views, the final one at FF too: they must be there
# before the stamps read them.
$(METAL_TOP)/load.sha: $(METAL_TOP_VIEWS)
$(METAL_TOP)/flag.sha $(METAL_TOP)/final.sha: $(METAL_TOP_CORNER_VIEWS)

# The patched tile's synthesized netlist against the patched RTL, for CI
.PHONY: tile-metal-synth-equivalence
tile-metal-synth-equivalence: $(METAL_TILE)/synth-equivalence/pass

$(METAL_TILE)/synth-equivalence.sha: $(METAL_TILE)/synth.v FORCE
	$(call stamp,$(METAL_TILE)/synth.v $(METAL_TILE_RTL) tools/eqcheck_netlist.tcl,$(value equivalence_netlist))

$(METAL_TILE)/synth-equivalence/pass: $(METAL_TILE)/synth-equivalence.sha
	$(call equivalence_netlist,dms_tile,$(METAL_TILE)/synth.v,$(METAL_TILE)/synth_stages,$(METAL_TILE)/synth-equivalence,$(METAL_TILE_RTL),rst_n)
	touch $@

# Setup at SS and hold at FF of the paths through the spares in use, in both modes, on the
# hand-off set
METAL_PATHS := build/handoff-1.6/logs

.PHONY: metal-paths
metal-paths:
	@status=0; pids=; \
	$(foreach level,dms_tile dms_top,$(foreach mode,func shift,$(foreach corner,ss ff,\
	  ( PATHS_LEVEL=$(level) PATHS_MODE=$(mode) PATHS_CORNER=$(corner) PATHS_DIR=build/handoff-1.6/$(level) \
	    PATHS_TABLE=$(METAL_PATHS)/paths.$(level).$(mode).$(corner).txt \
	    $(call sta_session,scripts/metal_paths.tcl,$(METAL_PATHS)/paths.$(level).$(mode).$(corner).log) ) & pids="$$pids $$!"; ))) \
	for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	cat $(foreach level,dms_tile dms_top,$(foreach mode,func shift,$(foreach corner,ss ff,$(METAL_PATHS)/paths.$(level).$(mode).$(corner).txt))) \
	  > build/handoff-1.6/metal_paths.txt
	cat build/handoff-1.6/metal_paths.txt

# The framing flag after each core reset, on the hand-off netlists from x: its register has
# no reset pin, so a STATUS read must still return a known word with bit 1 clear.
.PHONY: check-reset-flag check-reset-flag-bad metal-checks-bad
check-reset-flag: $(CHECK_TOP_COPY) $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	$(call simulation_files,$(CHECKS)/reset/flag.f,$(CHECK_TILE_COPY) $< scripts/reset_flag_tb.sv)
	@$(call check_simulation,$(CHECKS)/reset/flag.f,reset_flag_tb,$(CHECKS)/reset/flag.log)

# Bad input: the flag's register fed from its own output
check-reset-flag-bad: $(CHECK_TOP_COPY) $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/flag_reset_cut.sed $< > $(CHECKS)/bad/flag_reset_cut.v
	! cmp -s $< $(CHECKS)/bad/flag_reset_cut.v
	$(call simulation_files,$(CHECKS)/bad/flag.f,$(CHECK_TILE_COPY) $(CHECKS)/bad/flag_reset_cut.v scripts/reset_flag_tb.sv)
	$(call expect_failure,$(call check_simulation,$(CHECKS)/bad/flag.f,reset_flag_tb,$(CHECKS)/bad/flag.log),$(CHECKS)/bad/flag.log,flag: STATUS read after both resets returned)

# The two-cycle path from s_axi_arvalid into clk on the hand-off netlist: with axi_phase at
# 0 by case analysis, no path may reach a clk register.
HANDSHAKE_GATE = GATE_NETLIST=$(1) GATE_TILE_LIB=$(CHECK_HANDOFF)/dms_tile/dms_tile.ss.lib \
	GATE_SDC=$(CHECK_HANDOFF)/dms_top/dms_top.func.ss.sdc $(call sta_session,scripts/handshake_gate.tcl,$(2))

.PHONY: check-handshake-gate check-handshake-gate-bad
check-handshake-gate:
	@mkdir -p $(CHECKS)/gate
	$(call HANDSHAKE_GATE,$(CHECK_HANDOFF)/dms_top/dms_top.v,$(CHECKS)/gate/gate.log)

# Bad input: the flag's clear without axi_phase
check-handshake-gate-bad:
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/handshake_gate_open.sed $(CHECK_HANDOFF)/dms_top/dms_top.v > $(CHECKS)/bad/handshake_gate_open.v
	! cmp -s $(CHECK_HANDOFF)/dms_top/dms_top.v $(CHECKS)/bad/handshake_gate_open.v
	$(call expect_failure,$(call HANDSHAKE_GATE,$(CHECKS)/bad/handshake_gate_open.v,$(CHECKS)/bad/gate.log),$(CHECKS)/bad/gate.log,FAIL gate: with axi_phase at 0)

# The bad inputs of the checks that releases 1.5 and 1.6 add. The spare rules' bad inputs are cases
# of the unused base and run on its set with the other own checks' (make own-checks-bad).
metal-checks-bad:
	$(MAKE) metal-base-bad
	$(MAKE) check-reset-flag-bad CHECKS=build/checks-1.6 CHECK_HANDOFF=build/handoff-1.6
	$(MAKE) check-handshake-gate-bad CHECKS=build/checks-1.6 CHECK_HANDOFF=build/handoff-1.6
