#!/usr/bin/env bash
# Layout check runner
set -uo pipefail

# Arguments: check name, result file, script
check=$1
result=$2
script=$3
log=${result%.txt}.log
mkdir -p "$(dirname "$result")"
rm -f "$result"

# Run the check, showing its progress, and stop it at the time limit
echo "$check: started on ${LAYOUT_DB:-no database}${LAYOUT_CASE:+ with $LAYOUT_CASE}"
start=$(date +%s)
CHECK_RESULT=$result timeout "${LAYOUT_CHECK_TIMEOUT:-1800}" openroad -exit -no_init "$script" 2>&1 \
    | tee "$log" | grep --line-buffered -E "^(PASS |FAIL )?$check[ :]"
status=${PIPESTATUS[0]}

# Record a check that stopped without a verdict as failed
if ! head -1 "$result" 2>/dev/null | grep -qE "^(PASS|FAIL) "; then
    if [[ $status == 124 ]]; then
        reason="timed out after ${LAYOUT_CHECK_TIMEOUT:-1800} s"
    else
        reason="stopped with exit status $status"
    fi
    grep -E "^(\[ERROR|Error)" "$log" | tail -3
    echo "FAIL $check: not run, $reason, see $log" > "$result"
    head -1 "$result"
fi
echo "$check: done in $(( $(date +%s) - start )) s"
head -1 "$result" | grep -q '^PASS '
