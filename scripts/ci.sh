#!/usr/bin/env bash
# every step runs, failed or not, and the last line counts them
set -u

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
}

step function signoff run signoff/dcal.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step function_m1 sh -c 'make metal-src && signoff run signoff/dcal_m1.toml --only lock,design,bench,coverage,mutants --out build/ci/function_m1'
step place make place
step equivalence make equivalence
step early make early
step floorplan make check-floorplan

step lock_g130 sh -c 'make metal-src && signoff run signoff/dcal130.toml --only lock,design --out build/ci/lock_g130'
step place_g130 make grade-place
step equivalence_g130 make grade-equivalence
step early_g130 signoff run signoff/dcal130.toml --early build/g130/6_place.def
step floorplan_g130 make grade-check-floorplan

step lock_lp sh -c 'make lp-src && signoff run signoff/dcal_lp.toml --only lock,design,bench --out build/ci/bench_lp'
step lockstep_lp make lockstep
step place_lp make lp-place
step equivalence_lp make lp-equivalence
step early_lp signoff run signoff/dcal_lp.toml --early build/lp/6_place.def
step floorplan_lp make lp-check-floorplan

step lock_b128 sh -c 'make b128-src && signoff run signoff/dcal_b128.toml --only lock,design,bench,coverage,mutants --out build/ci/function_b128'
step fourstate_b128 make b128-fourstate
step place_b128 make b128-place
step equivalence_b128 make b128-equivalence
step early_b128 signoff run signoff/dcal_b128.toml --early build/b128/6_place.def
step floorplan_b128 make b128-check-floorplan

step lock_compact sh -c 'make lp-src && signoff run signoff/dcal_compact.toml --only lock,design --out build/ci/lock_compact'
step place_compact make compact-place
step equivalence_compact make compact-equivalence
step early_compact signoff run signoff/dcal_compact.toml --early build/compact/6_place.def
step floorplan_compact make compact-check-floorplan

if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
