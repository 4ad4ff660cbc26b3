#!/usr/bin/env bash
# Make targets side by side, each with its own log; fails if any of them fails
set -u
log_dir=$1
shift
mkdir -p "$log_dir"

pids=()
for target in "$@"; do
    ${MAKE:-make} --no-print-directory "$target" > "$log_dir/$target.log" 2>&1 &
    pids+=($!)
done

status=0
for index in "${!pids[@]}"; do
    target=${*:index+1:1}
    if wait "${pids[$index]}"; then
        result=passed
    else
        result=FAILED
        status=1
    fi
    echo "==== $target: $result ($log_dir/$target.log)"
    cat "$log_dir/$target.log"
done
exit $status
