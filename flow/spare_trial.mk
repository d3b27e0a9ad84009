# Trial change in metal alone on a copy of the finished spare-cell tile, which does not ship

SPARE_TRIAL := build/dms_tile_spare_trial
SPARE_TRIAL_MODES := func shift
SPARE_TRIAL_CORNERS := ss ff
SPARE_TRIAL_THREADS := 4
SPARE_TRIAL_CHECKS := frozen,placement,goals,slack

.PHONY: spare-trial spare-trial-layout spare-trial-timing spare-trial-frozen

spare-trial: spare-trial-layout spare-trial-timing spare-trial-frozen

spare-trial-layout: $(SPARE_TRIAL)/trial.odb
	@grep -E '^trial: ' $(SPARE_TRIAL)/trial.log

spare-trial-timing: $(SPARE_TRIAL)/timing.rpt
spare-trial-frozen: $(SPARE_TRIAL)/frozen.pass

# The copy
$(SPARE_TRIAL)/start.sha: $(SPARE_TILE)/final.odb FORCE
	$(call stamp,$<)

$(SPARE_TRIAL)/start.odb: $(SPARE_TRIAL)/start.sha
	cp $(SPARE_TILE)/final.odb $@

# The change, as a stage of the spare-cell tile
$(eval $(call spare_stage,$(SPARE_TRIAL),trial,$(SPARE_TRIAL)/start.odb,flow/spare/trial.tcl,layout_stage_corners,placement power_grid routed route_violations clocked timed setup hold limits,$(LAYOUT_ROUTE_ALLOW),$(SPARE_TILE_STAMPED),$(SPARE_TILE_SETTINGS)))

$(SPARE_TRIAL)/trial.odb: private LAYOUT_THREADS := $(SPARE_TRIAL_THREADS)

# Timing of the new paths
# Parasitics as in the hand-off set, from OpenROAD's extractor with the kit's via
# resistances, then one session for each mode and corner.
$(SPARE_TRIAL)/timing.sha: $(SPARE_TRIAL)/trial.odb FORCE
	$(call stamp,$(SPARE_TRIAL)/trial.def scripts/handoff_parasitics.tcl scripts/checks_lib.tcl flow/spare/trial_timing.tcl $(TILE_SDC))

$(SPARE_TRIAL)/timing.rpt: $(SPARE_TRIAL)/timing.sha
	HANDOFF_LEVEL=dms_tile HANDOFF_DEF=$(SPARE_TRIAL)/trial.def HANDOFF_SPEF=$(SPARE_TRIAL)/trial.vias.spef \
	  timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(SPARE_TRIAL_THREADS) -exit scripts/handoff_parasitics.tcl \
	  > $(SPARE_TRIAL)/parasitics.log 2>&1 || { tail -5 $(SPARE_TRIAL)/parasitics.log; exit 1; }
	rm -f $@.new
	for mode in $(SPARE_TRIAL_MODES); do for corner in $(SPARE_TRIAL_CORNERS); do \
	  log=$(SPARE_TRIAL)/timing.$$mode.$$corner.log; \
	  TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_DEF=$(SPARE_TRIAL)/trial.def TRIAL_SPEF=$(SPARE_TRIAL)/trial.vias.spef \
	  TRIAL_REPORT=$(SPARE_TRIAL)/timing.$$mode.$$corner.rpt timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(SPARE_TRIAL_THREADS) \
	    -exit flow/spare/trial_timing.tcl > $$log 2>&1 || { grep -E '^(pass|FAIL) |Error' $$log | tail -20; exit 1; }; \
	  grep -E '^(pass|FAIL) ' $$log; \
	  cat $(SPARE_TRIAL)/timing.$$mode.$$corner.rpt >> $@.new; \
	done; done
	mv $@.new $@

# Sign-off's frozen check against the finished spare-cell tile, with the placement check,
# which measures the outline that the locked goals read, the goals, and the slack check on
# the changed tile
$(SPARE_TRIAL)/frozen.sha: $(SPARE_TRIAL)/trial.odb FORCE
	$(call stamp,$(SPARE_TRIAL)/trial.def $(SPARE_TILE)/final.def flow/spare/trial.toml signoff/dms_tile.limits.toml,$(SPARE_TRIAL_CHECKS))

$(SPARE_TRIAL)/frozen.pass: $(SPARE_TRIAL)/frozen.sha
	signoff run flow/spare/trial.toml --only $(SPARE_TRIAL_CHECKS) --out $(SPARE_TRIAL)/signoff > $(SPARE_TRIAL)/signoff.log 2>&1 \
	  || { tail -20 $(SPARE_TRIAL)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|ERROR) |^figures|^SIGNOFF' $(SPARE_TRIAL)/signoff.log
	touch $@
