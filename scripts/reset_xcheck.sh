#!/bin/bash
# Four-state reset check in Icarus Verilog. Arguments are passed to the
# simulation as plusargs, for example +skip_reset=core to see it fail.
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${RESET_XCHECK_DIR:-build/reset_xcheck}
mkdir -p "$OUT"

# BUILD
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "${RESET_XCHECK_DESIGN:-design.json}")
iverilog -g2012 -s reset_xcheck_tb -o "$OUT/reset_xcheck.vvp" \
    "${rtl[@]}" models/*.v tests/reset_xcheck_tb.v

# RUN
# A crash, a failed RTL assertion or a missing result line fails as well.
status=0
vvp -n "$OUT/reset_xcheck.vvp" "$@" >"$OUT/reset_xcheck.log" 2>&1 || status=$?
cat "$OUT/reset_xcheck.log"
result=$(grep '^RESET XCHECK ' "$OUT/reset_xcheck.log" | tail -1 || true)
if grep -q '^ERROR:' "$OUT/reset_xcheck.log"; then
    echo "RESET XCHECK FAIL: an assertion of the RTL failed"
    exit 1
fi
if [ "$status" -ne 0 ] || [[ "$result" != "RESET XCHECK PASS"* ]]; then
    [ -n "$result" ] || echo "RESET XCHECK FAIL: simulation ended without a result (exit $status)"
    exit 1
fi
