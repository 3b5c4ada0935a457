#!/bin/bash
# Runs the landing checks: function sign-off, the flow through placement, the
# early sign-off on the placed database and the floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED (last lines of $LOGS/$name.log follow)"
        tail -25 "$LOGS/$name.log"
        failed=$((failed + 1))
    fi
}

# A check seen to fail: the command must exit non-zero and print its own
# failure message, so a tool that cannot run does not count as a rejection.
rejects() {
    local message=$1
    shift
    ! "$@" >"$LOGS/rejects.out" 2>&1 && grep -q "$message" "$LOGS/rejects.out"
}

# FUNCTION AND FLOW SIDE BY SIDE
step function signoff run signoff/fdm.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function &
function_job=$!
step flow make ci-flow NUM_CORES=14 SKIP_REPORT_METRICS=1
wait $function_job || true
# the function step ran in a subshell, so count its verdict from its log
if grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" "$LOGS/function.log" || ! grep -q "^SIGNOFF" "$LOGS/function.log"; then
    failed=$((failed + 1))
else
    passed=$((passed + 1))
fi
grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$LOGS/function.log" || true

# EARLY SIGN-OFF ON THE PLACED DATABASE
step early signoff run signoff/fdm.toml --early build/fdm/placed.odb -j 8 --out build/signoff/ci-early
grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$LOGS/early.log" || true

# OWN CHECKS, EACH ALSO SEEN TO FAIL ON A BAD INPUT
step bump_array make check-bumps
step bump_check_rejects_stale_file rejects "BUMPS CHECK FAILED" make check-bumps BUMPS_FILE=tests/cases/stale_bumps.toml
step floorplan_check_rejects_bad_input rejects "FAIL: signal routing ends at M7" make check-floorplan CONFIG=tests/cases/bad_floorplan.mk
step floorplan_check_rejects_spare_gap rejects "FAIL: every logic cell within" make check-floorplan FLOORPLAN_EDIT=tests/cases/spares_removed.tcl
step slvt_share make check-slvt
step slvt_check_rejects_low_limit rejects "SLVT CHECK FAILED: SLVT share" make check-slvt SLVT_LIMIT=5
step scan_shift make scan-shift
step scan_shift_rejects_open_enable rejects "SCAN SHIFT FAIL" make scan-shift SCAN_EDIT=tests/cases/scan_enable_open.tcl
step reset_xcheck make reset-xcheck
step framer_part_proof make prove-framer-part
step framer_part_proof_rejects_reachable rejects "FRAMER PART PROOF FAILED" make prove-framer-part FRAMER_PART_EXPECT="proved proved proved"
step eco_allowance make check-eco ECO_BASE_ODB=build/fdm/placed.odb ECO_ODB=build/fdm/placed.odb
step eco_check_rejects_long_move rejects "ECO CHECK FAILED: moved more than" make check-eco ECO_BASE_ODB=build/fdm/placed.odb ECO_ODB=build/fdm/placed.odb ECO_EDIT=tests/cases/eco_moved_11um.tcl
step reset_xcheck_rejects_missing_reset rejects "RESET XCHECK FAIL" make reset-xcheck RESET_XCHECK_ARGS=+skip_reset=axi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
