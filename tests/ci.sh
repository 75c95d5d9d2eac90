#!/usr/bin/env bash
# The checks that run on every landing. Each step is run even when an earlier
# one failed, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

step model python3 -m pytest -q tests/test_model.py
step eco-patch python3 -m pytest -q tests/test_eco_patch.py
step function signoff run signoff/pda.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci -j 8
step function-eco1 bash -c 'make eco1-src eco1-vectors && signoff run signoff/pda_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci-eco1 -j 8'
step xcheck make -f tb/xcheck.mk xcheck
step checks make -f tb/checks.mk checks selftest
step flow make ci-flow
step place make place
step floorplan make floorplan-check
step equivalence make equivalence
step early make early

# The 150 MHz grade: its bench at 6.666 ns, mutants and coverage only where its RTL differs from release
# 1.3's, its flow through placement with its own SDC, equivalence and the early sign-off.
grade_checks=lock,design,bench
if ls grade/pda_150/rtl*.patch > /dev/null 2>&1; then
  grade_checks=$grade_checks,mutants,coverage
fi
step function-pda_150 bash -c "make eco1-src pda_150-src && signoff run signoff/pda_150.toml --only $grade_checks --out build/signoff-ci-pda_150 -j 8"
step flow-pda_150 make pda_150-ci-flow
step place-pda_150 make pda_150-place
step floorplan-pda_150 make pda_150-floorplan-check
step equivalence-pda_150 make pda_150-equivalence
step early-pda_150 make pda_150-early

# Release 1.5 with spare cells: its sources and bench are release 1.3's, checked above, so only lock and
# design here; its flow through placement with the spares inserted, the floorplan and spare checks on the
# placed design, equivalence and the early sign-off.
step function-pda_spare bash -c "make eco1-src && signoff run signoff/pda_spare.toml --only lock,design --out build/signoff-ci-pda_spare -j 8"
step place-pda_spare make pda_spare-place
step floorplan-pda_spare make pda_spare-floorplan-check
step spares-pda_spare make pda_spare-check-spares pda_spare-check-spares-fault \
  CHECK_LAYOUT=build/pda_spare/6_place_detail.def SPARE_CHECK_OPTIONS=--placed CHECKS=build/checks-ci-pda_spare
step equivalence-pda_spare make pda_spare-equivalence
step early-pda_spare make pda_spare-early

# release 1.6, the metal fix: its patched copy, the forced-upset test, and the cone mapped and proved on the
# placed release 1.5 design
step function-pda_eco2 bash -c 'make eco2-src eco2-vectors && signoff run signoff/pda_eco2.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci-pda_eco2 -j 8'
step upset-pda_eco2 make eco2-upset eco2-upset-base eco2-upset-mutants
step map-pda_eco2 make eco2-early
step early-pda_eco2 signoff run signoff/pda_eco2.toml --early build/eco2/placed/eco_metal.def --out build/signoff-early-pda_eco2

echo "${failures[*]:+failed: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
