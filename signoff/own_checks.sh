#!/usr/bin/env bash
# Runs the project's own sign-off checks and holds their misses against signoff/pending; arguments go to make,
# and OWN_CHECKS_OUT names the folder of the logs
set -uo pipefail
cd "$(dirname "$0")/.."

checks=(clocks clock-layers top-layers utilization scan-shift macro-gaps ${OWN_CHECKS_EXTRA:-})
logs=${OWN_CHECKS_OUT:-build/checks}
pending=signoff/pending
mkdir -p "$logs"

# Own rows of the pending list: the first word is the key, and it has no colon.
declare -A listed=()
if [ -f "$pending" ]; then
  while read -r key _; do
    case "$key" in
      '' | '#'* | *:*) continue ;;
    esac
    listed[$key]=1
  done < "$pending"
fi

passed=0
open=0
failed=0

# A check fails outright when it leaves no result line, or when its exit status and its lines disagree.
for check in "${checks[@]}"; do
  log=$logs/$check.log
  rm -f "$log"
  make -s CHECKS="$logs" "$@" "check-$check" > "$logs/$check.make.log" 2>&1
  status=$?
  results=$(grep -E '^(PASS|FAIL) [a-z0-9_]+ ' "$log" 2> /dev/null)
  if [ -z "$results" ]; then
    echo "ERROR $check: no result (exit $status), see $logs/$check.make.log"
    failed=$((failed + 1))
    continue
  fi
  if [ "$status" -eq 0 ] && grep -q '^FAIL' <<< "$results"; then
    echo "ERROR $check: exit 0 with a failed item, see $log"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] && ! grep -q '^FAIL' <<< "$results"; then
    echo "ERROR $check: exit $status without a failed item, see $logs/$check.make.log"
    failed=$((failed + 1))
  fi

  while read -r verdict key rest; do
    if [ "$verdict" = PASS ]; then
      if [ -n "${listed[$key]:-}" ]; then
        echo "FAIL  $key  passes, but signoff/pending still lists it: $rest"
        failed=$((failed + 1))
      else
        echo "PASS  $key  $rest"
        passed=$((passed + 1))
      fi
    elif [ -n "${listed[$key]:-}" ]; then
      echo "OPEN  $key  $rest"
      open=$((open + 1))
    else
      echo "FAIL  $key  $rest"
      failed=$((failed + 1))
    fi
  done <<< "$results"
done

echo "own checks: $open open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
