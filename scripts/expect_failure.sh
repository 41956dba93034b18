#!/usr/bin/env bash
# usage: expect_failure.sh MESSAGE COMMAND [ARGUMENT ...]
set -u

message=$1
shift

output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output"

if [ "$status" -eq 0 ]; then
  echo "expected a failure, but the check passed"
  exit 1
fi
if ! grep -qF -- "$message" <<< "$output"; then
  echo "the check failed with exit $status, but not with: $message"
  exit 1
fi
echo "failed as expected with exit $status: $message"
