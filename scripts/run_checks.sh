#!/usr/bin/env bash
# Runs make targets side by side, one log each, and prints a pass/fail line per target and a total.
# Usage: scripts/run_checks.sh LOGDIR TARGET [TARGET ...]
set -u
logs="$1"
shift
mkdir -p "$logs"

declare -A pids
for target in "$@"; do
    make --no-print-directory "$target" > "$logs/$target.log" 2>&1 &
    pids[$target]=$!
done

passed=0
failed=0
for target in "$@"; do
    if wait "${pids[$target]}"; then
        echo "PASS $target"
        passed=$((passed + 1))
    else
        echo "FAIL $target (last lines of $logs/$target.log follow)"
        tail -25 "$logs/$target.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
