#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# expect_fail.sh : run a check on a bad input and require its failure
# -----------------------------------------------------------------------------
#
# scripts/checks/expect_fail.sh NAME PATTERN COMMAND ...
# Passes only when COMMAND exits non-zero and prints a line matching PATTERN.

set -uo pipefail

name="$1"
pattern="$2"
shift 2
log="build/checks/selftest/$name.log"
mkdir -p "$(dirname "$log")"

"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 0 ]; then
  echo "selftest $name: FAIL the check passed on its bad input"
  exit 1
fi
if ! grep -Eq "$pattern" "$log"; then
  echo "selftest $name: FAIL the check failed, but printed no line matching '$pattern'"
  exit 1
fi
echo "selftest $name: PASS the check failed on its bad input (status $status, '$pattern')"
exit 0
