#!/bin/sh
# scripts/selftest/expect_fail.sh LOG PATTERN COMMAND [ARGUMENT ...]
set -u
log=$1
pattern=$2
shift 2
name=$(basename "$log" .log)

timeout 900 "$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL selftest $name: the check passed on its bad input (see $log)"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "FAIL selftest $name: timed out after 900 s (see $log)"
  exit 1
fi

# a crash exits non-zero too, so only the check's own message counts
line=$(grep -E -m 1 "$pattern" "$log")
if [ -z "$line" ]; then
  tail -5 "$log"
  echo "FAIL selftest $name: exit $status without a line matching '$pattern' (see $log)"
  exit 1
fi
echo "PASS selftest $name: $line"
