#!/usr/bin/env bash
# Runs a simulation and passes only on a closing line 'N passed, 0 failed' with N > 0.
set -uo pipefail
log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
tally=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
rm -f "$log"
if [ "$status" -ne 0 ]; then
  echo "expect_pass: $1 exited with $status" >&2
  exit 1
fi
if [ -z "$tally" ]; then
  echo "expect_pass: $1 printed no tally line" >&2
  exit 1
fi
passed=${tally%% passed*}
failed=${tally#*, }
failed=${failed%% failed*}
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "expect_pass: $1 gave '$tally'" >&2
  exit 1
fi
