#!/usr/bin/env bash
# Good input runner
# Usage: expect_pass.sh NAME TEXT -- COMMAND...
# The command must exit 0 and print TEXT.
set -u
name=$1
text=$2
shift 3
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run the check on the input
"$@" >"$log" 2>&1
status=$?
found=0
if grep -qF -- "$text" "$log"; then
    found=1
fi

# Judge the outcome
if [ "$status" -eq 0 ] && [ "$found" -eq 1 ]; then
    echo "case $name: PASS, the check passed with '$text'"
    exit 0
fi
tail -n 20 "$log"
echo "case $name: FAIL, exit $status, '$text' $([ "$found" -eq 1 ] && echo found || echo not found)"
exit 1
