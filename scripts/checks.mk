# The project's own checks beside sign-off: scan shift, reset from x, flat timing and the
# targets that sign-off does not measure. Each check-X-bad target runs a check on a bad
# input from tests/cases and passes only if the check fails there.

include tools/checks.mk

CHECKS := build/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7

# Inputs
# The checks judge the final databases. Before those exist, a stage can be named, as in
# make check-scan-top CHECK_TOP_STAGE=placed.
CHECK_TILE_STAGE ?= final
CHECK_TOP_STAGE ?= final
# A stage is read from the level's build folder, which another release names, as in
# make check-spares-tile CHECK_TILE_BUILD=build/dms_tile_spare CHECK_TILE_STAGE=global.
CHECK_TILE_BUILD ?= build/dms_tile
CHECK_TOP_BUILD ?= build/dms_top
# The final layouts are judged by the files of the hand-off set.
CHECK_HANDOFF := build/handoff
check_input = $(if $(filter final,$(2)),$(CHECK_HANDOFF)/$(1)/$(1).$(3),$(4)/$(2).$(3))
CHECK_TILE_NETLIST ?= $(call check_input,dms_tile,$(CHECK_TILE_STAGE),v,$(CHECK_TILE_BUILD))
CHECK_TOP_NETLIST ?= $(call check_input,dms_top,$(CHECK_TOP_STAGE),v,$(CHECK_TOP_BUILD))
CHECK_TILE_DEF ?= $(call check_input,dms_tile,$(CHECK_TILE_STAGE),def,$(CHECK_TILE_BUILD))
CHECK_TOP_DEF ?= $(call check_input,dms_top,$(CHECK_TOP_STAGE),def,$(CHECK_TOP_BUILD))
CHECK_VIEWS ?= $(CHECK_HANDOFF)/dms_tile

# Parasitics of each level's final layout, one file a corner, as sign-off extracts them
CHECK_TILE_SIGNOFF ?= build/signoff/dms_tile
CHECK_TOP_SIGNOFF ?= build/signoff/dms_top
CHECK_TILE_SPEF_ss ?= $(CHECK_TILE_SIGNOFF)/parasitics/SS.spef
CHECK_TILE_SPEF_tt ?= $(CHECK_TILE_SIGNOFF)/parasitics/TT.spef
CHECK_TILE_SPEF_ff ?= $(CHECK_TILE_SIGNOFF)/parasitics/FF.spef
CHECK_TOP_SPEF_ss ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_tt ?= $(CHECK_TOP_SIGNOFF)/parasitics/TT.spef
CHECK_TOP_SPEF_ff ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef

# A speed grade's checks read its own constraints of a mode where it has them (CHECK_GRADE=_fast).
CHECK_GRADE ?=
export CHECK_GRADE

CHECK_MODES := func shift
CHECK_TIMING_CORNERS := ss ff
CHECK_ALL_CORNERS := ss tt ff

.PHONY: own-checks own-checks-bad check-always

# A layout with spare cells sets CHECK_SPARES, which adds the spare check and its bad inputs.
CHECK_SPARES ?=

own-checks: check-scan check-reset-x check-flat-timing check-targets check-handoff $(if $(CHECK_SPARES),check-spares)
own-checks-bad: check-scan-bad check-reset-x-bad check-flat-timing-bad check-targets-bad check-handoff-bad \
	$(if $(CHECK_SPARES),check-spares-bad)

check-always:

# Netlists without fill and taps
# Physical cells have no pins and no timing, and they are nine tenths of the tile's
# instances, so the checks read copies without them. The copies are made on every run,
# since the stage they come from can change.
PHYSICAL_CELLS := ^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ [^(]*\(\);$$
CHECK_TILE_COPY := $(CHECKS)/netlists/dms_tile.v
CHECK_TOP_COPY := $(CHECKS)/netlists/dms_top.v

# Flops for the chains
# Each copy comes with the number of its flops that belong on a chain, in a file beside it.
# An unused spare flop (every input tied, the output open) belongs on none. It is told by
# its connections, because a later change that uses a spare keeps the spare's name.
SCAN_FLOPS := ^(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$$
count_flops = python3 scripts/netlist_flops.py --cells '$(SCAN_FLOPS)' $(1) > $(basename $(1)).flops
flops_of = $$(cat $(basename $(1)).flops)

$(CHECK_TILE_COPY): $(CHECK_TILE_NETLIST) check-always
	@mkdir -p $(@D)
	grep -v -E '$(PHYSICAL_CELLS)' $< > $@
	$(call count_flops,$@)

$(CHECK_TOP_COPY): $(CHECK_TOP_NETLIST) check-always
	@mkdir -p $(@D)
	grep -v -E '$(PHYSICAL_CELLS)' $< > $@
	$(call count_flops,$@)

# Cell models
# The kit has models of its RVT cells only. Its LVT and SLVT cells have the same functions,
# so their models are copies under their own names. The primitives are guarded by defines
# and compile once.
CELL_MODELS := asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
	asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty

$(CHECKS)/cells/models.f:
	@mkdir -p $(@D)
	rm -f $@.new
	for model in $(CELL_MODELS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CHECK_KIT)/verilog/stdcell/$$model.v > $(@D)/$$model.$$vt.v; \
	    echo $(@D)/$$model.$$vt.v >> $@.new; \
	  done; \
	done
	mv $@.new $@

# $(call simulation_files,LIST,FILES)
define simulation_files
@mkdir -p $(dir $(1))
@{ cat $(CHECKS)/cells/models.f; printf '%s\n' $(2); } > $(1)
endef

# $(call expect_failure,COMMAND,LOG,PATTERN)
# The check must fail, and its log must show the failure that the bad input plants.
define expect_failure
@if ( $(1) ) > /dev/null; then echo "$@: the check passed on its bad input"; exit 1; fi
@grep -E '$(3)' $(2) || { echo "$@: the check failed, but not at its bad input; see $(2)"; exit 1; }
@echo "$@: the check failed on its bad input, as it must"
endef

# ---------------------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------------------

.PHONY: check-scan check-scan-tile check-scan-top check-scan-bad

count_cells = $$(grep -c -E '$(1)' $(2) || true)

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	$(call simulation_files,$(CHECKS)/scan/dms_tile.f,$< scripts/scan_shift_tb.sv)
	@$(call check_simulation,$(CHECKS)/scan/dms_tile.f,scan_shift_tb,$(CHECKS)/scan/dms_tile.log,\
	  +tile_flops=$(call flops_of,$<))

check-scan-top: $(CHECK_TOP_COPY) $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	$(call simulation_files,$(CHECKS)/scan/dms_top.f,$(CHECK_TILE_COPY) $< scripts/scan_shift_tb.sv)
	@$(call check_simulation,$(CHECKS)/scan/dms_top.f,scan_shift_tb,$(CHECKS)/scan/dms_top.log,-D TOP_LEVEL \
	  +tile_flops=$(call flops_of,$(CHECK_TILE_COPY)) \
	  +tiles=$(call count_cells,^ *dms_tile[[:space:]],$<) \
	  +strip_flops=$(call flops_of,$<))

# Bad input: one flop of the tile with its scan enable held low, so that it takes D while
# the chain shifts
check-scan-bad: $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/scan_enable_stuck.sed $< > $(CHECKS)/bad/scan_enable_stuck.v
	$(call simulation_files,$(CHECKS)/bad/scan.f,$(CHECKS)/bad/scan_enable_stuck.v scripts/scan_shift_tb.sv)
	$(call expect_failure,$(call check_simulation,$(CHECKS)/bad/scan.f,scan_shift_tb,$(CHECKS)/bad/scan.log,\
	  +tile_flops=$(call flops_of,$<)),$(CHECKS)/bad/scan.log,ERROR: .*scan: chain)

# ---------------------------------------------------------------------------------------
# Reset from x
# ---------------------------------------------------------------------------------------

.PHONY: check-reset-x check-reset-x-tile check-reset-x-top check-reset-x-bad

check-reset-x: check-reset-x-tile check-reset-x-top

check-reset-x-tile: $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	$(call simulation_files,$(CHECKS)/reset/dms_tile.f,$< scripts/reset_x_tb.sv)
	@$(call check_simulation,$(CHECKS)/reset/dms_tile.f,reset_x_tb,$(CHECKS)/reset/dms_tile.log)

check-reset-x-top: $(CHECK_TOP_COPY) $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	$(call simulation_files,$(CHECKS)/reset/dms_top.f,$(CHECK_TILE_COPY) $< scripts/reset_x_tb.sv)
	@$(call check_simulation,$(CHECKS)/reset/dms_top.f,reset_x_tb,$(CHECKS)/reset/dms_top.log,-D TOP_LEVEL)

# Bad input: the tile's rst_n port cut off from its logic, so that no register is reset
check-reset-x-bad: $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/reset_cut.sed $< > $(CHECKS)/bad/reset_cut.v
	$(call simulation_files,$(CHECKS)/bad/reset.f,$(CHECKS)/bad/reset_cut.v scripts/reset_x_tb.sv)
	$(call expect_failure,$(call check_simulation,$(CHECKS)/bad/reset.f,reset_x_tb,$(CHECKS)/bad/reset.log),\
	  $(CHECKS)/bad/reset.log,ERROR: .*reset: .* is unknown)

# ---------------------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------------------

.PHONY: check-flat-timing check-flat-timing-bad check-estimated-parasitics

CHECK_LEVEL_COPIES := $(CHECK_TILE_COPY) $(CHECK_TOP_COPY)
CHECK_LEVEL_FILES = CHECK_TILE_NETLIST=$(CHECK_TILE_COPY) CHECK_TOP_NETLIST=$(CHECK_TOP_COPY) \
	CHECK_TILE_SPEF=$(CHECK_TILE_SPEF_$(1)) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(1))

# $(call flat_timing,MODE,CORNER,LOG[,SDC])
define flat_timing
CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(4) CHECK_REPORT=$(basename $(3)).paths.rpt $(call CHECK_LEVEL_FILES,$(2)) \
$(call check_session,scripts/flat_timing.tcl,$(3))
endef

# Every mode and corner runs, and the target fails after the last if any of them failed.
check-flat-timing: $(CHECK_LEVEL_COPIES) $(foreach corner,$(CHECK_TIMING_CORNERS),$(CHECK_TILE_SPEF_$(corner)) $(CHECK_TOP_SPEF_$(corner)))
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_TIMING_CORNERS),\
	  ( $(call flat_timing,$(mode),$(corner),$(CHECKS)/flat/$(mode).$(corner).log) ) || status=1; )) \
	exit $$status

# Bad input: the top's functional constraints at half the period
check-flat-timing-bad: $(CHECK_LEVEL_COPIES) $(CHECK_TILE_SPEF_ss) $(CHECK_TOP_SPEF_ss)
	@mkdir -p $(CHECKS)/bad
	$(call expect_failure,$(call flat_timing,func,ss,$(CHECKS)/bad/flat_timing.log,tests/cases/dms_top.half_period.sdc),\
	  $(CHECKS)/bad/flat_timing.log,^FAIL flat func ss setup)

# Estimated parasitics of the top's placed layout, to try the flat checks before the top is
# routed: make check-estimated-parasitics CHECK_TOP_STAGE=placed, then give the file as
# CHECK_TOP_SPEF_ss, _tt and _ff.
check-estimated-parasitics: $(CHECK_TOP_DEF) $(CHECK_VIEWS)/dms_tile.lef $(CHECK_VIEWS)/dms_tile.ss.lib
	@mkdir -p $(CHECKS)/parasitics
	@CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECK_TILE_LEF=$(CHECK_VIEWS)/dms_tile.lef CHECK_TILE_LIB=$(CHECK_VIEWS)/dms_tile.ss.lib \
	CHECK_SPEF=$(CHECKS)/parasitics/dms_top.$(CHECK_TOP_STAGE).spef \
	$(call check_session,scripts/estimate_parasitics.tcl,$(CHECKS)/parasitics/dms_top.$(CHECK_TOP_STAGE).log)

# ---------------------------------------------------------------------------------------
# Targets that sign-off does not measure
# ---------------------------------------------------------------------------------------

.PHONY: check-targets check-targets-tile check-targets-top check-targets-bad
.PHONY: check-outline-tile check-outline-top check-clock-tile check-clock-top check-views
.PHONY: check-clock-slew-tile check-clock-slew-top
.PHONY: check-outline-tile-bad check-outline-top-bad check-clock-bad check-views-bad check-clock-slew-bad

check-targets: check-targets-tile check-targets-top
check-targets-tile: check-outline-tile check-clock-tile check-views check-clock-slew-tile
check-targets-top: check-outline-top check-clock-top check-clock-slew-top
check-targets-bad: check-outline-tile-bad check-outline-top-bad check-clock-bad check-views-bad check-clock-slew-bad

# Utilization, outline, thresholds and the view's chain pins of the tile
check-outline-tile: $(CHECK_TILE_DEF) $(CHECK_VIEWS)/dms_tile.lef
	@mkdir -p $(CHECKS)/targets
	@CHECK_TILE_DEF=$(CHECK_TILE_DEF) CHECK_TILE_LEF=$(CHECK_VIEWS)/dms_tile.lef \
	$(call check_session,scripts/tile_targets.tcl,$(CHECKS)/targets/dms_tile.outline.log)

# Bad input: the view with out_first moved from M4 to M3
check-outline-tile-bad: $(CHECK_TILE_DEF) $(CHECK_VIEWS)/dms_tile.lef
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/view_pin_layer.sed $(CHECK_VIEWS)/dms_tile.lef > $(CHECKS)/bad/dms_tile.lef
	$(call expect_failure,CHECK_TILE_DEF=$(CHECK_TILE_DEF) CHECK_TILE_LEF=$(CHECKS)/bad/dms_tile.lef \
	  $(call check_session,scripts/tile_targets.tcl,$(CHECKS)/bad/outline_tile.log),\
	  $(CHECKS)/bad/outline_tile.log,^FAIL view: in_first on M4. out_first on M3)

# Chain pins and thresholds of the top
check-outline-top: $(CHECK_TOP_DEF) $(CHECK_VIEWS)/dms_tile.lef
	@mkdir -p $(CHECKS)/targets
	@CHECK_TOP_DEF=$(CHECK_TOP_DEF) CHECK_TILE_LEF=$(CHECK_VIEWS)/dms_tile.lef \
	$(call check_session,scripts/top_targets.tcl,$(CHECKS)/targets/dms_top.outline.log)

# Bad input: T1 mirrored, so that its chain pins face away from its neighbours
check-outline-top-bad: $(CHECK_TOP_DEF) $(CHECK_VIEWS)/dms_tile.lef
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/top_tile_mirrored.sed $(CHECK_TOP_DEF) > $(CHECKS)/bad/dms_top.def
	$(call expect_failure,CHECK_TOP_DEF=$(CHECKS)/bad/dms_top.def CHECK_TILE_LEF=$(CHECK_VIEWS)/dms_tile.lef \
	  $(call check_session,scripts/top_targets.tcl,$(CHECKS)/bad/outline_top.log),\
	  $(CHECKS)/bad/outline_top.log,^FAIL chain pins: .* outputs miss)

# Insertion and skew at every corner
# $(call clock_targets,LEVEL,CORNER,LOG[,SDC])
define clock_targets
CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(4) $(call CHECK_LEVEL_FILES,$(2)) $(call check_session,scripts/clock_targets.tcl,$(3))
endef

check-clock-tile: $(CHECK_TILE_COPY) $(foreach corner,$(CHECK_ALL_CORNERS),$(CHECK_TILE_SPEF_$(corner)))
	@mkdir -p $(CHECKS)/targets
	@status=0; \
	$(foreach corner,$(CHECK_ALL_CORNERS),\
	  ( $(call clock_targets,tile,$(corner),$(CHECKS)/targets/dms_tile.clock.$(corner).log) ) || status=1; ) \
	exit $$status

check-clock-top: $(CHECK_LEVEL_COPIES) $(foreach corner,$(CHECK_ALL_CORNERS),$(CHECK_TILE_SPEF_$(corner)) $(CHECK_TOP_SPEF_$(corner)))
	@mkdir -p $(CHECKS)/targets
	@status=0; \
	$(foreach corner,$(CHECK_ALL_CORNERS),\
	  ( $(call clock_targets,top,$(corner),$(CHECKS)/targets/dms_top.clock.$(corner).log) ) || status=1; ) \
	exit $$status

# Bad input: 250 ps of source latency on the tile's clock
check-clock-bad: $(CHECK_TILE_COPY) $(CHECK_TILE_SPEF_ss)
	@mkdir -p $(CHECKS)/bad
	$(call expect_failure,$(call clock_targets,tile,ss,$(CHECKS)/bad/clock.log,tests/cases/dms_tile.late_clock.sdc),\
	  $(CHECKS)/bad/clock.log,^FAIL clock: tile clk insertion)

# The tile's Liberty views against the routed tile, corner by corner
# $(call view_timing,SIDE,CORNER,LIB,FOLDER)
define view_timing
CHECK_VIEW_SIDE=$(1) CHECK_CORNER=$(2) CHECK_TABLE=$(4)/$(2).layout.txt CHECK_TILE_LIB=$(3) $(call CHECK_LEVEL_FILES,$(2)) \
$(call check_session,scripts/tile_views.tcl,$(4)/$(2).$(1).log)
endef

check-views: $(CHECK_TILE_COPY) $(foreach corner,$(CHECK_ALL_CORNERS),$(CHECK_VIEWS)/dms_tile.$(corner).lib $(CHECK_TILE_SPEF_$(corner)))
	@mkdir -p $(CHECKS)/views
	@status=0; \
	$(foreach corner,$(CHECK_ALL_CORNERS),\
	  ( $(call view_timing,layout,$(corner),,$(CHECKS)/views) && \
	    $(call view_timing,view,$(corner),$(CHECK_VIEWS)/dms_tile.$(corner).lib,$(CHECKS)/views) ) || status=1; ) \
	exit $$status

# Bad input: the slow view with its time unit read as 10 ps
check-views-bad: $(CHECK_TILE_COPY) $(CHECK_VIEWS)/dms_tile.ss.lib $(CHECK_TILE_SPEF_ss)
	@mkdir -p $(CHECKS)/bad/views
	sed -f tests/cases/view_time_unit.sed $(CHECK_VIEWS)/dms_tile.ss.lib > $(CHECKS)/bad/views/dms_tile.ss.lib
	@$(call view_timing,layout,ss,,$(CHECKS)/bad/views)
	$(call expect_failure,$(call view_timing,view,ss,$(CHECKS)/bad/views/dms_tile.ss.lib,$(CHECKS)/bad/views),\
	  $(CHECKS)/bad/views/ss.view.log,^FAIL views: )

# Clock-path slew at every mode and corner
# $(call clock_slew,LEVEL,MODE,CORNER,LOG[,SDC])
define clock_slew
CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(5) $(call CHECK_LEVEL_FILES,$(3)) \
$(call check_session,scripts/clock_slew.tcl,$(4))
endef

check-clock-slew-tile: $(CHECK_TILE_COPY) $(foreach corner,$(CHECK_ALL_CORNERS),$(CHECK_TILE_SPEF_$(corner)))
	@mkdir -p $(CHECKS)/targets
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_ALL_CORNERS),\
	  ( $(call clock_slew,tile,$(mode),$(corner),$(CHECKS)/targets/dms_tile.slew.$(mode).$(corner).log) ) || status=1; )) \
	exit $$status

check-clock-slew-top: $(CHECK_LEVEL_COPIES) $(foreach corner,$(CHECK_ALL_CORNERS),$(CHECK_TILE_SPEF_$(corner)) $(CHECK_TOP_SPEF_$(corner)))
	@mkdir -p $(CHECKS)/targets
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_ALL_CORNERS),\
	  ( $(call clock_slew,top,$(mode),$(corner),$(CHECKS)/targets/dms_top.slew.$(mode).$(corner).log) ) || status=1; )) \
	exit $$status

# Bad input: a 10 ps limit on the tile's clock paths
check-clock-slew-bad: $(CHECK_TILE_COPY) $(CHECK_TILE_SPEF_ss)
	@mkdir -p $(CHECKS)/bad
	$(call expect_failure,$(call clock_slew,tile,func,ss,$(CHECKS)/bad/clock_slew.log,tests/cases/dms_tile.clock_slew_limit.sdc),\
	  $(CHECKS)/bad/clock_slew.log,^FAIL clock slew: )

# ---------------------------------------------------------------------------------------
# Hand-off timing against sign-off
# ---------------------------------------------------------------------------------------

.PHONY: check-handoff check-handoff-bad

# The worst setup and hold that the hand-off files give in a fresh session, mode by mode
# and corner by corner, must equal sign-off's within 2 ps.
CHECK_HANDOFF_REPORTS := dms_tile=$(CHECK_TILE_SIGNOFF)/report.json dms_top=$(CHECK_TOP_SIGNOFF)/report.json

check-handoff: $(CHECK_HANDOFF)/timing.txt $(CHECK_TILE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json
	@mkdir -p $(CHECKS)/handoff
	python3 scripts/handoff_compare.py $< $(CHECK_HANDOFF_REPORTS) > $(CHECKS)/handoff/compare.log 2>&1 \
	  && grep -E '^(pass|FAIL) |: pass$$' $(CHECKS)/handoff/compare.log \
	  || { cat $(CHECKS)/handoff/compare.log; exit 1; }

# Bad input: the tile's worst setup at SS read as 0 ps
check-handoff-bad: $(CHECK_HANDOFF)/timing.txt $(CHECK_TILE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/handoff_timing_shifted.sed $< > $(CHECKS)/bad/handoff_timing.txt
	$(call expect_failure,python3 scripts/handoff_compare.py $(CHECKS)/bad/handoff_timing.txt $(CHECK_HANDOFF_REPORTS) > $(CHECKS)/bad/handoff.log 2>&1,\
	  $(CHECKS)/bad/handoff.log,^FAIL handoff: dms_tile func ss setup)

# ---------------------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------------------

.PHONY: check-spares check-spares-tile check-spares-top check-spares-bad check-spares-scan-bad check-spares-layout-bad
.PHONY: check-spares-top-bad
.PHONY: spare-list-tile spare-list-top

# Released spare lists
# The lists of the base are generated files kept in the repository. They are written from
# the base's final layouts, where every spare still has the name that the flow gave it,
# and only these targets write them. A later change is judged against them.
SPARE_TILE_LIST := flow/spare/dms_tile.spares.csv
SPARE_TOP_LIST := flow/spare/dms_top.spares.csv
SPARE_LIST_TILE_DEF := build/dms_tile_spare/final.def
SPARE_LIST_TOP_DEF := build/dms_top_spare/final.def
SPARE_LIST_TILE_LEF := build/dms_tile_spare_views/dms_tile.lef
CHECK_TILE_SPARES ?= $(SPARE_TILE_LIST)
CHECK_TOP_SPARES ?= $(SPARE_TOP_LIST)

# $(call spare_list,DEF,LIST,LOG[,TILE_LEF])
define spare_list
SPARE_DEF=$(1) SPARE_LIST=$(2) SPARE_TILE_LEF=$(4) SPARE_SOURCE="$(1) (sha256 $$(sha256sum $(1) | cut -c1-16)) through make $@" \
$(call check_session,scripts/spare_list.tcl,$(3))
endef

spare-list-tile: $(SPARE_LIST_TILE_DEF)
	@mkdir -p $(CHECKS)/spares
	@$(call spare_list,$<,$(SPARE_TILE_LIST),$(CHECKS)/spares/dms_tile.list.log)

spare-list-top: $(SPARE_LIST_TOP_DEF) $(SPARE_LIST_TILE_LEF)
	@mkdir -p $(CHECKS)/spares
	@$(call spare_list,$<,$(SPARE_TOP_LIST),$(CHECKS)/spares/dms_top.list.log,$(SPARE_LIST_TILE_LEF))

# Groups, use, reach, utilization and count of each level
# $(call spare_check,LEVEL,DEF,LIST,LOG)
define spare_check
CHECK_LEVEL=$(1) CHECK_SPARE_DEF=$(2) CHECK_SPARE_LIST=$(3) CHECK_TILE_LEF=$(CHECK_VIEWS)/dms_tile.lef \
$(call check_session,scripts/check_spares.tcl,$(4))
endef

check-spares: check-spares-tile check-spares-top

check-spares-tile: $(CHECK_TILE_DEF)
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check,tile,$<,$(CHECK_TILE_SPARES),$(CHECKS)/spares/dms_tile.log)

check-spares-top: $(CHECK_TOP_DEF) $(CHECK_VIEWS)/dms_tile.lef
	@mkdir -p $(CHECKS)/spares
	@$(call spare_check,top,$<,$(CHECK_TOP_SPARES),$(CHECKS)/spares/dms_top.log)

check-spares-bad: check-spares-scan-bad check-spares-layout-bad check-spares-top-bad

# Bad input: group 07's spare flop put to use, clocked and fed, but left off the chains
check-spares-scan-bad: $(CHECK_TILE_COPY) $(CHECKS)/cells/models.f
	@mkdir -p $(CHECKS)/bad
	sed -f tests/cases/spare_flop_unchained_netlist.sed $< > $(CHECKS)/bad/spare_flop_unchained.v
	$(call count_flops,$(CHECKS)/bad/spare_flop_unchained.v)
	$(call simulation_files,$(CHECKS)/bad/spare_scan.f,$(CHECKS)/bad/spare_flop_unchained.v scripts/scan_shift_tb.sv)
	$(call expect_failure,$(call check_simulation,$(CHECKS)/bad/spare_scan.f,scan_shift_tb,$(CHECKS)/bad/spare_scan.log,\
	  +tile_flops=$(call flops_of,$(CHECKS)/bad/spare_flop_unchained.v)),$(CHECKS)/bad/spare_scan.log,ERROR: .*scan: the chains hold)

# Bad layouts: a copy of the tile's DEF, or of another, through a case of tests/cases, with
# the counts of its sections set to what is left, since the reader refuses a count that is off.
# $(call bad_layout,CASE[,DEF])
define bad_layout
sed -f tests/cases/$(1).sed $(or $(2),$(CHECK_TILE_DEF)) > $(CHECKS)/bad/$(1).edited.def
awk 'FNR == NR { if (NF == 3 && $$3 == ";" && ($$1 == "COMPONENTS" || $$1 == "NETS")) section = $$1; \
  else if ($$1 == "END") section = ""; else if (section != "" && $$1 == "-") count[section]++; next } \
  NF == 3 && $$3 == ";" && ($$1 in count) { $$2 = count[$$1] } { print }' \
  $(CHECKS)/bad/$(1).edited.def $(CHECKS)/bad/$(1).edited.def > $(CHECKS)/bad/$(1).def
rm $(CHECKS)/bad/$(1).edited.def
endef

# $(call bad_spares,CASE,PATTERN)
define bad_spares
$(call bad_layout,$(1))
$(call expect_failure,$(call spare_check,tile,$(CHECKS)/bad/$(1).def,$(CHECK_TILE_SPARES),$(CHECKS)/bad/$(1).log),$(CHECKS)/bad/$(1).log,$(2))
endef

# Bad inputs: a spare lost from group 07, one moved off its place, group 07's flop used
# but on no chain, group 01 lost whole, which leaves the south-west corner out of reach,
# and the tile's RVT inverters sized up past its utilization. A used gate whose output is
# still open is harmless, so the check must pass it and count it as used.
check-spares-layout-bad: $(CHECK_TILE_DEF)
	@mkdir -p $(CHECKS)/bad
	$(call bad_spares,spare_missing,^FAIL groups: group 7 lacks nand2_1)
	$(call bad_spares,spare_moved,^FAIL groups: group 7 lacks xor2_1)
	$(call bad_spares,spare_flop_unchained,^FAIL use: spare_g07_sdfh_1.* is on no scan chain)
	$(call bad_spares,spare_group_missing,^FAIL reach: )
	$(call bad_spares,spare_utilization_over,^FAIL utilization: [0-9.]+% with the spares counted)
	$(call bad_layout,spare_gate_used)
	@$(call spare_check,tile,$(CHECKS)/bad/spare_gate_used.def,$(CHECK_TILE_SPARES),$(CHECKS)/bad/spare_gate_used.log)
	@grep -E '^pass count: .* 1 used \(spare_g07_nand2_1\)$$' $(CHECKS)/bad/spare_gate_used.log \
	  || { echo "$@: the used gate with its output open is not counted as used"; exit 1; }

# $(call bad_top_spares,CASE,PATTERN)
define bad_top_spares
$(call bad_layout,$(1),$(CHECK_TOP_DEF))
$(call expect_failure,$(call spare_check,top,$(CHECKS)/bad/$(1).def,$(CHECK_TOP_SPARES),$(CHECKS)/bad/$(1).log),$(CHECKS)/bad/$(1).log,$(2))
endef

# Bad inputs of the top: a spare lost from group 09, and group 01 lost whole, which leaves
# the south end of the control strip out of reach
check-spares-top-bad: $(CHECK_TOP_DEF) $(CHECK_VIEWS)/dms_tile.lef
	@mkdir -p $(CHECKS)/bad
	$(call bad_top_spares,spare_top_missing,^FAIL groups: group 9 lacks xor2_1)
	$(call bad_top_spares,spare_top_group_missing,^FAIL reach: [0-9]+ of [0-9]+ cells of the control strip beyond)
