#!/usr/bin/env bash
# Clock slew over every corner and mode
set -uo pipefail

# Arguments: result file, then one result per corner and mode
result=$1
shift
runs=$#
failed=0
skipped=0
for session in "$@"; do
    verdict=$(head -1 "$session" 2>/dev/null)
    [[ -n $verdict ]] || verdict="FAIL clock_slew: not run, no result at $session"
    case $verdict in
        PASS*) ;;
        *"not run"*) skipped=$((skipped + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

# Write the verdict, then every run's own result
if (( skipped )); then
    verdict="FAIL clock_slew: not run at $skipped of $runs corners and modes"
elif (( failed )); then
    verdict="FAIL clock_slew: over the limit at $failed of $runs corners and modes"
else
    verdict="PASS clock_slew: within the limits at all $runs corners and modes"
fi
{
    echo "$verdict"
    for session in "$@"; do
        cat "$session" 2>/dev/null || echo "FAIL clock_slew: not run, no result at $session"
    done
} > "$result"
echo "$verdict"
[[ $verdict == PASS* ]]
