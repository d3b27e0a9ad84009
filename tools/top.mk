# Command line of the top's synthesis, with the hardened tile as a black box

# $(call synthesize_with_block,TOP,SDC,OUTDIR,RESETS,BLOCK_LEF,BLOCK_LIB,SOURCES)
define synthesize_with_block
gatesyn --run-record $(3)/synth.run.json tools/synth_top.tcl $(1) $(2) $(3) "$(4)" $(5) $(6) $(7) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(3)/synth.log
endef

# Layout stage of the top: $(call top_layout_stage,SCRIPT,LOG,CHECKS)
# As layout_stage, but two notes on the tiles' views pass (STA-3792, STA-3793), and
# laypnr_top_stage.tcl keeps them out of check_setup's report. Where a scan chain ends on an
# output register, of a tile or of the strip, that register reaches the next tile on a data
# pin and on scan_in, and T0's in_pair pins are tied off. A view cannot tell whether gates
# inside see such pins together. In the tile they meet at most in one scan flop, whose
# select is held, and the tied pins are constants.
TOP_LAYOUT_ALLOW := STA-3792,STA-3793
define top_layout_stage
STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" laypnr -threads $(LAYOUT_THREADS) -no_splash --no-guess --allow $(TOP_LAYOUT_ALLOW) --run-record $(basename $(2)).run.json -exit tools/laypnr_top_stage.tcl > $(2) 2>&1 || { grep -E 'ERROR|Error|Check|The run ends' $(2) | tail -20; exit 1; }
grep -E 'The run ends' $(2)
endef

# Top stage with the slow and fast corners loaded: $(call top_layout_stage_corners,SCRIPT,LOG,CHECKS[,ALLOW])
# As top_layout_stage, with the corners' note on the end checks (see tools.mk) and a stage's
# own codes.
define top_layout_stage_corners
STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" laypnr -threads $(LAYOUT_THREADS) -no_splash --no-guess --allow $(TOP_LAYOUT_ALLOW),$(LAYOUT_CORNERS_ALLOW)$(if $(4),$(comma)$(4)) --run-record $(basename $(2)).run.json -exit tools/laypnr_top_stage.tcl > $(2) 2>&1 || { grep -E 'ERROR|Error|Check|The run ends' $(2) | tail -20; exit 1; }
grep -E 'The run ends' $(2)
endef
