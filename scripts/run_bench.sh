#!/usr/bin/env bash
# Builds the testbench and runs it from the project root.
#
#   scripts/run_bench.sh                      every run, built with Verilator
#   scripts/run_bench.sh "+test=marker +seed=4"   chosen runs (each a quoted list of plusargs)
#   BENCH_RTL_DIR=DIR scripts/run_bench.sh       the RTL from another folder, for example a changed copy
#   BENCH_TB_DIR=DIR scripts/run_bench.sh        the bench from another folder
#   BENCH_SUFFIX="+cases=DIR" scripts/run_bench.sh   plusargs added to every run
#   BENCH_SIMULATOR=tools/bench_sim.sh scripts/run_bench.sh
#       runs each run through that command instead, as: COMMAND FILELIST TOP PLUSARGS...
#       (it compiles the files and defines of FILELIST and prints the bench's output)
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir=${BENCH_BUILD_DIR:-build/bench}
period_ns=${BENCH_PERIOD_NS:-12.5}
threads=${BENCH_THREADS:-4}
rtl_dir=${BENCH_RTL_DIR:-rtl}
tb_dir=${BENCH_TB_DIR:-tb}
suffix=${BENCH_SUFFIX:-}
simulator=${BENCH_SIMULATOR:-}
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
top=hawaiite_fex_tb

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=idle"
    "+test=backpressure +seed=1"
    "+test=backpressure +case=marker +seed=2"
    "+test=pileup"
    "+test=shapes"
    "+test=histogram"
    "+test=template +seed=3"
    "+test=reset_core +seed=1"
    "+test=reset_ring +seed=1"
    "+test=marker +seed=1"
    "+test=enable"
  )
fi

# Kit models (cell primitives, the clock-gate cell and the SRAM macros), the RTL and the bench.
# The macros' delays are in the bench's time unit, nanoseconds.
mkdir -p "$build_dir"
filelist="$build_dir/bench.f"
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "$kit/sky130_fd_sc_hd/verilog/primitives.v"
  echo "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  ls "$rtl_dir"/*.sv
  echo "$tb_dir/fex_tb_pkg.sv"
  echo "$tb_dir/hawaiite_fex_tb.sv"
} > "$filelist"

if [ -z "$simulator" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --build-jobs "$threads" -Mdir "$build_dir/obj" -o "$top" --top-module "$top" \
    -f "$filelist" > "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; exit 1; }
fi

# A run passes when the last line it prints (not counting the simulator's closing lines,
# which start with "- ") is BENCH PASS and no line reports a failure.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  run="$run $suffix"
  log="$build_dir/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ -z "$simulator" ]; then
    "$build_dir/obj/$top" $run "+period_ns=$period_ns" > "$log" 2> "$log.err" || true
  else
    "$simulator" "$filelist" "$top" $run "+period_ns=$period_ns" > "$log" 2> "$log.err" || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" "$log" "$log.err"; then
    printf 'PASS %-28s %5.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL %-28s %5.1f s  %s\n' "$name" "$seconds" \
      "$(grep -h -m 1 -e 'BENCH FAIL' -e '%Error' -e '^ERROR' "$log" "$log.err" | head -n 1 || echo "$last")"
    failed=$((failed + 1))
  fi
done
echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
