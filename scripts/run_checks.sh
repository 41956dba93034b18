#!/usr/bin/env bash
# usage: run_checks.sh LOGDIR NAME=COMMAND ...
set -u

log_dir=$1
shift
mkdir -p "$log_dir"

# A step that runs longer than this is stopped and fails.
step_seconds=${CHECK_STEP_SECONDS:-3600}

# Rows of tb/pending whose key has no colon name the project's own checks
# that are known to fail. Such a step still counts as failed, but does not fail
# the run, and a listed step that passes fails it so that the row is removed.
pending_file=${CHECK_PENDING:-tb/pending}
declare -A pending=()
if [ -f "$pending_file" ]; then
  while read -r key reason; do
    case $key in
      ''|'#'*|*:*) ;;
      *) pending[$key]=$reason ;;
    esac
  done < "$pending_file"
fi

passed=0
failed=0
blocking=()

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  log="$log_dir/$name.log"
  start=$(date +%s)
  echo "=== $name: $command"
  timeout --kill-after=60 "$step_seconds" bash -c "$command" < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    if [ -n "${pending[$name]+listed}" ]; then
      echo "--- $name passed in $seconds s, but $pending_file still lists it: remove the row"
      blocking+=("$name")
    else
      echo "--- $name passed in $seconds s"
    fi
    continue
  fi

  failed=$((failed + 1))
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "--- $name TIMED OUT after $seconds s (limit $step_seconds s), last lines of $log:"
  else
    echo "--- $name FAILED with exit $status in $seconds s, last lines of $log:"
  fi
  tail -n 30 "$log"
  if [ -n "${pending[$name]+listed}" ]; then
    echo "--- $name is pending: ${pending[$name]}"
  else
    blocking+=("$name")
  fi
done

if [ "${#blocking[@]}" -gt 0 ]; then
  echo "blocking: ${blocking[*]}"
fi
echo "$passed passed, $failed failed"
[ "${#blocking[@]}" -eq 0 ]
