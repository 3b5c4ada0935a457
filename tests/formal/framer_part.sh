#!/bin/bash
# Proves that no valid x8 beat carries a stale lane part.
# Each condition is written as an AIGER model by Yosys and decided by ABC's
# pdr. Condition 0 must be proved; conditions 1 and 2 are reachable and must
# be found, which shows that the model is not empty. FRAMER_PART_EXPECT lists
# the outcomes, so the check can be seen to fail: FRAMER_PART_EXPECT="proved
# proved proved" make prove-framer-part
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${FRAMER_PART_DIR:-build/framer_part}
mkdir -p "$OUT"
read -r -a expected <<<"${FRAMER_PART_EXPECT:-proved reached reached}"
failed=0

for condition in 0 1 2; do
    aig="$OUT/condition_$condition.aig"

    # MODEL
    # The RTL's own assertions are removed, since pdr reads every output as a
    # bad state.
    if ! yosys -q -l "$OUT/condition_$condition.yosys.log" -p "
        read_verilog -sv rtl/sync_2ff.v rtl/core_link_control.v rtl/lane_read.v rtl/flit_framer.v tests/formal/framer_part_check.sv
        chformal -remove
        chparam -set CONDITION $condition framer_part_check
        prep -top framer_part_check
        flatten
        async2sync
        dffunmap
        techmap
        simplemap
        dfflegalize -cell \$_DFF_P_ 01
        opt_clean
        aigmap
        write_aiger -zinit $aig" >/dev/null 2>&1; then
        echo "FRAMER PART PROOF FAILED: condition $condition: Yosys stopped (see $OUT/condition_$condition.yosys.log)"
        failed=1
        continue
    fi

    # PROOF
    log="$OUT/condition_$condition.abc.log"
    timeout 300 yosys-abc -c "read_aiger $aig; fold; pdr" >"$log" 2>&1
    if grep -q "^Property proved" "$log"; then
        outcome=proved
    elif grep -q "was asserted in frame" "$log"; then
        outcome=reached
    else
        outcome=undecided
    fi
    grep -E "^Property proved|was asserted in frame" "$log" | sed "s/^/condition $condition: /"
    if [ "$outcome" != "${expected[$condition]}" ]; then
        echo "FRAMER PART PROOF FAILED: condition $condition $outcome, expected ${expected[$condition]}"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "FRAMER PART PROOF PASS: no valid x8 beat carries a stale lane part"
