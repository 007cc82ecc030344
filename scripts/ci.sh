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

# Committed cases against a fresh run of their generator (checkout or patched copy)
cases_current() {
  local root=${1:-.}
  local tag=${root//\//_}
  local out=build/ci/cases_${tag//./_}
  local taps
  taps=$(python3 -c 'import json, re, sys; top = json.load(open(sys.argv[1] + "/design.json"))["top"]
print(re.search(r"FIR_TAPS\s*=\s*(\d+)", open(f"{sys.argv[1]}/rtl/{top}.sv").read()).group(1))' "$root")
  rm -rf "$out"
  python3 "$root/model/gen_cases.py" --taps "$taps" --out "$out" > "$out.log" 2>&1 || return 1
  diff -r -x '*.def' -x check_place "$root/tests/cases" "$out" > "$out.diff" || { head -20 "$out.diff"; return 1; }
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

# Base revision: the function and its bad inputs, and the checks of its placement
base_checks() {
  step function signoff_partial build/ci/function.log signoff/hawaiite_fex.toml \
    --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
  step check-place make check-place check-place-negative
  step check-floorplan make check-floorplan check-floorplan-negative
  step fourstate make fourstate fourstate-negative
  step reset-core-negative make reset-core-negative
  step sram-pins make sram-pins sram-pins-negative
  step equiv make equiv FINAL_NETLIST=build/hawaiite_fex/place/placed.v
  step early signoff_partial build/ci/early.log signoff/hawaiite_fex.toml \
    --early build/hawaiite_fex/place/placed.def --out build/signoff/ci_early
}

# Final revision, through placement in the base floorplan
restorer_checks() {
  local restorer=build/hawaiite_fex_restorer
  step restorer-model python3 -m pytest -q $restorer/src/tests/test_model.py
  step restorer-cases cases_current $restorer/src
  step restorer-base-runs make restorer-base-runs
  step restorer-function signoff_partial build/ci/restorer_function.log signoff/hawaiite_fex_restorer.toml \
    --only lock,design,bench --out build/signoff/ci_restorer_function
  step restorer-place make restorer-floorplan restorer-place
  step restorer-check-place make restorer-check-place restorer-check-floorplan
  step restorer-equiv make restorer-equiv FINAL_NETLIST=$restorer/place/placed.v
  step restorer-sram-pins make restorer-sram-pins
  step restorer-early signoff_partial build/ci/restorer_early.log signoff/hawaiite_fex_restorer.toml \
    --early $restorer/place/placed.def --out build/signoff/ci_restorer_early
}

# Metal revision: the restart rule on the model and the RTL, the copies on which its run must fail, and
# the flow through placement in the base floorplan
metal_checks() {
  local metal=build/hawaiite_fex_restorer_metal
  step metal-model python3 -m pytest -q $metal/src/tests/test_model.py
  step metal-cases cases_current $metal/src
  step metal-function signoff_partial build/ci/metal_function.log signoff/hawaiite_fex_restorer_metal.toml \
    --only lock,design,bench --out build/signoff/ci_metal_function
  step restart-negative make restart-negative
  step bench-faults-negative make bench-faults-negative
  step metal-place make metal-floorplan metal-place
  step metal-check-place make metal-check-place metal-check-floorplan
  step metal-equiv make metal-equiv FINAL_NETLIST=$metal/place/placed.v
  step metal-sram-pins make metal-sram-pins
  step metal-early signoff_partial build/ci/metal_early.log signoff/hawaiite_fex_restorer_metal.toml \
    --early $metal/place/placed.def --out build/signoff/ci_metal_early
}

# Low-power revision, through placement in the base floorplan, and the faults of its new logic
lowpower_checks() {
  local lowpower=build/hawaiite_fex_lowpower
  step lowpower-model python3 -m pytest -q $lowpower/src/tests/test_model.py
  step lowpower-cases cases_current $lowpower/src
  step lowpower-function signoff_partial build/ci/lowpower_function.log signoff/hawaiite_fex_lowpower.toml \
    --only lock,design,bench --out build/signoff/ci_lowpower_function
  step lowpower-place make lowpower-floorplan lowpower-place
  step lowpower-check-place make lowpower-check-place lowpower-check-floorplan
  step lowpower-equiv make lowpower-equiv FINAL_NETLIST=$lowpower/place/placed.v
  step lowpower-sram-pins make lowpower-sram-pins
  step lowpower-early signoff_partial build/ci/lowpower_early.log signoff/hawaiite_fex_lowpower.toml \
    --early $lowpower/place/placed.def --out build/signoff/ci_lowpower_early
  step sram-gate make sram-gate-test sram-gate-negative
  step lowpower-negative make lowpower-negative
}

# Speed grade at 10.0 ns on its own case set, through placement in the base floorplan, and the bench's
# changed plan checks on their bad inputs
fast_checks() {
  local fast=build/hawaiite_fex_fast
  step fast-model python3 -m pytest -q $fast/src/tests/test_model.py
  step fast-cases cases_current $fast/src
  step fast-function signoff_partial build/ci/fast_function.log signoff/hawaiite_fex_fast.toml \
    --only lock,design,bench --out build/signoff/ci_fast_function
  step fast-bench-negative make fast-bench-negative
  step fast-place make fast-floorplan fast-place
  step fast-check-place make fast-check-place fast-check-floorplan
  step fast-equiv make fast-equiv FINAL_NETLIST=$fast/place/placed.v
  step fast-sram-pins make fast-sram-pins
  step fast-early signoff_partial build/ci/fast_early.log signoff/hawaiite_fex_fast.toml \
    --early $fast/place/placed.def --out build/signoff/ci_fast_early
  step record-time make record-time-proof record-time-proof-negative
}

# The template wait sweep on the separator's step-bound mutant, in the base, low-power and speed-grade copies
step_bound_checks() {
  step step-bound-negative make step-bound-test-negative
}

# 256-bin derivative on its own case set, through placement in its own outline, with its new bench checks
# and mutants on their bad inputs and the pins' order against the base revision's
h256_checks() {
  local h256=build/hawaiite_fex_h256
  step h256-model python3 -m pytest -q $h256/src/tests/test_model.py
  step h256-cases cases_current $h256/src
  step h256-function signoff_partial build/ci/h256_function.log signoff/hawaiite_fex_h256.toml \
    --only lock,design,bench --out build/signoff/ci_h256_function
  step h256-place make h256-floorplan h256-place
  step h256-check-place make h256-check-place h256-check-floorplan h256-check-pin-order-negative
  step h256-equiv make h256-equiv FINAL_NETLIST=$h256/place/placed.v
  step h256-sram-pins make h256-sram-pins
  step h256-early signoff_partial build/ci/h256_early.log signoff/hawaiite_fex_h256.toml \
    --early $h256/place/placed.def --out build/signoff/ci_h256_early
}

# The derivative's new bench checks and mutants on their bad inputs
h256_fault_checks() {
  step h256-bench-negative make h256-bench-negative
  step h256-mutants make h256-mutants
}

# What every revision shares comes first: the model, the cases, each revision's patched copy, and the
# base's synthesis and placement, whose floorplan the other revisions read and whose pins the derivative's
# check compares with.
mkdir -p build/ci
rm -f build/ci/group_*.count
step model python3 -m pytest -q tests/test_model.py
step cases cases_current
for revision in restorer metal lowpower fast h256; do
  step $revision-src make $revision-src
done
step synth make synth
step place make floorplan place

# The revisions then run side by side, each in its own build folder. Each group's log is printed whole
# once every group has ended.
groups=(base restorer metal lowpower fast step_bound h256 h256_fault)
for group in "${groups[@]}"; do
  (
    passed=0
    failed=0
    failures=()
    start=$SECONDS
    ${group}_checks
    echo "== group $group ended after $((SECONDS - start)) s"
    echo "$passed $failed ${failures[*]}" > build/ci/group_$group.count
  ) > build/ci/group_$group.log 2>&1 &
done
wait

for group in "${groups[@]}"; do
  cat build/ci/group_$group.log
  if [ -f build/ci/group_$group.count ]; then
    read -r group_passed group_failed group_failures < build/ci/group_$group.count
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    failures+=($group_failures)
  else
    failed=$((failed + 1))
    failures+=("group-$group")
    echo "FAIL group $group gave no count"
  fi
done

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
