#!/usr/bin/env bash
# Murphi protocol models
set -u -o pipefail

here="$(cd "$(dirname "$0")" && pwd)"
work="${MURPHI_WORK:-$(mktemp -d -t kpf_murphi.XXXXXX)}"
limit="${MURPHI_TIME_LIMIT:-900}"
mkdir -p "$work"

passed=0
failed=0

# check one model: name, then rumur options
check() {
    local name="$1"
    shift
    local model="$here/$name.m"
    local log="$work/$name.log"
    echo "== $name: rumur $*"

    if ! [ -f "$model" ]; then
        echo "FAIL $name: $model missing"
        return 1
    fi
    if ! rumur "$@" "$model" --output "$work/$name.c" > "$work/$name.rumur.log" 2>&1; then
        tail -20 "$work/$name.rumur.log"
        echo "FAIL $name: rumur failed"
        return 1
    fi

    echo "== $name: cc -O2 -mcx16"
    if ! cc -std=gnu11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        tail -20 "$work/$name.cc.log"
        echo "FAIL $name: compiler failed"
        return 1
    fi

    echo "== $name: running, log in $log"
    local rc=0
    timeout "$limit" "$work/$name" > "$log" 2>&1 || rc=$?
    grep -E 'error trace for|^[[:space:]]+(Assertion|Invariant|deadlock)' "$log" | head -5
    if [ "$rc" -eq 124 ]; then
        echo "FAIL $name: no result within $limit s"
        return 1
    fi

    # result lines
    local status states
    status="$(grep -A2 '^Status:' "$log" | grep -E 'No error found\.|error\(s\) found\.' | sed 's/^[[:space:]]*//')"
    states="$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | sed 's/^[[:space:]]*//')"
    if [ -z "$status" ] || [ -z "$states" ]; then
        tail -20 "$log"
        echo "FAIL $name: result lines not found (exit $rc)"
        return 1
    fi
    echo "   $status"
    echo "   $states"
    if [ "$status" != "No error found." ] || [ "$rc" -ne 0 ]; then
        echo "FAIL $name: model reports an error (exit $rc)"
        return 1
    fi
    echo "PASS $name"
    return 0
}

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
echo "$(rumur --version 2>&1 | head -1), work folder $work"

# run both models
if check kpf_messages --deadlock-detection stuck; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi
if check kpf_pipeline --deadlock-detection stuttering; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "murphi: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
