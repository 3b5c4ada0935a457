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
# The function groups of the base, then those of the patched copy of the fix
# revisions, run beside the flow through placement.
{
    step function signoff run signoff/fdm.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-function
    step fix_source make fix-source
    step fix_function signoff run signoff/fdm_fix.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/ci-fix-function
} > "$LOGS/function_steps.out" &
function_job=$!
step flow make ci-flow NUM_CORES=14 SKIP_REPORT_METRICS=1
wait $function_job || true
cat "$LOGS/function_steps.out"
# the function steps ran in a subshell, so count them from their output and
# each sign-off verdict from its log
passed=$((passed + $(grep -c " passed$" "$LOGS/function_steps.out")))
failed=$((failed + $(grep -c " FAILED" "$LOGS/function_steps.out")))
for name in function fix_function; do
    if [ -f "$LOGS/$name.log" ] && grep -q "^SIGNOFF PARTIAL" "$LOGS/$name.log" && ! grep -q "^FAIL " "$LOGS/$name.log"; then
        grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$LOGS/$name.log"
    else
        echo "ci: $name has no passing verdict"
        failed=$((failed + 1))
    fi
done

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
step fix_bench_rejects_release_rtl make fix-bench-rejects-old-rtl NUM_CORES=6
step reset_xcheck_rejects_missing_reset rejects "RESET XCHECK FAIL" make reset-xcheck RESET_XCHECK_ARGS=+skip_reset=axi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
