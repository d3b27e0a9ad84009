#!/usr/bin/env bash
# Stops when a tool that the flow, the checks or sign-off call is not installed.
set -u
missing=0
for tool in gatesyn laypnr eqcheck poppy openroad verilator klayout signoff; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing: the ASAP7 platform under FLOW_HOME"; missing=1; }
[ -n "${PYTHON_EXE:-}" ] && [ -x "$PYTHON_EXE" ] || { echo "missing: PYTHON_EXE with the klayout module"; missing=1; }
exit $missing
