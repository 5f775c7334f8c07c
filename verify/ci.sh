#!/bin/bash
# steps of make ci, in order, up to the first failure
set -uo pipefail

log_dir=build/verif/ci
mkdir -p "$log_dir"
summary=()
failed=""

step() {
  local name=$1
  shift
  local log="$log_dir/${name// /_}.log"
  local start=$SECONDS
  echo "== $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 15 "$log"
  local verdict=PASS
  if [ $status -ne 0 ]; then
    verdict=FAIL
    failed=$name
  fi
  summary+=("$(printf '%-5s %-14s %5d s  %s' "$verdict" "$name" $((SECONDS - start)) "$log")")
  return $status
}

# signoff exits 1 on a FAIL verdict, and a run that prints no verdict has judged nothing
signoff_run() {
  local output
  output=$(mktemp)
  signoff run -j "${THREADS:-8}" "$@" 2>&1 | tee "$output"
  local status=${PIPESTATUS[0]}
  if ! grep -q '^SIGNOFF ' "$output" || grep -q '^SIGNOFF FAIL' "$output"; then
    status=1
  fi
  rm -f "$output"
  return $status
}

# the six-bin derivative: its patches must apply exactly, its model must read the six-bin cases back, and
# its bench must pass on its RTL
six_bin_bench() {
  make pinafore6-src && make pinafore6-model &&
    signoff_run signoff/pinafore6.toml --only lock,design,bench --out build/signoff/ci-pinafore6 &&
    signoff_run signoff/pinafore6_test.toml --only lock,design --out build/signoff/ci-pinafore6-test-mode
}

# its flow through global placement and the floorplan check, the early check of that placement and the
# proof of its netlist
six_bin_flow() {
  make pinafore6-ci-flow && make pinafore6-prove && make pinafore6-check-targets &&
    signoff_run signoff/pinafore6.toml --early build/pinafore6/flow/results/5_stitch.def --out build/signoff/early-pinafore6
}

report() {
  echo
  echo "== ci summary"
  printf '%s\n' "${summary[@]}"
  if [ -n "$failed" ]; then
    echo "CI FAIL at $failed after $SECONDS s"
    exit 1
  fi
  echo "CI PASS after $SECONDS s"
  exit 0
}

step "model" python3 model/test_model.py || report
step "release" make prove-release prove-release-refuses || report
step "observe" make check-observe check-observe-refuses || report
step "bench" signoff_run signoff/pinafore.toml --only lock,design,bench --out build/signoff/ci || report
step "test mode" signoff_run signoff/pinafore_test.toml --only lock,design --out build/signoff/ci-test-mode || report
step "unit" make unit combine || report
step "mutants" signoff_run signoff/pinafore.toml --only mutants --out build/signoff/ci-mutants || report
step "coverage" signoff_run signoff/pinafore.toml --only coverage --out build/signoff/ci-coverage || report
step "flow" make ci-flow || report
step "prove" make prove || report
step "early" signoff_run signoff/pinafore.toml --early build/flow/results/5_stitch.def --out build/signoff/early || report
step "floorplan" make check-targets || report
step "simulation" make checks || report
step "refusals" make check-scripts-refuse || report
step "six-bin bench" six_bin_bench || report
step "six-bin flow" six_bin_flow || report
step "patterns" make patterns-cases-ci patterns-cases-refuses || report
report
