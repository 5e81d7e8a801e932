#!/usr/bin/env bash
# Runs every CI check side by side and fails when any of them fails.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
declare -A jobs

# JOBS
start() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1 ) &
  jobs[$name]=$!
}

start lock        signoff lock
start model       python3 -m pytest -q tests/test_halfsiphash.py tests/test_model.py
start top_units   bash tests/unit/run_top_units.sh
start xstate      bash tests/xstate/run.sh
start depth       bash -c 'for depth in 4 5 6 7; do python3 tests/unit/part/part_check.py --scenario rate --depth $depth --work build/ci/depth_$depth || exit 1; done'
start top_depth   bash tests/run_depth.sh
start part_reset  python3 tests/unit/part/part_check.py --scenario reset --work build/ci/part_reset
start top_function  signoff run signoff/cee_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
start part_function signoff run signoff/cee_part.toml --only lock,design,bench,coverage,mutants --out build/ci/part_function
# The top's synthesis reads the partition's abstract views, here written from the placed partition,
# so it follows the partition's flow.
start flow        bash -c 'make ci-flow NUM_CORES=6 && make part-scan-flush &&
  signoff run signoff/cee_part.toml --early build/cee_part/results/asap7/cee_part/base/3_place.odb --out build/ci/part_early &&
  make part-abstract top-synth NUM_CORES=6 PART_ABSTRACT_SOURCE=base/3_place TOP_PART_VIEWS=build/cee_part/abstract &&
  signoff run signoff/cee_top.toml --early build/cee_top/results/asap7/cee_top/base/1_2_yosys.v \
    -D part_variant=base -D part_views=abstract --out build/ci/top_early'

# RESULTS
passed=0
failed=0
for name in "${!jobs[@]}"; do
  if wait "${jobs[$name]}"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
for name in top_function part_function flow; do
  grep -E "^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF" "$out/$name.log" || true
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
