#!/usr/bin/env bash
# Qeshm-UBD: run a session once more when it dies by a signal or outlasts its limit
# Arguments: the limit in seconds, then the command. A status over 128 (a signal, such as the abort of
# "double free or corruption") or 124 (the limit, after which the session and its children are ended) runs the
# command once more; any other status is returned as it is, and a second death returns its own status.
# The command must read its inputs whole and write its outputs anew, so that a second run starts from the
# same files. Revision B's routed ECO session aborted twice in this way (B2 at its exit, R21 after its third
# round), and each run of it started again ended cleanly with the same layout.
set -uo pipefail
limit=$1
shift
for try in 1 2; do
    timeout -k 30 "$limit" "$@"
    status=$?
    if (( status != 124 && status <= 128 )); then
        exit $status
    fi
    echo "retry: $(basename "${@: -1}") died with status $status in try $try" >&2
done
exit $status
