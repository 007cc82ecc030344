#!/usr/bin/env bash
# Landing checks: each step passes or fails on its own, and the last line counts them
set -u
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

# The committed cases must be what their generator writes now.
cases_current() {
  local taps
  taps=$(python3 -c 'import re; print(re.search(r"FIR_TAPS\s*=\s*(\d+)", open("rtl/hawaiite_fex.sv").read()).group(1))')
  rm -rf build/ci/cases
  python3 model/gen_cases.py --taps "$taps" --out build/ci/cases > build/ci/gen_cases.log 2>&1 || return 1
  diff -r -x '*.def' -x check_place tests/cases build/ci/cases > build/ci/cases.diff || { head -20 build/ci/cases.diff; return 1; }
}

# A signoff run passes here when its verdict is PARTIAL with no failed check.
signoff_partial() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log" && ! grep -q "^FAIL" "$log"
}

mkdir -p build/ci
step model python3 -m pytest -q tests/test_model.py
step cases cases_current
step function signoff_partial build/ci/function.log signoff/hawaiite_fex.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
step synth make synth
step place make floorplan place
step check-place make check-place check-place-negative
step check-floorplan make check-floorplan check-floorplan-negative
step fourstate make fourstate fourstate-negative
step equiv make equiv FINAL_NETLIST=build/hawaiite_fex/place/placed.v
step early signoff_partial build/ci/early.log signoff/hawaiite_fex.toml --early build/hawaiite_fex/place/placed.def --out build/signoff/ci_early

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
