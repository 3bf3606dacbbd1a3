#!/bin/bash
# ----------------------------------------------------------------------------
# expect_fail.sh  Run a check on a bad input and expect its failure
# ----------------------------------------------------------------------------
# Usage: tests/checks/expect_fail.sh LOG PATTERN COMMAND...
# Passes only if COMMAND exits non-zero and its output holds PATTERN, so that
# the check failed for the reason the test gives it.
set -u
log=$1
pattern=$2
shift 2
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "expect_fail: '$*' passed on a bad input (see $log)"
    exit 1
fi
if ! grep -q -- "$pattern" "$log"; then
    echo "expect_fail: '$*' failed (status $status) without '$pattern' (see $log)"
    exit 1
fi
echo "expect_fail: failed as expected: $(grep -m 1 -- "$pattern" "$log")"
