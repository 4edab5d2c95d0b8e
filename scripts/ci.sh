#!/bin/bash
# Runs every landing check in order and prints one line per check, then the
# count. A check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass: $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL: $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

signoff_verdict() {
    local log=$1
    grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" > /dev/null
}

function_checks() {
    signoff run signoff/txpm.toml --only "$CI_FUNCTION_CHECKS" --out build/ci/function
    local status=$?
    return $status
}

early_checks() {
    signoff run signoff/txpm.toml --early build/flow/3_2_scan_stitch.def --out build/ci/early
}

step lock signoff lock
step model make model-test
step function function_checks
step flow make ci-flow
step equivalence make equivalence
step equivalence-case make equivalence-case
step early early_checks
step trial make trial
step trial-case make trial-case

echo
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
