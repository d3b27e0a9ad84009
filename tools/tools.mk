# Command lines of synthesis, layout and the equivalence check

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; eqcheck --version 2>/dev/null)

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(foreach vt,LVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

# Synthesis: $(call synthesize,TOP,SDC,OUTDIR,RESETS,BLOCKS,SOURCES)
define synthesize
gatesyn --run-record $(3)/synth.run.json tools/synth.tcl $(1) $(2) $(3) "$(4)" "$(5)" $(6) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(3)/synth.log
endef

# Scripts of this folder that the stages run, for the stamps of the stages that use them
LAYOUT_RUNNER := tools/laypnr_stage.tcl
EQUIVALENCE_SCRIPTS := tools/eqcheck_candidate.tcl

# Layout stage: $(call layout_stage,SCRIPT,LOG,CHECKS)
# laypnr ends with the checks named; --no-guess stops at a constraint that matches nothing
# and at anything else it would default or guess.
LAYOUT_THREADS := 8
define layout_stage
STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" laypnr -threads $(LAYOUT_THREADS) -no_splash --no-guess --run-record $(basename $(2)).run.json -exit tools/laypnr_stage.tcl > $(2) 2>&1 || { grep -E 'ERROR|Error|Check|The run ends' $(2) | tail -20; exit 1; }
grep -E 'The run ends' $(2)
endef

# Layout stage with the slow and fast corners loaded: $(call layout_stage_corners,SCRIPT,LOG,CHECKS[,ALLOW])
# laypnr's end checks of clocks and constraints name no corner, which --no-guess stops at
# (STA-1556); both checks read the same at every corner, so the first, the slow one, serves.
# ALLOW adds the codes of a stage's own.
LAYOUT_CORNERS_ALLOW := STA-1556
define layout_stage_corners
STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" laypnr -threads $(LAYOUT_THREADS) -no_splash --no-guess --allow $(LAYOUT_CORNERS_ALLOW)$(if $(4),$(comma)$(4)) --run-record $(basename $(2)).run.json -exit tools/laypnr_stage.tcl > $(2) 2>&1 || { grep -E 'ERROR|Error|Check|The run ends' $(2) | tail -20; exit 1; }
grep -E 'The run ends' $(2)
endef

# The technology LEF sets density windows on M5 and Pad, for which the router has no step
# (DRT-9890). The kit's KLayout deck has no density rule, and no stage adds metal fill.
LAYOUT_ROUTE_ALLOW := DRT-9890

# Equivalence of a stage's netlist with the RTL: $(call equivalence,TOP,STAGE_DB,STAGES_DIR,WORK,SOURCES,RESETS)
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan is held off and the scan outputs, which the
# RTL ties low, are taken off both sides. Both designs start from the specification's
# shortest reset of 16 cycles. The netlist must agree whatever an x of the RTL holds.
EQCHECK_BUDGET_S := 900
EQCHECK_RESET_CYCLES := 16
define equivalence
rm -rf $(4) && mkdir -p $(4)/reference $(4)/netlist
gatesyn ref --top $(1) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out -o $(4)/reference/ref.v --findings $(4)/reference/findings.txt $(5) > $(4)/reference.log 2>&1
STAGE_DB=$(2) STAGE_NETLIST=$(4)/netlist/netlist.v laypnr -no_splash -exit tools/eqcheck_candidate.tcl > $(4)/netlist.log 2>&1
cp -r $(3) $(4)/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['reference/ref.v', 'reference/ref.v.boxes']" \
  "  - ['netlist/netlist.v', 'reference/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(KIT_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "reset: {$(subst @,: ,$(subst $(space),$(comma) ,$(strip $(foreach reset,$(6),$(reset)@0))))}" \
  "reset_cycles: $(EQCHECK_RESET_CYCLES)" \
  "hints: ['stages']" \
  "budget_wall_s: $(EQCHECK_BUDGET_S)" \
  "threads: $(LAYOUT_THREADS)" \
  "report_json: 'report.json'" > $(4)/job.yaml
cd "$$(realpath $(4))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
grep -E 'Verdict' $(4)/eqcheck.log
endef

# The same for a synthesized netlist: $(call equivalence_netlist,TOP,NETLIST,STAGES_DIR,WORK,SOURCES,RESETS)
define equivalence_netlist
rm -rf $(4) && mkdir -p $(4)/reference $(4)/netlist
gatesyn ref --top $(1) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out -o $(4)/reference/ref.v --findings $(4)/reference/findings.txt $(5) > $(4)/reference.log 2>&1
SYNTH_NETLIST=$(2) SYNTH_TOP=$(1) STAGE_NETLIST=$(4)/netlist/netlist.v laypnr -no_splash -exit tools/eqcheck_netlist.tcl > $(4)/netlist.log 2>&1
cp -r $(3) $(4)/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['reference/ref.v', 'reference/ref.v.boxes']" \
  "  - ['netlist/netlist.v', 'reference/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(KIT_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "reset: {$(subst @,: ,$(subst $(space),$(comma) ,$(strip $(foreach reset,$(6),$(reset)@0))))}" \
  "reset_cycles: $(EQCHECK_RESET_CYCLES)" \
  "hints: ['stages']" \
  "budget_wall_s: $(EQCHECK_BUDGET_S)" \
  "threads: $(LAYOUT_THREADS)" \
  "report_json: 'report.json'" > $(4)/job.yaml
cd "$$(realpath $(4))" && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
grep -E 'Verdict' $(4)/eqcheck.log
endef

empty :=
space := $(empty) $(empty)
comma := ,
