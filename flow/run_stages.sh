#!/usr/bin/env bash
# Stage runner
set -uo pipefail

passed=0
failed=0
failed_names=()
background=()
log_dir=build/stages
mkdir -p "$log_dir"

# Stop a hung stage, so that a hang fails like any other fault
stage_limit=${STAGE_LIMIT:-3600}

# Count the outcome of one stage
record() {
  local stage=$1 status=$2 seconds=$3
  if (( status == 0 )); then
    passed=$((passed + 1))
    echo "=== stage $stage passed in $seconds s"
  else
    failed=$((failed + 1))
    failed_names+=("$stage")
    echo "=== stage $stage FAILED in $seconds s"
  fi
}

# Collect the stages that ran in the background
collect() {
  local entry stage pid start
  for entry in "${background[@]}"; do
    read -r stage pid start <<< "$entry"
    wait "$pid"
    local status=$?
    echo "=== output of background stage $stage"
    (( status == 124 )) && echo "=== stage $stage stopped after $stage_limit s"
    cat "$log_dir/$stage.log"
    record "$stage" "$status" $((SECONDS - start))
  done
  background=()
}

# Run every stage, even after a failure, so one run shows every fault
# A stage written +name starts in the background and is collected at the next "wait" or at
# the end, because synthesis takes longest and needs no other stage.
for stage in "$@"; do
  if [[ $stage == wait ]]; then
    echo "=== waiting for background stages"
    collect
    continue
  fi
  if [[ $stage == +* ]]; then
    stage=${stage#+}
    echo "=== stage $stage started in the background"
    timeout "$stage_limit" make --no-print-directory "$stage" > "$log_dir/$stage.log" 2>&1 &
    background+=("$stage $! $SECONDS")
    continue
  fi
  echo "=== stage $stage"
  start=$SECONDS
  timeout "$stage_limit" make --no-print-directory "$stage"
  status=$?
  (( status == 124 )) && echo "=== stage $stage stopped after $stage_limit s"
  record "$stage" "$status" $((SECONDS - start))
done
collect

if (( failed > 0 )); then
  echo "failed stages: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
