# Command lines of the project's own checks

# Each check runs under a time limit of its own and on at most four threads, beside the
# layout runs.
CHECK_THREADS := 4
CHECK_TIMEOUT := 600

# Simulation of netlists: $(call check_simulation,FILELIST,TOP,LOG[,OPTIONS])
# The kit's cell models run without their specify blocks, so every net starts at x and the
# netlist simulates in zero delay. The simulator exits 1 on $error and $fatal, and a run
# must also end with the testbench's own pass line.
define check_simulation
timeout $(CHECK_TIMEOUT) poppy sim -f $(1) --top $(2) -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) > $(3) 2>&1 \
  && grep -E '^[a-z]+: ' $(3) && grep -q -E '^[a-z]+: pass' $(3) \
  || { grep -E '^[a-z]+: |ERROR|FATAL|rror' $(3) | tail -30 || true; echo "simulation failed or timed out, see $(3)"; exit 1; }
endef

# Timing and layout sessions: $(call check_session,SCRIPT,LOG)
# --no-guess stops a session at a constraint that matches nothing and at whatever the tool
# would otherwise fill in by default.
# Two notes pass: the tie cells' nets carry no parasitics (STA-3366), which the scripts
# check for themselves, and the tile view's note on pins that switch together (STA-3792,
# STA-3793), which the top's layout stages pass for the same reason (top.mk). A session must
# end with its own verdict line.
CHECK_SESSION_ALLOW := STA-3366,STA-3792,STA-3793
CHECK_SESSION_LINES := ^(pass|FAIL) |: pass$$|: [0-9]+ failures$$
define check_session
timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -no_splash --no-guess --allow $(CHECK_SESSION_ALLOW) -exit $(1) > $(2) 2>&1 \
  && grep -E '$(CHECK_SESSION_LINES)' $(2) \
  || { grep -E '$(CHECK_SESSION_LINES)|ERROR|Error|no_guess' $(2) | tail -40 || true; echo "check session failed or timed out, see $(2)"; exit 1; }
endef
