#!/usr/bin/env bash
# Qeshm-UBD own sign-off checks
set -uo pipefail

# Each check and the make target that runs it; every check also has a target NAME-bad
# that passes only when the check fails on its broken input
checks=(
    "reset_check check-reset"
    "scan_shift check-scan-shift"
    "clock_slew check-clock-slew"
    "slvt_share check-slvt-share"
    "hold_cell_area check-hold-cell-area"
    "utilization check-utilization"
    "m7_tracks check-m7-tracks"
    "ir_check ir-check"
)
pending=${PENDING:-signoff/pending}
log_dir=${CHECKS_LOG:-build/checks/logs}
mkdir -p "$log_dir"

# Another revision's run adds checks as name:target pairs, takes its targets from its own makefile under a
# prefix, and looks for its misses under a prefixed name
for extra in ${EXTRA_CHECKS:-}; do
    checks+=("${extra%%:*} ${extra#*:}")
done
make_command=(make --no-print-directory)
if [[ -n ${CHECK_MAKEFILE:-} ]]; then
    make_command+=(-f "$CHECK_MAKEFILE")
fi
target_prefix=${CHECK_TARGET_PREFIX:-}
key_prefix=${CHECK_KEY_PREFIX:-}

# Run each check and its bad case
failed=0
for entry in "${checks[@]}"; do
    read -r check target <<< "$entry"
    name=$key_prefix$check
    target=$target_prefix$target
    echo "own checks: $name"
    if "${make_command[@]}" "$target" > "$log_dir/$check.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if "${make_command[@]}" "$target-bad" > "$log_dir/$check-bad.log" 2>&1; then
        bad=fails-as-it-must
    else
        bad=passed-a-broken-input
    fi

    # A miss counts only when signoff/pending lists the check by its own name, with the revision's prefix
    listed=no
    if grep -q "^$name[[:space:]]" "$pending" 2>/dev/null; then
        listed=yes
    fi
    echo "own checks: $name $result, bad case $bad, listed as pending: $listed"
    if [[ $bad != fails-as-it-must ]]; then
        failed=1
    elif [[ $result == fail && $listed == no ]]; then
        failed=1
    elif [[ $result == pass && $listed == yes ]]; then
        echo "own checks: $name passes but is still listed in $pending"
        failed=1
    fi
done

if (( failed )); then
    echo "own checks: FAIL"
    exit 1
fi
echo "own checks: PASS"
