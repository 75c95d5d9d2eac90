#!/usr/bin/env bash
# The checks that run on every landing. Each step is run even when an earlier one failed, and the last line
# counts them.
#
# The steps run in lanes side by side, with fixed thread counts: the flow lane holds every step that runs make
# on the layout's build folders (the layout's 8 threads), and the bench lanes run sign-off's function checks
# (3 jobs each, 6 for mutants) on sources that the first steps prepare. No two lanes run make on one build
# folder. Every configuration keeps lock, design and bench here. Mutants and coverage run on the current RTL
# of each speed grade, release 1.6's patched copy at 133 MHz (which holds every module of the earlier
# releases) and release 1.7's at 150 MHz; those of the earlier releases run in make signoff with the rest of
# their sign-off. The mutants of each run in a lane of their own with more jobs, since they take about twice
# as long as the bench and coverage, most of it in the mutants' own runs (runs 049 and 052). The flow lane
# lays out release 1.2 (whose floorplan gives every release its pins) and the current releases 1.6 and 1.7
# through placement.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

BENCH_JOBS=3
MUTANT_JOBS=6

# step NAME COMMAND...: one line per step in build/ci/LANE.result, the log in build/ci/NAME.log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" >> "build/ci/$lane.result"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), see $log"
      tail -n 15 "$log" | sed 's/^/      /'
    } >> "build/ci/$lane.result"
  fi
}

# a function check of sign-off alone: function NAME CONFIG CHECKS [JOBS]
function_check() {
  step "function$1" signoff run "$2" --only "$3" --out "build/signoff-ci$1" -j "${4:-$BENCH_JOBS}"
}

# first, one after another: the model, the ECO tool's tests, and every patched copy of the sources
lane=prepare
step model python3 -m pytest -q tests/test_model.py
step eco-patch python3 -m pytest -q tests/test_eco_patch.py
step sources make eco1-src eco1-vectors pda_150-src eco2-src eco2-vectors pda_150_spare-src pda_lp-src

# bench lane 1: release 1.2, release 1.3's patched copy, release 1.4 (the 150 MHz grade at 6.666 ns on
# release 1.3's copy), release 1.5 (release 1.3's sources: lock and design), the bench's own checks
(
  lane=bench1
  function_check "" signoff/pda.toml lock,design,bench
  function_check -eco1 signoff/pda_eco1.toml lock,design,bench
  function_check -pda_150 signoff/pda_150.toml lock,design,bench
  function_check -pda_spare signoff/pda_spare.toml lock,design
  step xcheck make -f tb/xcheck.mk xcheck
  step checks make -f tb/checks.mk checks selftest
) &
bench1=$!

# bench lanes 2 and 3: release 1.6's patched copy with coverage and release 1.8's sources, and release 1.7,
# the 150 MHz grade on release 1.6's copy whose RTL differs from it by its own patches, with coverage
(
  lane=bench2
  function_check -pda_eco2 signoff/pda_eco2.toml lock,design,bench,coverage
  function_check -pda_lp signoff/pda_lp.toml lock,design,bench
) &
bench2=$!

(
  lane=bench3
  function_check -pda_150_spare signoff/pda_150_spare.toml lock,design,bench,coverage
) &
bench3=$!

# mutant lanes: the same two copies
(
  lane=mutants1
  function_check -pda_eco2-mutants signoff/pda_eco2.toml mutants $MUTANT_JOBS
) &
mutants1=$!

(
  lane=mutants2
  function_check -pda_150_spare-mutants signoff/pda_150_spare.toml mutants $MUTANT_JOBS
) &
mutants2=$!

# flow lane: each configuration through placement with its checks, equivalence and the early sign-off
(
  lane=flow
  step flow make ci-flow
  step place make place
  step floorplan make floorplan-check
  step equivalence make equivalence
  step early make early

  # release 1.6 with the spares inserted: the forced-upset test on its RTL, the floorplan and spare checks on
  # the placed design, equivalence and the early sign-off
  step upset-pda_eco2 make eco2-upset eco2-upset-base eco2-upset-mutants
  step place-pda_eco2 make pda_eco2-place
  step floorplan-pda_eco2 make pda_eco2-floorplan-check
  step spares-pda_eco2 make pda_eco2-check-spares pda_eco2-check-spares-fault \
    CHECK_LAYOUT=build/pda_eco2/6_place_detail.def SPARE_CHECK_OPTIONS=--placed CHECKS=build/checks-ci-pda_eco2
  step equivalence-pda_eco2 make pda_eco2-equivalence
  step early-pda_eco2 make pda_eco2-early

  # release 1.7, the 150 MHz grade with spares, with its own SDC: the flow through placement, the floorplan
  # and spare checks, equivalence and the early sign-off
  step flow-pda_150_spare make pda_150_spare-ci-flow
  step place-pda_150_spare make pda_150_spare-place
  step floorplan-pda_150_spare make pda_150_spare-floorplan-check
  step spares-pda_150_spare make pda_150_spare-check-spares pda_150_spare-check-spares-fault \
    CHECK_LAYOUT=build/pda_150_spare/6_place_detail.def SPARE_CHECK_OPTIONS=--placed CHECKS=build/checks-ci-pda_150_spare
  step equivalence-pda_150_spare make pda_150_spare-equivalence
  step early-pda_150_spare make pda_150_spare-early
) &
flow=$!

wait $bench1 $bench2 $bench3 $mutants1 $mutants2 $flow

# A lane that ended without its lines counts as failed.
passed=0
failed=0
failures=()
for lane in prepare bench1 bench2 bench3 mutants1 mutants2 flow; do
  if [ ! -s "build/ci/$lane.result" ]; then
    failed=$((failed + 1))
    failures+=("lane-$lane")
    echo "FAIL  lane $lane left no result"
    continue
  fi
  cat "build/ci/$lane.result"
  passed=$((passed + $(grep -c '^PASS' "build/ci/$lane.result")))
  failed=$((failed + $(grep -c '^FAIL' "build/ci/$lane.result")))
  failures+=($(sed -n 's/^FAIL  \([^ ]*\) .*/\1/p' "build/ci/$lane.result"))
done

echo "${failures[*]:+failed: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
